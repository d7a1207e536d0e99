#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import common  # noqa: E402

CHAINS = 16
EXTRA_BITS = 64  # compared at each output after the chain has filled


def trace(instances, assigns, drivers, chain):
    """Walk back from scan_out[chain] to scan_in[chain], counting flops and inversions."""
    net = assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = 0
    inverted = False
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers or net in seen:
            raise SystemExit(f"chain {chain}: the path back from scan_out[{chain}] stops at net {net}")
        seen.add(net)
        name, cell, pin = drivers[net]
        if re.match(r"SDFH", cell) and pin == "QN":
            flops += 1
            inverted = not inverted
            net = instances[name][1]["SI"]
        elif re.match(r"(INV|CKINV)", cell):
            inverted = not inverted
            net = instances[name][1]["A"]
        elif re.match(r"(BUF|HB)", cell):
            net = instances[name][1]["A"]
        else:
            raise SystemExit(f"chain {chain}: {cell} {name} drives the chain, and the check cannot follow it")
    return flops, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models written by cell_models.py")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="hook that runs the simulator")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # CHAIN LENGTHS
    instances, assigns = common.read_netlist(args.netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = (name, cell, pin)
    lengths = []
    inversions = []
    for chain in range(CHAINS):
        flops, inverted = trace(instances, assigns, drivers, chain)
        lengths.append(flops)
        inversions.append(int(inverted))
        print(f"chain {chain:2d}: {flops} flops, {'inverts' if inverted else 'keeps polarity'}")
    scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDFH"))
    print(f"{sum(lengths)} flops on the chains, {scan_flops} scan flops in the netlist")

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
    faults = []
    if good < CHAINS:
        faults.append(f"{CHAINS - good} chains do not shift exactly")
    if status != 0 or "SCAN SHIFT DONE" not in text:
        faults.append(f"the simulation did not finish (exit {status}), see {log}")
    if sum(lengths) != scan_flops:
        faults.append(f"the chains hold {sum(lengths)} of the {scan_flops} scan flops")
    return common.verdict("scan_shift", faults, good, CHAINS)


if __name__ == "__main__":
    common.guarded("scan_shift", "16", main)
