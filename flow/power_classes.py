#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
import common  # noqa: E402

LANE = re.compile(r"^\\?g_lane\\?\[(\d+)\\?\]\.")
UNITS = {"u_stream": "stream unit", "u_sequencer": "sequencer", "u_reset_sync": "sequencer",
         "u_reflector": "reflector", "u_normpivot": "norm and pivot unit"}
UNIT_GATE = re.compile(r"(g_lane\\?\[(\d+)\\?\]\.u_lane|u_reflector|u_normpivot)_clock_gate\.u_icg$")
SPARE_PREFIX = "spare_"
CLASSES = ["memories", "spare cells", "registers", "unit clock gates", "register clock gates", "clock tree buffers",
           "other logic", "fill and taps"]


def fail(message):
    raise SystemExit(f"power_classes: {message}")


def unit_of(name):
    lane = LANE.match(name)
    if lane:
        return f"lane {lane.group(1)}"
    return UNITS.get(name.lstrip("\\").split(".")[0], "top")


def classify(name, cell):
    if cell.startswith("fake"):
        return "memories"
    if name.lstrip("\\").startswith(SPARE_PREFIX):
        return "spare cells"
    if re.match(r"^(SDF|DFF)", cell):
        return "registers"
    if cell.startswith("ICG"):
        return "unit clock gates" if UNIT_GATE.search(name) else "register clock gates"
    if name.startswith("clkbuf_"):
        return "clock tree buffers"
    if re.match(r"^(FILLER|DECAP|TAPCELL)", cell):
        return "fill and taps"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="the final netlist, which gives each register gate its unit")
    args = parser.parse_args()

    # A register gate belongs to the unit of the registers on its gated clock
    instances, _ = common.read_netlist(args.netlist)
    clock_loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if re.match(r"^(SDF|DFF)", cell) and "CLK" in pins:
            clock_loads[pins["CLK"]].append(name)
    gate_unit = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("ICG") and not UNIT_GATE.search(name):
            units = {unit_of(flop) for flop in clock_loads.get(pins.get("GCLK"), [])}
            gate_unit[name] = units.pop() if len(units) == 1 else "shared"

    power = defaultdict(float)
    count = defaultdict(int)
    by_unit = defaultdict(float)
    bits = defaultdict(int)
    total = 0.0
    with open(args.instances) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            fail(f"{args.instances} has no instance, cell and total_w columns")
        for row in rows:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"unreadable power for {row['instance']}: {row['total_w']}")
            kind = classify(row["instance"], row["cell"])
            power[kind] += watts
            count[kind] += 1
            total += watts
            if kind in ("registers", "register clock gates", "memories"):
                name = row["instance"].replace("\\", "")
                unit = gate_unit.get(name, "shared") if kind == "register clock gates" else unit_of(name)
                by_unit[(unit, kind)] += watts
                if kind == "registers":
                    bits[unit] += 1
    if count["registers"] == 0 or count["memories"] == 0:
        fail(f"{args.instances} holds no registers or no memories")

    print(f"{'class':24s} {'cells':>7s} {'mW':>8s}")
    for kind in CLASSES:
        print(f"{kind:24s} {count[kind]:7d} {1000 * power[kind]:8.2f}")
    print(f"{'all instances':24s} {sum(count.values()):7d} {1000 * total:8.2f}")
    standard = total - power["memories"]
    print(f"standard cells: {1000 * standard:.2f} mW")

    print()
    print(f"{'unit':22s} {'registers':>9s} {'reg mW':>8s} {'gates mW':>9s} {'memory mW':>10s}")
    units = sorted({unit for unit, _ in by_unit}, key=lambda unit: (not unit.startswith("lane"), unit))
    for unit in units:
        print(f"{unit:22s} {bits[unit]:9d} {1000 * by_unit[(unit, 'registers')]:8.2f} "
              f"{1000 * by_unit[(unit, 'register clock gates')]:9.2f} {1000 * by_unit[(unit, 'memories')]:10.2f}")
    print("a register gate counts with the unit of the registers behind it; the unit gates, the clock tree")
    print("and other logic are not split by unit")


if __name__ == "__main__":
    sys.exit(main())
