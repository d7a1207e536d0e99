#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import common  # noqa: E402

CORNERS = ["SS", "FF", "TT"]
MODES = ["func", "shift"]
RESULT = re.compile(r"^CLOCK (\w+) (\w+) (registers|functional|spares|gates|macros) count (\d+) missing (\d+) earliest ([-\d.]+) latest ([-\d.]+)$", re.M)
SLEW = re.compile(r"^CLOCK (\w+) (\w+) slew pins (\d+) worst ([-\d.]+) at (\S+)$", re.M)
SINK_SLEW = re.compile(r"^CLOCK (\w+) (\w+) slew (registers|macros) (\d+) worst ([-\d.]+) at (\S+)$", re.M)
OTHER = re.compile(r"^CLOCK (\w+) (\w+) other (.*)$", re.M)
UNREACHED = re.compile(r"^CLOCK \w+ \w+ unreached (\S+)$", re.M)
LISTED_FLOPS = 20
NOUNS = {"registers": "register", "functional": "functional register"}


def clock_slew_limit(sdc_files):
    """The SDC's set_max_transition on clock paths, in ps, or None where it sets none."""
    limits = []
    for path in sdc_files:
        for line in open(path):
            if line.lstrip().startswith("set_max_transition") and "-clock_path" in line:
                numbers = re.findall(r"(?<![\w.-])(\d+(?:\.\d+)?)(?![\w.])", line)
                if not numbers:
                    raise SystemExit(f"clock_tree: cannot read the limit in {path}: {line.strip()}")
                limits.append(float(numbers[0]))
    return min(limits) if limits else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc-dir", required=True, help="folder of the constraints, one file a mode")
    parser.add_argument("--pnr", required=True, help="command line of the layout tool")
    parser.add_argument("--build", required=True)
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--skew-limit", type=float, default=60.0)
    parser.add_argument("--insertion-limit", type=float, default=380.0)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    sdc = {mode: os.path.join(args.sdc_dir, f"qrd_engine.{mode}.sdc") for mode in MODES}
    slew_limit = clock_slew_limit(sdc.values())
    faults = []
    for mode, path in sdc.items():
        if clock_slew_limit([path]) is None:
            faults.append(f"{mode}: the constraints set no set_max_transition -clock_path, so the clock slew has no limit")
    rows = []
    worst_skew = 0.0
    worst_insertion = 0.0
    worst_slew = 0.0
    unreached = set()
    for mode in MODES:
        for corner in CORNERS:
            log = os.path.join(args.build, f"{mode}_{corner}.log")
            status, text = common.layout_tool(args.pnr, "checks/clock_tree.tcl", log, 900, CHECK_CORNER=corner,
                                              CHECK_MODE=mode, CHECK_ODB=args.odb, CHECK_SDC=sdc[mode],
                                              CHECK_SPEF=args.spef, CHECK_SPARE_PREFIX=args.spare_prefix)
            results = {match[2]: match for match in RESULT.findall(text)}
            slew = SLEW.search(text)
            sinks = {match[2]: match for match in SINK_SLEW.findall(text)}
            if status != 0 or set(results) != {"registers", "functional", "spares", "gates", "macros"} or not slew \
                    or set(sinks) != {"registers", "macros"}:
                faults.append(f"{mode} {corner}: the timer gave no figures ({common.outcome(status)}), see {log}")
                continue
            for other in OTHER.findall(text):
                faults.append(f"{mode} {corner}: the clock reaches a pin that is not a clock pin: {other[2]}")
            unreached.update(UNREACHED.findall(text))
            for kind, match in results.items():
                count, missing, earliest, latest = int(match[3]), int(match[4]), float(match[5]), float(match[6])
                # A layout without spares has none to time
                if missing or (count == 0 and kind != "spares"):
                    faults.append(f"{mode} {corner}: {missing} of {count + missing} {kind} clock pins have no arrival")
                rows.append((mode, corner, kind, count, latest - earliest, earliest, latest))
                if kind in ("registers", "functional"):
                    worst_insertion = max(worst_insertion, latest)
                    if latest - earliest > args.skew_limit:
                        faults.append(f"{mode} {corner}: {NOUNS[kind]} skew {latest - earliest:.1f} ps")
                    if latest > args.insertion_limit:
                        faults.append(f"{mode} {corner}: {NOUNS[kind]} insertion delay {latest:.1f} ps")

            # The memories are sinks of the same tree, so the skew also spans their clock pins
            tree_sinks = [results[kind] for kind in ("registers", "macros")]
            earliest = min(float(match[5]) for match in tree_sinks)
            latest = max(float(match[6]) for match in tree_sinks)
            rows.append((mode, corner, "all sinks", sum(int(match[3]) for match in tree_sinks), latest - earliest, earliest, latest))
            worst_skew = max(worst_skew, latest - earliest)
            worst_insertion = max(worst_insertion, latest)
            if latest - earliest > args.skew_limit:
                faults.append(f"{mode} {corner}: skew over registers and memories {latest - earliest:.1f} ps")
            if latest > args.insertion_limit:
                faults.append(f"{mode} {corner}: insertion delay at a memory {latest:.1f} ps")
            pins, slew_ps, where = int(slew.group(3)), float(slew.group(4)), slew.group(5)
            worst_slew = max(worst_slew, slew_ps)
            rows.append((mode, corner, "slew", pins, slew_ps, None, where))
            for kind in ("registers", "macros"):
                match = sinks[kind]
                rows.append((mode, corner, "slew " + kind, int(match[3]), float(match[4]), None, match[5]))
            if slew_limit is not None and slew_ps > slew_limit:
                faults.append(f"{mode} {corner}: clock slew {slew_ps:.1f} ps at {where}")

    for name in sorted(unreached)[:LISTED_FLOPS]:
        faults.append(f"flop {name} is not reached from clk_core through the tree")
    if len(unreached) > LISTED_FLOPS:
        faults.append(f"{len(unreached) - LISTED_FLOPS} more flops are not reached from clk_core")

    # REPORT
    print(f"{'mode':6s} {'corner':6s} {'pins':10s} {'count':>6s} {'spread':>8s} {'earliest':>9s} {'latest':>9s}")
    for mode, corner, kind, count, spread, earliest, latest in rows:
        if kind == "slew":
            print(f"{mode:6s} {corner:6s} {'tree slew':10s} {count:6d} {spread:8.1f} {'':>9s} at {latest}")
        elif kind.startswith("slew "):
            print(f"{mode:6s} {corner:6s} {kind.replace('slew ', 'slew at '):10s} {count:6d} {spread:8.1f} {'':>9s} at {latest}")
        else:
            print(f"{mode:6s} {corner:6s} {kind:10s} {count:6d} {spread:8.1f} {earliest:9.1f} {latest:9.1f}")
    print("the macros' clock pins are timed on typical-only models, so their figures are estimates")
    # Skew and insertion delay, in ps, each over its limit
    return common.verdict("clock_tree", faults, f"{worst_skew:.1f}/{worst_insertion:.1f}",
                          f"{args.skew_limit:g}/{args.insertion_limit:g}")


if __name__ == "__main__":
    common.guarded("clock_tree", "60/380", main)
