#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import common  # noqa: E402

CORE_TOLERANCE_UM = 0.3    # a core edge may move by rounding to the site grid
SIZED_TOLERANCE = 0.005    # the floorplan's own figure against the starting utilization
ASPECT_TOLERANCE = 0.01    # the outline's width over its height, after snapping to the grid


def component_areas(components, sizes):
    """Area and count of the cells, taps and macros. Filler and decap cells are only counted."""
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    for _, master in components:
        if master not in sizes:
            raise SystemExit(f"utilization: {master} has no size in the LEF files")
        if master.startswith(("FILLER", "DECAP")):
            counts["fill"] += 1
            continue
        kind = "taps" if master.startswith("TAPCELL") else "macros" if master.startswith("fake") else "cells"
        areas[kind] += sizes[master]
        counts[kind] += 1
    return areas, counts


def die_area(path, units):
    """Width and height of the DEF's DIEAREA rectangle, in um."""
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise SystemExit(f"utilization: cannot read the die area: {line.strip()}")
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    raise SystemExit(f"utilization: {path} has no DIEAREA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="the floorplan's record (plan.json)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="UTILIZATION of the flow's settings")
    parser.add_argument("--target", type=float, default=0.63, help="the specification's starting utilization")
    parser.add_argument("--aspect", type=float, default=1.5, help="the specification's width over height, wide side south")
    parser.add_argument("--outline", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"),
                        help="the die frozen at RTL freeze, in um")
    args = parser.parse_args()

    units, rows, components = common.read_def(args.def_file)
    areas, counts = component_areas(components, common.lef_areas(args.lef))
    height = common.lef_site_height(args.lef, rows[0][3])
    core = [min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[2] for row in rows) / units, max(row[1] for row in rows) / units + height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(areas.values())
    utilization = used / core_area
    plan = json.load(open(args.plan))
    width, height = die_area(args.def_file, units)

    print(f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, {core_area:.0f} um2")
    print(f"cells {counts['cells']} ({areas['cells']:.0f} um2), taps {counts['taps']} ({areas['taps']:.0f} um2), "
          f"macros {counts['macros']} ({areas['macros']:.0f} um2), fill left out {counts['fill']}")
    print(f"utilization {utilization:.4f}, floorplan sized at {plan['core_utilization']:.4f} for {plan['utilization']}")
    print(f"die {width:.3f} x {height:.3f} um, aspect {width / height:.4f}")

    # CORE AGAINST THE FLOORPLAN
    faults = []
    if any(abs(a - b) > CORE_TOLERANCE_UM for a, b in zip(core, plan["core"])):
        where = " ".join(f"{value:.3f}" for value in core)
        planned = " ".join(f"{value:.3f}" for value in plan["core"])
        faults.append(f"the DEF's core ({where}) is not the floorplan's ({planned})")
    if not (args.utilization == plan["utilization"] == args.target):
        faults.append(f"the settings ({args.utilization}), the floorplan ({plan['utilization']}) and the "
                      f"specification ({args.target}) disagree on the starting utilization")
    # The outline was sized at the starting utilization when it was frozen, so a smaller netlist
    # leaves the core emptier and the figure is reported as it stands
    if plan["core_utilization"] > args.target + SIZED_TOLERANCE:
        faults.append(f"the floorplan fills the core to {plan['core_utilization']}, over {args.target}")

    # OUTLINE
    if abs(width - args.outline[0]) > CORE_TOLERANCE_UM or abs(height - args.outline[1]) > CORE_TOLERANCE_UM:
        faults.append(f"the die ({width:.3f} x {height:.3f} um) is not the frozen outline ({args.outline[0]} x {args.outline[1]} um)")
    if abs(width / height - args.aspect) > ASPECT_TOLERANCE:
        faults.append(f"the die's aspect {width / height:.4f} is not {args.aspect} with the wide side south")
    return common.verdict("utilization", faults, f"{utilization:.4f}", args.target)


if __name__ == "__main__":
    common.guarded("utilization", "0.63", main)
