#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys


def simulate(name, sources, args):
    files = os.path.join(args.build, f"{name}.f")
    with open(files, "w") as out:
        out.write("\n".join(sources + ["checks/reset_x_tb.sv"]) + "\n")
    log = os.path.join(args.build, f"{name}.log")
    command = [args.simulator, files, "reset_x_tb", f"+reset_cycles={args.reset_cycles}", f"+idle_cycles={args.idle_cycles}"]
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"{name}: timed out after {args.timeout} s")
        return None
    match = re.search(r"^RESET X reset (\d+) idle (\d+) unknown (\d+) first (-?\d+)$", open(log).read(), re.M)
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

    design = json.load(open("design.json"))
    macros = [f"tb/macros/{name}.sv" for name in design["macros"]]
    results = {"rtl": simulate("rtl", design["files"] + macros + ["tb/models/ICGx1_ASAP7_75t_L.sv"], args)}
    if args.netlist:
        results["netlist"] = simulate("netlist", [args.cells] + macros + [args.netlist], args)

    # VERDICT
    unread = [name for name, unknown in results.items() if unknown is None]
    worst = max((unknown for unknown in results.values() if unknown is not None), default=0)
    verdict = "FAIL" if unread or worst else "PASS"
    figure = "unread" if unread else worst
    print(f"CHECK reset_x {verdict} {figure} 0")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    # An input that cannot be read fails the check like a miss
    try:
        status = main()
    except (Exception, SystemExit) as error:
        print(error)
        print("CHECK reset_x FAIL unread 0")
        status = 1
    sys.exit(status)
