#!/usr/bin/env python3

import argparse
import csv
import json
import sys
from pathlib import Path


def region(plan, x, y):
    """Name of the floorplan region that holds a point."""
    def inside(box):
        return box[0] <= x <= box[2] and box[1] <= y <= box[3]

    for lane, boxes in plan.get("lane_zones", {}).items():
        if inside(boxes[0]):
            return f"lane {lane} zone, below its memories"
        if any(inside(box) for box in boxes[1:]):
            return f"lane {lane} zone, its channel"
    if "south_band" in plan and inside(plan["south_band"]):
        return "south band"
    spine = plan["spine"]
    if spine[0] <= x <= spine[1]:
        return "spine"
    return "beside the memories" if y >= plan["memory_bottom"] else "below the memories"


def worst(path, ground, supply):
    """Instance, pin place and drop of the point farthest from its rail's level."""
    found = None
    count = 0
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            sys.exit(f"{path} lacks the columns {sorted(wanted)}")
        for row in reader:
            try:
                voltage = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except ValueError:
                sys.exit(f"unreadable line in {path}: {row}")
            drop = voltage if ground else supply - voltage
            count += 1
            if found is None or drop > found[0]:
                found = (drop, row["Instance"], x, y)
    if found is None:
        sys.exit(f"{path} holds no point")
    return found, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder, with NET.voltage.csv for each rail")
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan step")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="+", default=["VSS"])
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    for rail in args.rails:
        path = Path(args.ir) / f"{rail}.voltage.csv"
        if not path.is_file():
            sys.exit(f"missing input: {path}")
        (drop, instance, x, y), count = worst(path, rail in args.ground, args.supply)
        print(f"{rail}: worst drop {drop * 1000:.2f} mV ({drop / args.supply:.2%}) at ({x:.2f}, {y:.2f}) um, "
              f"{instance}, {region(plan, x, y)}; {count} pins read")


if __name__ == "__main__":
    main()
