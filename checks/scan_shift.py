#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import common  # noqa: E402

CHAINS = 16
EXTRA_BITS = 64  # compared at each output after the chain has filled
LISTED_GATES = 20  # gates named in the faults
LISTED_FLOPS = 20


def test_pin_fault(instances, assigns, drivers, gate):
    """Walk back from a clock gate's test pin. Return None where it reaches scan_en with its polarity."""
    net = instances[gate][1].get("SE")
    inverted = False
    seen = set()
    while net != "scan_en":
        if net is None:
            return "is not connected"
        if net in seen:
            return f"loops at net {net}"
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            return f"stops at {net}"
        name, cell, _ = drivers[net]
        if re.match(r"(INV|CKINV)", cell):
            inverted = not inverted
        elif not re.match(r"(BUF|HB)", cell):
            return f"stops at {cell} {name}"
        net = instances[name][1]["A"]
    return "reaches scan_en inverted" if inverted else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models written by cell_models.py")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="hook that runs the simulator")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells, whose flops stay off the chains")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # CHAIN LENGTHS
    instances, assigns = common.read_netlist(args.netlist)
    drivers = common.net_drivers(instances)
    lengths = []
    inversions = []
    on_chains = set()
    for chain in range(CHAINS):
        flops, inverted = common.scan_chain(instances, assigns, drivers, chain)
        lengths.append(len(flops))
        inversions.append(int(inverted))
        on_chains.update(flops)
        print(f"chain {chain:2d}: {len(flops)} flops, {'inverts' if inverted else 'keeps polarity'}")
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    spares = {name for name in scan_flops if name.startswith(args.spare_prefix)}
    functional = scan_flops - spares
    print(f"{len(on_chains)} flops on the chains, {len(functional)} functional scan flops in the netlist, "
          f"{len(spares)} spare flops left out")
    chain_faults = [f"scan flop {name} is on no chain" for name in sorted(functional - on_chains)]
    chain_faults += [f"spare flop {name} is on a chain" for name in sorted(spares & on_chains)]
    if sum(lengths) != len(on_chains):
        chain_faults.append(f"{sum(lengths) - len(on_chains)} flops are on more than one chain")
    if max(lengths) - min(lengths) > 1:
        chain_faults.append(f"chain lengths differ by more than one: {min(lengths)} to {max(lengths)}")

    # CLOCK GATE TEST PINS
    # A gate whose test pin misses scan_en can still shift in the simulation while its enable
    # happens to be high, so every gate is traced as well.
    gates = [name for name, (cell, _) in instances.items() if cell.startswith("ICG")]
    gate_faults = []
    for gate in gates:
        fault = test_pin_fault(instances, assigns, drivers, gate)
        if fault:
            gate_faults.append(f"clock gate {gate}: test pin {fault}")
    print(f"clock gates: {len(gates)} traced, {len(gates) - len(gate_faults)} with the test pin on scan_en")

    # HARNESS
    header = os.path.join(args.build, "scan_chains.svh")
    with open(header, "w") as out:
        out.write("localparam int LENGTH [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, lengths))))
        out.write("localparam bit INVERTS [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, inversions))))
        out.write("localparam int LONGEST = %d;\n" % max(lengths))
        out.write("localparam int EXTRA_BITS = %d;\n" % EXTRA_BITS)
    files = common.write_file_list(os.path.join(args.build, "files.f"),
                                   [args.cells, *args.macros, args.netlist,
                                    os.path.join(os.path.dirname(__file__), "scan_shift_tb.sv")], include=args.build)
    log = os.path.join(args.build, "sim.log")
    status, text = common.simulate(args.simulator, files, "scan_shift_tb", log, args.timeout)
    if status is None:
        return common.verdict("scan_shift", [f"the simulation timed out after {args.timeout} s"], "timeout", CHAINS)

    # VERDICT
    good = 0
    for chain in range(CHAINS):
        match = re.search(r"^chain %d: first known after (-?\d+) edges, (\d+) mismatches$" % chain, text, re.M)
        if not match:
            print(f"chain {chain:2d}: no result in {log}")
            continue
        first, mismatches = int(match.group(1)), int(match.group(2))
        exact = first == lengths[chain] and mismatches == 0
        good += exact
        print(f"chain {chain:2d}: out after {first} edges (length {lengths[chain]}), {mismatches} of {EXTRA_BITS} bits wrong")
    faults = chain_faults[:LISTED_FLOPS]
    if len(chain_faults) > LISTED_FLOPS:
        faults.append(f"{len(chain_faults) - LISTED_FLOPS} more faults of the chains' members")
    faults += gate_faults[:LISTED_GATES]
    if len(gate_faults) > LISTED_GATES:
        faults.append(f"{len(gate_faults) - LISTED_GATES} more clock gates with the test pin off scan_en")
    if not gates:
        faults.append("the netlist holds no clock gate")
    if good < CHAINS:
        faults.append(f"{CHAINS - good} chains do not shift exactly")
    if status != 0 or "SCAN SHIFT DONE" not in text:
        faults.append(f"the simulation did not finish (exit {status}), see {log}")
    return common.verdict("scan_shift", faults, good, CHAINS)


if __name__ == "__main__":
    common.guarded("scan_shift", "16", main)
