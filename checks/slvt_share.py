#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit", type=float, default=0.25)
    args = parser.parse_args()

    counts = {}
    for cell, count in netlist.cell_counts(args.netlist).items():
        if cell in args.macros or PHYSICAL.match(cell):
            continue
        match = FLAVOUR.search(cell)
        if not match:
            print(f"{cell} is neither a macro nor a kit cell of a known flavour")
            print(f"CHECK slvt_share FAIL unread {args.limit}")
            return 1
        counts[match.group(1)] = counts.get(match.group(1), 0) + count
    total = sum(counts.values())
    if total == 0:
        print(f"CHECK slvt_share FAIL unread {args.limit}")
        return 1
    for flavour in sorted(counts):
        print(f"{flavour:4s} {counts[flavour]:7d} {counts[flavour] / total:7.2%}")
    share = counts.get("SL", 0) / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"CHECK slvt_share {verdict} {share:.4f} {args.limit}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    # An input that cannot be read fails the check like a miss
    try:
        status = main()
    except (Exception, SystemExit) as error:
        print(error)
        print("CHECK slvt_share FAIL unread 0.25")
        status = 1
    sys.exit(status)
