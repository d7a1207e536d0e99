#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import common  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit", type=float, default=0.25)
    args = parser.parse_args()

    counts = {}
    for cell, count in common.cell_counts(args.netlist).items():
        if cell in args.macros or PHYSICAL.match(cell):
            continue
        match = FLAVOUR.search(cell)
        if not match:
            return common.verdict("slvt_share", [f"{cell} is neither a macro nor a kit cell of a known flavour"],
                                  "unread", args.limit)
        counts[match.group(1)] = counts.get(match.group(1), 0) + count
    total = sum(counts.values())
    if total == 0:
        return common.verdict("slvt_share", ["the netlist holds no standard cell"], "unread", args.limit)
    for flavour in sorted(counts):
        print(f"{flavour:4s} {counts[flavour]:7d} {counts[flavour] / total:7.2%}")
    share = counts.get("SL", 0) / total
    faults = [f"SLVT cells are {share:.2%} of the standard cells"] if share > args.limit else []
    return common.verdict("slvt_share", faults, f"{share:.4f}", args.limit)


if __name__ == "__main__":
    common.guarded("slvt_share", "0.25", main)
