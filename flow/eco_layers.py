#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys


def routed_nets(path):
    """Each net's connections and its routed wiring as a multiset of segments by layer."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nNETS ")
    block = text[start:text.index("END NETS", start)]
    nets = {}
    for statement in block.split(";")[:-1]:
        name = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if not name:
            continue
        cut = statement.find("+ ROUTED")
        head, wiring = (statement[:cut], statement[cut:]) if cut >= 0 else (statement, "")
        segments = collections.Counter()
        for part in re.split(r"\bNEW\b|\+ ROUTED", wiring):
            part = " ".join(part.split())
            if part:
                segments[part] += 1
        nets[name.group(1)] = (" ".join(head.split()[2:]), segments)
    return nets, units


def length(segment, units):
    """Wire length of one routed segment; a * repeats the previous coordinate, and a patch or
    a via adds no length."""
    segment = re.sub(r"RECT\s*\([^)]*\)", "", segment)
    points, last = [], None
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    start, units = routed_nets(args.start)
    eco, _ = routed_nets(args.eco)
    planned = set(json.load(open(args.plan))["nets"])

    changed = sorted(name for name in set(start) | set(eco)
                     if name not in start or name not in eco or start[name][1] != eco[name][1])
    rewired = sorted(name for name in set(start) & set(eco) if start[name][0] != eco[name][0])
    unplanned = [name for name in rewired if name not in planned]
    added = collections.Counter()
    removed = collections.Counter()
    nets_by_layer = collections.defaultdict(set)
    for name in changed:
        before = start.get(name, ("", collections.Counter()))[1]
        after = eco.get(name, ("", collections.Counter()))[1]
        for segments, tally in ((after - before, added), (before - after, removed)):
            for segment, count in segments.items():
                layer = segment.split()[0]
                nets_by_layer[layer].add(name)
                tally[layer] += count * length(segment, units)
                for via in re.findall(r"\b(VIA\d\d)\w*", segment):
                    nets_by_layer[via].add(name)

    print(f"nets rerouted: {len(changed)} ({len(set(changed) & planned)} planned, "
          f"{len(set(changed) - planned)} neighbours moved by the router)")
    print(f"nets rewired: {len(rewired)}, outside the plan: {len(unplanned)}")
    print("layer   nets   added um   removed um")
    for layer in sorted(nets_by_layer, key=lambda name: (name.startswith("VIA"), name)):
        print(f"{layer:7s} {len(nets_by_layer[layer]):4d} {added[layer]:10.1f} {removed[layer]:12.1f}")
    print(f"wire added {sum(added.values()):.1f} um, removed {sum(removed.values()):.1f} um")
    print("neighbours: " + " ".join(sorted(set(changed) - planned)))
    if unplanned:
        sys.exit("eco layers: connections changed on nets outside the plan: " + " ".join(unplanned[:10]))


if __name__ == "__main__":
    main()
