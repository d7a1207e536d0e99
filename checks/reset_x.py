#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import common  # noqa: E402


def simulate(name, sources, args):
    files = common.write_file_list(os.path.join(args.build, f"{name}.f"), sources + ["checks/reset_x_tb.sv"])
    log = os.path.join(args.build, f"{name}.log")
    status, text = common.simulate(args.simulator, files, "reset_x_tb", log, args.timeout,
                                   [f"+reset_cycles={args.reset_cycles}", f"+idle_cycles={args.idle_cycles}"])
    if status is None:
        print(f"{name}: timed out after {args.timeout} s")
        return None
    match = re.search(r"^RESET X reset (\d+) idle (\d+) unknown (\d+) first (-?\d+)$", text, re.M)
    if not match:
        print(f"{name}: the run did not finish (exit {status}), see {log}")
        return None
    if status != 0:
        print(f"{name}: the simulator reported errors (exit {status}), see {log}")
    unknown = int(match.group(3)) if status == 0 else max(int(match.group(3)), 1)
    print(f"{name}: {unknown} of {args.idle_cycles} cycles after a {args.reset_cycles}-cycle reset with an unknown control output"
          + (f", the first {match.group(4)} cycles after release" if unknown else ""))
    return unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="hook that runs the simulator")
    parser.add_argument("--netlist", help="final netlist, run beside the RTL")
    parser.add_argument("--cells", help="cell models written by cell_models.py")
    parser.add_argument("--reset-cycles", type=int, default=64)
    parser.add_argument("--idle-cycles", type=int, default=500)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    results = {"rtl": simulate("rtl", common.rtl_sources(), args)}
    if args.netlist:
        macros = common.macro_models(common.design()["macros"])
        results["netlist"] = simulate("netlist", [args.cells] + macros + [args.netlist], args)

    # VERDICT
    unread = [name for name, unknown in results.items() if unknown is None]
    worst = max((unknown for unknown in results.values() if unknown is not None), default=0)
    faults = [f"{name}: no result" for name in unread] + [f"{name}: {unknown} unknown cycles"
                                                           for name, unknown in results.items() if unknown]
    return common.verdict("reset_x", faults, "unread" if unread else worst, 0)


if __name__ == "__main__":
    common.guarded("reset_x", "0", main)
