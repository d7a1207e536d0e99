#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import common  # noqa: E402

RUNS = ["workload", "recompute", "turnaround_rhs"]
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
    design = common.design()
    sources = common.rtl_sources() + ["checks/turnaround_monitor.sv"] + design["bench"]["files"]
    files = common.write_file_list(os.path.join(args.build, "files.f"), sources)
    period = design["clocks"][0]["period_ns"]

    # RUNS
    steps = {path: 0 for path in PATHS}
    longest = {path: 0 for path in PATHS}
    histogram = {path: {} for path in PATHS}
    faults = []
    for run in RUNS:
        log = os.path.join(args.build, f"{run}.log")
        status, text = common.simulate(args.simulator, files, design["bench"]["top"], log, args.timeout,
                                       [f"+test={run}", f"+period_ns={period}"])
        if status is None:
            faults.append(f"run {run} timed out")
            continue
        if status != 0 or not common.bench_passed(text):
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
    return common.verdict("turnaround", faults, max(longest.values()), args.limit)


if __name__ == "__main__":
    common.guarded("turnaround", "8", main)
