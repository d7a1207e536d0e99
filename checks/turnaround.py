#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

RUNS = ["workload", "recompute"]
PATHS = ["plain", "recompute"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", required=True, help="hook that runs the simulator")
    parser.add_argument("--limit", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # FILES
    design = json.load(open("design.json"))
    files = os.path.join(args.build, "files.f")
    with open(files, "w") as out:
        sources = design["files"] + [f"tb/macros/{name}.sv" for name in design["macros"]]
        sources += ["tb/models/ICGx1_ASAP7_75t_L.sv", "checks/turnaround_monitor.sv"] + design["bench"]["files"]
        out.write("\n".join(sources) + "\n")
    period = design["clocks"][0]["period_ns"]

    # RUNS
    steps = {path: 0 for path in PATHS}
    longest = {path: 0 for path in PATHS}
    histogram = {path: {} for path in PATHS}
    faults = []
    for run in RUNS:
        log = os.path.join(args.build, f"{run}.log")
        command = [args.simulator, files, design["bench"]["top"], f"+test={run}", f"+period_ns={period}"]
        try:
            with open(log, "w") as out:
                status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            faults.append(f"run {run} timed out")
            continue
        text = open(log).read()
        if status != 0 or not re.search(r"^BENCH PASS$", text, re.M):
            faults.append(f"run {run} did not pass (exit {status}), see {log}")
        lines = re.findall(r"^TURNAROUND (\w+) steps (\d+) max (\d+) histogram(.*)$", text, re.M)
        unmatched = re.search(r"^TURNAROUND unmatched (\d+)$", text, re.M)
        if len(lines) != 2 or not unmatched:
            faults.append(f"run {run} printed no turnaround report")
            continue
        if int(unmatched.group(1)):
            faults.append(f"run {run}: {unmatched.group(1)} steps committed without a measured turnaround")
        for path, count, worst, bins in lines:
            steps[path] += int(count)
            longest[path] = max(longest[path], int(worst))
            for bin, hits in re.findall(r"(\d+):(\d+)", bins):
                histogram[path][int(bin)] = histogram[path].get(int(bin), 0) + int(hits)
            print(f"{run:10s} {path:10s} {int(count):5d} steps, max {worst}, cycles:steps{bins}")

    # VERDICT
    for path in PATHS:
        bins = " ".join(f"{bin}:{hits}" for bin, hits in sorted(histogram[path].items()))
        print(f"{path:10s} {steps[path]:5d} steps, max {longest[path]} cycles, histogram {bins}")
        if steps[path] == 0:
            faults.append(f"no step took the {path} path, so it is not measured")
        elif longest[path] > args.limit:
            faults.append(f"the {path} path took {longest[path]} cycles")
    for fault in faults:
        print(fault)
    worst = max(longest.values())
    verdict = "FAIL" if faults else "PASS"
    print(f"CHECK turnaround {verdict} {worst} {args.limit}")
    return 1 if faults else 0


if __name__ == "__main__":
    # An input that cannot be read fails the check like a miss
    try:
        status = main()
    except (Exception, SystemExit) as error:
        print(error)
        print("CHECK turnaround FAIL unread 8")
        status = 1
    sys.exit(status)
