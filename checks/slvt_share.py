#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import common  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
UNIT = [(re.compile(r"^g_lane\[(\d+)\]"), "lane{}"), (re.compile(r"^u_(stream|sequencer|reflector|normpivot)\b"), "{}"),
        (re.compile(r"^spare_"), "spares"), (re.compile(r"^(u_reset_sync|gather_|unload_)"), "top level")]


def units(netlist, macros):
    """Give each cell the unit of the first named register, gate or macro that it feeds, walking back
    from those through the drivers of their inputs. Synthesis names only those, not the logic."""
    instances, assigns = common.read_netlist(netlist)
    drivers = common.net_drivers(instances)
    unit = {}
    queue = []
    for name in instances:
        plain = name.replace("\\", "")
        for pattern, label in UNIT:
            match = pattern.match(plain)
            if match:
                unit[name] = label.format(*match.groups())
                queue.append(name)
                break
    while queue:
        name = queue.pop(0)
        for pin, connection in instances[name][1].items():
            if pin in common.DRIVER_PINS:
                continue
            # a bus pin, a memory's data or address, lists its bits' nets in braces
            for net in connection.strip("{} ").split(","):
                net = assigns.get(net.strip(), net.strip())
                driver = drivers.get(net)
                if driver and driver[0] not in unit:
                    unit[driver[0]] = unit[name]
                    queue.append(driver[0])
    table = {}
    for name, (cell, _) in instances.items():
        if cell in macros or PHYSICAL.match(cell):
            continue
        label = unit.get(name, "none reached")
        match = FLAVOUR.search(cell)
        entry = table.setdefault(label, [0, 0])
        entry[0] += 1
        entry[1] += bool(match and match.group(1) == "SL")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit", type=float, default=0.25)
    parser.add_argument("--by-unit", action="store_true", help="also list the SLVT cells of each unit")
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
    if args.by_unit:
        for label, (cells, slvt) in sorted(units(args.netlist, args.macros).items()):
            print(f"unit {label}: {slvt} SLVT of {cells} cells ({slvt / cells:.2%})")
    share = counts.get("SL", 0) / total
    faults = [f"SLVT cells are {share:.2%} of the standard cells"] if share > args.limit else []
    return common.verdict("slvt_share", faults, f"{share:.4f}", args.limit)


if __name__ == "__main__":
    common.guarded("slvt_share", "0.25", main)
