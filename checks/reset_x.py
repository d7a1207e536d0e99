#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import common  # noqa: E402

LISTED_GATES = 20  # gates named in the faults, those unknown longest first


def gate_monitor(netlist, build):
    """Write a monitor, bound into the testbench, that counts the cycles after release in which
    each clock gate of the netlist holds an unknown enable. Return its file and the gate names."""
    instances, _ = common.read_netlist(netlist)
    gates = [name for name, (cell, _) in instances.items() if cell.startswith("ICG")]
    lines = ["module reset_x_gate_monitor;", f"  int unknown [{len(gates)}];", "",
             "  initial begin", "    @(posedge reset_x_tb.rst_n);", "    forever begin",
             "      @(negedge reset_x_tb.clk_core);"]
    for index, gate in enumerate(gates):
        pin = f"reset_x_tb.dut.\\{gate} "
        lines.append(f"      if ($isunknown({pin}.ENA | {pin}.SE)) unknown[{index}]++;")
    lines += ["    end", "  end", "", "  final begin"]
    for index in range(len(gates)):
        lines.append(f'    if (unknown[{index}] > 0) $display("RESET X GATE {index} %0d", unknown[{index}]);')
    lines += [f'    $display("RESET X GATES {len(gates)}");', "  end", "", "endmodule", "",
              "bind reset_x_tb reset_x_gate_monitor u_gate_monitor ();", ""]
    path = os.path.join(build, "gate_monitor.sv")
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return path, gates


def simulate(name, sources, args, gates=None):
    files = common.write_file_list(os.path.join(args.build, f"{name}.f"), sources + ["checks/reset_x_tb.sv"])
    log = os.path.join(args.build, f"{name}.log")
    status, text = common.simulate(args.simulator, files, "reset_x_tb", log, args.timeout,
                                   [f"+reset_cycles={args.reset_cycles}", f"+idle_cycles={args.idle_cycles}",
                                    f"+period_ns={args.period / 1000}"])
    if status is None:
        print(f"{name}: timed out after {args.timeout} s")
        return None
    match = re.search(r"^RESET X reset (\d+) idle (\d+) unknown (\d+) first (-?\d+)$", text, re.M)
    if not match:
        print(f"{name}: the run did not finish (exit {status}), see {log}")
        return None
    if status != 0:
        print(f"{name}: the simulator reported errors (exit {status}), see {log}")
    unknown = int(match.group(3)) if status == 0 else max(int(match.group(3)), 1)
    print(f"{name}: {unknown} of {args.idle_cycles} cycles after a {args.reset_cycles}-cycle reset with an unknown control output"
          + (f", the first {match.group(4)} cycles after release" if unknown else ""))
    if gates is None:
        return unknown, {}

    # CLOCK GATE ENABLES
    probed = re.search(r"^RESET X GATES (\d+)$", text, re.M)
    if not probed or int(probed.group(1)) != len(gates):
        print(f"{name}: no result from the clock gate monitor, see {log}")
        return None
    gate_cycles = {gates[int(index)]: int(cycles) for index, cycles in re.findall(r"^RESET X GATE (\d+) (\d+)$", text, re.M)}
    print(f"{name}: {len(gates)} clock gates monitored, {len(gate_cycles)} with an unknown enable after release")
    return unknown, gate_cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="hook that runs the simulator")
    parser.add_argument("--netlist", help="final netlist, run beside the RTL")
    parser.add_argument("--cells", help="cell models written by cell_models.py")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    parser.add_argument("--reset-cycles", type=int, default=64)
    parser.add_argument("--idle-cycles", type=int, default=500)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    results = {"rtl": simulate("rtl", common.rtl_sources(), args)}
    if args.netlist:
        macros = common.macro_models(common.design()["macros"])
        monitor, gates = gate_monitor(args.netlist, args.build)
        if gates:
            results["netlist"] = simulate("netlist", [args.cells] + macros + [args.netlist, monitor], args, gates)
        else:
            print("netlist: no clock gate found")
            results["netlist"] = None

    # VERDICT
    # The figure is the largest number of cycles in which a control output or a gate enable was unknown
    unread = [name for name, result in results.items() if result is None]
    read = {name: result for name, result in results.items() if result is not None}
    faults = [f"{name}: no result" for name in unread]
    worst = 0
    for name, (unknown, gate_cycles) in read.items():
        if unknown:
            faults.append(f"{name}: {unknown} unknown cycles")
        listed = sorted(gate_cycles.items(), key=lambda item: -item[1])
        for gate, cycles in listed[:LISTED_GATES]:
            faults.append(f"{name}: clock gate {gate} has an unknown enable in {cycles} cycles")
        if len(listed) > LISTED_GATES:
            faults.append(f"{name}: {len(listed) - LISTED_GATES} more clock gates with an unknown enable")
        worst = max([worst, unknown, *gate_cycles.values()])
    return common.verdict("reset_x", faults, "unread" if unread else worst, 0)


if __name__ == "__main__":
    common.guarded("reset_x", "0", main)
