#!/usr/bin/env python3
import argparse
import json
import re
import sys


def nets_section(text):
    start = text.index("\nNETS ")
    return start, text.index("END NETS", start)


def net_name(statement):
    found = re.search(r"^\s*-\s+(\S+)", statement, re.M)
    return found.group(1) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rewired", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--replace", action="store_true",
                        help="every touched net takes its whole wiring from the routed DEF")
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    rebuilt, tapped = set(plan["nets_rebuilt"]), set(plan["nets_tapped"])
    if args.replace:
        rebuilt, tapped = rebuilt | tapped, set()

    # The touched nets' wiring from the routing session
    routed = open(args.routed).read()
    start, end = nets_section(routed)
    wiring = {}
    for statement in routed[start:end].split(";")[:-1]:
        name = net_name(statement)
        if name in rebuilt | tapped:
            cut = statement.find("+ ROUTED")
            if cut >= 0:
                wiring[name] = statement[cut + len("+ ROUTED"):]
    missing = sorted((rebuilt | tapped) - set(wiring))
    if missing:
        sys.exit("eco splice: not routed: " + " ".join(missing))

    # A rebuilt net takes the new wiring, and a tapped net keeps its own and adds the branch
    text = open(args.rewired).read()
    start, end = nets_section(text)
    statements = text[start:end].split(";")
    spliced = set()
    for index, statement in enumerate(statements[:-1]):
        name = net_name(statement)
        if name not in wiring:
            continue
        has_wire = "+ ROUTED" in statement
        if has_wire and args.replace:
            statement = statement[:statement.index("+ ROUTED")]
        elif name in rebuilt and has_wire:
            sys.exit(f"eco splice: {name} keeps wires that the rewiring should have removed")
        if name in tapped and not has_wire:
            sys.exit(f"eco splice: {name} has no wires to branch from")
        joint = "NEW" if name in tapped else "+ ROUTED"
        statements[index] = statement.rstrip() + f"\n      {joint}" + wiring[name]
        spliced.add(name)
    if spliced != set(wiring):
        sys.exit("eco splice: not in the rewired DEF: " + " ".join(sorted(set(wiring) - spliced)))
    with open(args.out, "w") as out:
        out.write(text[:start] + ";".join(statements) + text[end:])
    if args.replace:
        print(f"eco splice: {len(rebuilt)} nets take the mended wiring")
    else:
        print(f"eco splice: {len(rebuilt)} nets routed again, {len(tapped)} branches joined")


if __name__ == "__main__":
    main()
