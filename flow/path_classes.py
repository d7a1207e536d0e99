#!/usr/bin/env python3
"""Sort the endpoints of a failing-path list into classes by cause and print each class's count,
total negative slack and worst path."""
import argparse
import re
import sys

# CLASSES
# The first rule that matches an endpoint's worst path gives its class
LANE = r"g_lane\[\d+\]\.u_lane\."
RULES = [
    ("input ports", lambda s, e: "/" not in s),
    ("output ports", lambda s, e: "/" not in e),
    ("gate enables near the root", lambda s, e: e.endswith("u_icg/ENA")),
    ("register gate enables", lambda s, e: e.endswith("/ENA")),
    ("panel memory enables", lambda s, e: re.match(LANE + r"g_bank\[\d+\]\.u_panel\.u_macro/(ce|we)_in$", e)),
    ("sequencer broadcast and stall", lambda s, e: s.startswith("u_sequencer.")),
    ("argmax compare", lambda s, e: re.match(r"u_normpivot\.best_", s) or re.match(r"u_normpivot\.best_", e)),
    ("pivot gather", lambda s, e: e.startswith("gather_") or (re.match(LANE, s) and e.startswith("u_reflector."))),
    ("lane FMA stages", lambda s, e: re.match(LANE + r"u_fma\.", e)),
    ("lane operand and SRAM read", lambda s, e: re.match(LANE, e) or re.match(LANE, s)),
    ("reflector FMAs", lambda s, e: re.match(r"u_reflector\.u_(update|square)_fma\.", e)),
    ("reflector divide and square root", lambda s, e: "u_divsqrt" in e or "u_divsqrt" in s or "divide_" in s),
    ("norm unit FMA", lambda s, e: e.startswith("u_normpivot.u_fma.")),
    ("norm unit other", lambda s, e: e.startswith("u_normpivot.")),
    ("stream unit", lambda s, e: e.startswith("u_stream.") or s.startswith("u_stream.")),
    ("other", lambda s, e: True),
]


def classify(start, end):
    start = start.replace("\\", "")
    end = end.replace("\\", "")
    for name, rule in RULES:
        if rule(start, end):
            return name
    raise AssertionError("no class")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="failing.tsv of flow/failing_paths.tcl")
    args = parser.parse_args()

    classes = {name: {"count": 0, "tns": 0.0, "worst": None} for name, _ in RULES}
    with open(args.paths) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack_ps", "startpoint", "endpoint"]:
            sys.exit(f"{args.paths}: not a failing-path list")
        rows = 0
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{args.paths}:{number}: cannot read the line")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            entry = classes[classify(start, end)]
            if slack < 0:
                entry["count"] += 1
                entry["tns"] += slack
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, start, end)
            rows += 1
    if rows == 0:
        sys.exit(f"{args.paths}: no path listed")

    print("class\tfailing\ttns_ps\tworst_ps\tstartpoint\tendpoint")
    for name, _ in RULES:
        entry = classes[name]
        if entry["worst"] is None:
            print(f"{name}\t0\t0.0\t-\t-\t-")
            continue
        slack, start, end = entry["worst"]
        print(f"{name}\t{entry['count']}\t{entry['tns']:.1f}\t{slack:.1f}\t{start}\t{end}")


if __name__ == "__main__":
    main()
