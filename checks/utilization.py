#!/usr/bin/env python3
import argparse
import json
import re
import sys

CORE_TOLERANCE_UM = 0.3    # a core edge may move by rounding to the site grid
SIZED_TOLERANCE = 0.005    # the floorplan's own figure against the starting utilization


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def read_def(path, sizes):
    units = None
    rows = []
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.append((x, y, x + count * step, fields[2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                master = line.split()[2]
                if master not in sizes:
                    raise SystemExit(f"utilization: {master} has no size in the LEF files")
                if master.startswith(("FILLER", "DECAP")):
                    counts["fill"] += 1
                    continue
                kind = "taps" if master.startswith("TAPCELL") else "macros" if master.startswith("fake") else "cells"
                areas[kind] += sizes[master]
                counts[kind] += 1
    if units is None or not rows or not in_components:
        raise SystemExit(f"utilization: {path} lacks units, rows or components")
    return units, rows, areas, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="the floorplan's record (plan.json)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="UTILIZATION of the flow's settings")
    parser.add_argument("--target", type=float, default=0.63, help="the specification's starting utilization")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, rows, areas, counts = read_def(args.def_file, sizes)
    site = rows[0][3]
    heights = [float(height) for path in args.lef
               for height in re.findall(r"^SITE\s+%s\b.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)" % site, open(path).read(), re.M | re.S)]
    if not heights:
        raise SystemExit(f"utilization: no LEF defines the site {site}")
    height = heights[0]
    core = [min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[2] for row in rows) / units, max(row[1] for row in rows) / units + height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(areas.values())
    utilization = used / core_area
    plan = json.load(open(args.plan))

    print(f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, {core_area:.0f} um2")
    print(f"cells {counts['cells']} ({areas['cells']:.0f} um2), taps {counts['taps']} ({areas['taps']:.0f} um2), "
          f"macros {counts['macros']} ({areas['macros']:.0f} um2), fill left out {counts['fill']}")
    print(f"utilization {utilization:.4f}, floorplan sized at {plan['core_utilization']:.4f} for {plan['utilization']}")

    # CORE AGAINST THE FLOORPLAN
    faults = []
    if any(abs(a - b) > CORE_TOLERANCE_UM for a, b in zip(core, plan["core"])):
        where = " ".join(f"{value:.3f}" for value in core)
        planned = " ".join(f"{value:.3f}" for value in plan["core"])
        faults.append(f"the DEF's core ({where}) is not the floorplan's ({planned})")
    if not (args.utilization == plan["utilization"] == args.target):
        faults.append(f"the settings ({args.utilization}), the floorplan ({plan['utilization']}) and the "
                      f"specification ({args.target}) disagree on the starting utilization")
    if abs(plan["core_utilization"] - args.target) > SIZED_TOLERANCE:
        faults.append(f"the floorplan sized the core at {plan['core_utilization']}, not {args.target}")
    for fault in faults:
        print(fault)
    verdict = "FAIL" if faults else "PASS"
    print(f"CHECK utilization {verdict} {utilization:.4f} {args.target}")
    return 1 if faults else 0


if __name__ == "__main__":
    # An input that cannot be read fails the check like a miss
    try:
        status = main()
    except (Exception, SystemExit) as error:
        print(error)
        print("CHECK utilization FAIL unread 0.63")
        status = 1
    sys.exit(status)
