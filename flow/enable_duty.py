#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
import common  # noqa: E402

CLOCK = "clk_core"
UNITS = {"u_stream": "stream unit", "u_sequencer": "sequencer", "u_reflector": "reflector",
         "u_normpivot": "norm and pivot unit"}
LANE = re.compile(r"g_lane\[(\d+)\]\.")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_")
FLOP_SUFFIX = re.compile(r"\$_\w+$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
COUNT_LINE = re.compile(r"^ENABLE_DUTY gate (\S+) held (\d+) enabled (\d+) passed (\d+) unknown (\d+)$", re.M)
WINDOW_LINE = re.compile(r"^ENABLE_DUTY window cycles (\d+) results (\d+)$", re.M)
MONITOR_SUFFIX = ".u_enable_duty_counter"


def fail(message):
    raise SystemExit(f"enable_duty: {message}")


# REGISTER NAMES
def unit_of(name):
    lane = LANE.match(name)
    if lane:
        return f"lane {lane.group(1)}"
    return UNITS.get(name.split(".")[0], "top")


def unit_of_gate(name):
    return unit_of(re.sub(r"_clock_gate\b", "", name))


def register_group(name):
    return BIT_INDEX.sub("", FLOP_SUFFIX.sub("", name))


def unit_order(units):
    lanes = sorted((unit for unit in units if unit.startswith("lane ")), key=lambda unit: int(unit.split()[1]))
    order = ["stream unit", "sequencer", *lanes, "reflector", "norm and pivot unit", "top"]
    return [unit for unit in order if unit in units] + sorted(set(units) - set(order))


# CLOCK STRUCTURE
def clock_structure(instances, assigns, gate_cells):
    """Trace clk_core through assigns, buffers and clock gates to every register and gate."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, cell, pin))
    aliases = {}
    for target, source in assigns.items():
        aliases.setdefault(source, []).append(target)

    gates = {name: pins for name, (cell, pins) in instances.items() if cell in gate_cells}
    flops = {name for name, (cell, pins) in instances.items() if "CLK" in pins and cell not in gate_cells}
    clock_of = {}    # register or gate: the gate that clocks it, or clk_core
    others = {}      # clock pins that are neither a register nor a gate, such as the memories
    pending = [(CLOCK, CLOCK)]
    while pending:
        net, source = pending.pop()
        pending += [(alias, source) for alias in aliases.get(net, [])]
        for name, cell, pin in loads.get(net, []):
            if BUFFER.match(cell) and pin == "A":
                pending.append((instances[name][1]["Y"], source))
            elif name in gates and pin == "CLK":
                clock_of[name] = source
                pending.append((gates[name]["GCLK"], name))
            elif name in flops and pin == "CLK":
                clock_of[name] = source
            elif not (name in gates and pin == "GCLK"):
                others.setdefault(source, []).append(f"{name}/{pin}")
    return gates, flops, clock_of, others


# SIMULATION
def simulate(args, gate_cells):
    design = common.design()
    text = open(args.cells).read()
    missing = [cell for cell in gate_cells if not re.search(r"^module %s \(" % re.escape(cell), text, re.M)]
    if missing:
        fail(f"{args.cells} holds no model of {' '.join(missing)}")

    # Every kind of clock gate in the netlist gets a counter
    binds = os.path.join(args.build, "binds.sv")
    with open(binds, "w") as out:
        for cell in gate_cells:
            out.write(f"bind {cell} enable_duty_counter u_enable_duty_counter (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n")

    sources = [args.cells, *args.macros, args.netlist, "flow/enable_duty_monitor.sv", binds, *design["bench"]["files"]]
    files = common.write_file_list(os.path.join(args.build, "netlist.f"), sources)
    run = args.run or next((plusargs for plusargs in design["bench"]["plusargs"] if "workload" in plusargs), None)
    if run is None:
        fail("the bench has no run named workload")
    period = design["clocks"][0]["period_ns"]

    # The simulator takes as many threads as it has CPUs, so it gets only the number allowed
    allowed = sorted(os.sched_getaffinity(0))
    os.sched_setaffinity(0, allowed[:args.threads])
    log = os.path.join(args.build, "workload.log")
    print(f"simulating {run} on {args.netlist} ({min(args.threads, len(allowed))} CPUs)")
    start = time.monotonic()
    status, text = common.simulate(args.simulator, files, design["bench"]["top"], log, args.timeout,
                                   [*run.split(), f"+period_ns={period}"])
    seconds = time.monotonic() - start
    os.sched_setaffinity(0, allowed)
    print(f"simulation: {common.outcome(status)} after {seconds:.0f} s, see {log}")
    if status != 0:
        fail(f"the simulation failed ({common.outcome(status)}), see {log}")
    if not common.bench_passed(text):
        fail(f"the run did not reach BENCH PASS, see {log}")
    return text, run, seconds


def read_counts(text, gates, clock_of):
    window = WINDOW_LINE.search(text)
    if not window:
        fail("the monitor printed no window")
    cycles, results = int(window.group(1)), int(window.group(2))
    delivered = re.search(r"^\d+ ingress beats, (\d+) results,", text, re.M)
    if cycles == 0 or results == 0 or not delivered or int(delivered.group(1)) != results:
        fail(f"the window holds {cycles} cycles and {results} of "
             f"{delivered.group(1) if delivered else 'an unknown number of'} results")

    prefix = f"{common.design()['bench']['top']}.dut."
    counts = {}
    for path, held, enabled, passed, unknown in COUNT_LINE.findall(text):
        if not (path.startswith(prefix) and path.endswith(MONITOR_SUFFIX)):
            fail(f"a count names an instance outside the engine: {path}")
        name = path[len(prefix):-len(MONITOR_SUFFIX)]
        counts[name] = tuple(int(value) for value in (held, enabled, passed, unknown))
    missing = sorted(set(gates) - set(counts))
    if missing:
        fail(f"{len(missing)} gates have no count, the first {missing[0]}")
    unknown = [name for name in gates if counts[name][3]]
    if unknown:
        fail(f"{len(unknown)} gates had an unknown enable in the window, the first {unknown[0]}")

    # A gate on clk_core passes exactly the edges that its latch holds open, and a gate behind
    # another passes no more edges than that one
    for name in gates:
        held, _, passed, _ = counts[name]
        parent = clock_of[name]
        if passed > cycles or (passed != held if parent == CLOCK else passed > min(held, counts[parent][2])):
            fail(f"the counts of {name} disagree: {held} held open, {passed} passed, {cycles} cycles")
    return cycles, results, counts


# REPORT
def percent(value):
    return "-" if value is None else f"{100 * value:.2f}"


def weighted(rows, key):
    bits = sum(row["bits"] for row in rows)
    return sum(row[key] * row["bits"] for row in rows) / bits if bits else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--cells", required=True, help="cell models written by checks/cell_models.py")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="hook that runs the simulator")
    parser.add_argument("--build", required=True)
    parser.add_argument("--run", help="plusargs of the bench run, by default its workload run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # NETLIST
    instances, assigns = common.read_netlist(args.netlist)
    gate_cells = sorted({cell for cell, _ in instances.values() if cell.startswith("ICG")})
    gates, flops, clock_of, others = clock_structure(instances, assigns, gate_cells)
    if not gates:
        fail("the netlist holds no clock gate")
    unit_gates = {name for name in gates if name.endswith(".u_icg")}
    if not set(gates) - unit_gates:
        fail(f"the netlist holds only the {len(unit_gates)} clock gates of the RTL and none inferred by synthesis")
    unclocked = sorted((set(gates) | flops) - set(clock_of))
    if unclocked:
        fail(f"{len(unclocked)} registers or gates are not reached from {CLOCK}, the first {unclocked[0]}")
    print(f"{args.netlist}: {len(instances)} cells, {len(flops)} registers, {len(unit_gates)} unit clock gates, "
          f"{len(gates) - len(unit_gates)} inferred")

    behind = {}
    for flop in flops:
        behind.setdefault(clock_of[flop], []).append(flop)

    # RUN
    text, run, seconds = simulate(args, gate_cells)
    cycles, results, counts = read_counts(text, gates, clock_of)

    # GATES
    rows = []
    for name in gates:
        registers = behind.get(name, [])
        units = [unit_of_gate(name)] if name in unit_gates else sorted({unit_of(flop) for flop in registers})
        held, enabled, passed, _ = counts[name]
        rows.append({"instance": name, "kind": "unit" if name in unit_gates else "inferred",
                     "clock": clock_of[name], "unit": ",".join(units) or "none",
                     "groups": ",".join(sorted({register_group(flop) for flop in registers})) or "-",
                     "bits": len(registers), "duty": passed / cycles, "enable": held / cycles, "ena": enabled / cycles})
    inferred = [row for row in rows if row["kind"] == "inferred"]
    unit_rows = [row for row in rows if row["kind"] == "unit"]

    # A register on clk_core or on a unit gate's clock counts as ungated, and in the block figure
    # it takes the duty of that clock
    clock_duty = {CLOCK: 1.0, **{row["instance"]: row["duty"] for row in unit_rows}}
    ungated = {}
    for clock, registers in behind.items():
        if clock in clock_duty:
            for flop in registers:
                ungated.setdefault(unit_of(flop), []).append(clock)
    order = unit_order({row["unit"] for row in rows} | set(ungated))

    tsv = os.path.join(args.build, "gates.tsv")
    with open(tsv, "w") as out:
        out.write("instance\tkind\tclock\tunit\tregister_group\tbits\tduty\tenable_duty\tena_duty\n")
        for row in sorted(rows, key=lambda row: (row["kind"] == "inferred", order.index(row["unit"]), row["groups"],
                                                 row["instance"])):
            out.write(f"{row['instance']}\t{row['kind']}\t{row['clock']}\t{row['unit']}\t{row['groups']}\t"
                      f"{row['bits']}\t{row['duty']:.5f}\t{row['enable']:.5f}\t{row['ena']:.5f}\n")

    # REGISTER GROUPS
    # One gate can serve several groups that share an enable, so a group counts its own bits
    groups = {}
    for row in inferred:
        for flop in behind[row["instance"]]:
            group = groups.setdefault((row["unit"], register_group(flop)), {"gates": set(), "duties": []})
            group["gates"].add(row["instance"])
            group["duties"].append(row["duty"])
    with open(os.path.join(args.build, "groups.tsv"), "w") as out:
        out.write("unit\tregister_group\tgates\tbits\tduty\tmin_duty\tmax_duty\n")
        for (unit, name), group in sorted(groups.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
            duties = group["duties"]
            out.write(f"{unit}\t{name}\t{len(group['gates'])}\t{len(duties)}\t{sum(duties) / len(duties):.5f}\t"
                      f"{min(duties):.5f}\t{max(duties):.5f}\n")

    # UNITS
    lines = [f"Enable duty over {cycles} cycles of clk_core, from the end of reset to the last of {results} results",
             f"netlist {args.netlist}, run {run}, simulation {seconds:.0f} s",
             "",
             f"{'unit':20s} {'gates':>6s} {'gated':>7s} {'ungated':>8s} {'mean %':>7s} {'min %':>7s} {'max %':>7s} "
             f"{'unit gate %':>12s}"]
    for unit in order:
        members = [row for row in inferred if row["unit"] == unit]
        owner = " ".join(percent(row["duty"]) for row in unit_rows if row["unit"] == unit)
        duties = [row["duty"] for row in members]
        figures = [percent(weighted(members, "duty")), percent(min(duties)), percent(max(duties))] if members else ["-"] * 3
        lines.append(f"{unit:20s} {len(members):6d} {sum(row['bits'] for row in members):7d} "
                     f"{len(ungated.get(unit, [])):8d} {figures[0]:>7s} {figures[1]:>7s} {figures[2]:>7s} {owner or '-':>12s}")

    gated_bits = sum(row["bits"] for row in inferred)
    all_bits = gated_bits + sum(len(clocks) for clocks in ungated.values())
    every_register = (sum(row["duty"] * row["bits"] for row in inferred)
                      + sum(clock_duty[clock] for clocks in ungated.values() for clock in clocks)) / all_bits
    never = [row for row in inferred if row["duty"] == 0]
    lines += ["",
              f"block, gated bits: {len(inferred)} inferred gates over {gated_bits} bits, duty "
              f"{percent(weighted(inferred, 'duty'))}%",
              f"block, every register: {all_bits} bits, the ungated ones at the duty of their clock, duty "
              f"{percent(every_register)}%",
              f"inferred gates, bits-weighted: latch held open {percent(weighted(inferred, 'enable'))}%, "
              f"ENA high {percent(weighted(inferred, 'ena'))}%, edges passed {percent(weighted(inferred, 'duty'))}%",
              f"inferred gates never enabled: {len(never)} over {sum(row['bits'] for row in never)} bits"]
    for clock, pins in sorted(others.items()):
        lines.append(f"memory and other clock pins on {clock}: {len(pins)}")
    lines.append(f"every gate in {tsv}, every register group in {os.path.join(args.build, 'groups.tsv')}")

    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.build, "duty.txt"), "w") as out:
        out.write(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        fail(str(error))
