#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

PERIOD_PS = 909
RESET_CYCLES = 64
IDLE_SETTLE_CYCLES = 100   # after the release, before the idle window opens
IDLE_CYCLES = 2000
WORKLOAD_FROM_PS = 100000  # the bench's own reset is over by then
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)


def run(command, log, timeout, environment=None):
    try:
        with open(log, "w") as out:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=environment).returncode
    except subprocess.TimeoutExpired:
        return "timeout"


def power(name, saif, scope, args):
    """Standard-cell power in W by group, from the layout tool's report on one activity file."""
    log = os.path.join(args.build, f"{name}_power.log")
    environment = dict(os.environ, CHECK_ODB=args.odb, CHECK_SDC=args.sdc, CHECK_SPEF=args.spef,
                       CHECK_SAIF=saif, CHECK_SCOPE=scope)
    status = run(shlex.split(args.pnr) + ["checks/power.tcl"], log, 900, environment)
    text = open(log).read()
    groups = {match[0]: float(match[4]) for match in GROUP.findall(text)}
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if status != 0 or len(groups) != 6 or not annotated or not unannotated:
        print(f"{name}: no power report (exit {status}), see {log}")
        return None
    if int(annotated.group(1)) == 0 or int(unannotated.group(1)) > 0:
        print(f"{name}: {annotated.group(1)} pins annotated, {unannotated.group(1)} left without activity")
        return None
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    print(f"{name}: standard cells {cells * 1e3:.3f} mW (sequential {groups['Sequential'] * 1e3:.3f}, combinational "
          f"{groups['Combinational'] * 1e3:.3f}, clock {groups['Clock'] * 1e3:.3f}), macros {groups['Macro'] * 1e3:.3f} mW")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell models written by cell_models.py")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--simulator", required=True, help="hook that runs the simulator")
    parser.add_argument("--pnr", required=True, help="command line of the layout tool")
    parser.add_argument("--build", required=True)
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--reuse", action="store_true", help="take the activity files of an earlier run")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    faults = []

    # ACTIVITY
    workload_saif = os.path.join(args.build, "workload.saif")
    idle_saif = os.path.join(args.build, "idle.saif")
    files = os.path.join(args.build, "netlist.f")
    with open(files, "w") as out:
        out.write("\n".join([args.cells, *args.macros, args.netlist, "tb/qrd_tb.sv", "checks/reset_x_tb.sv"]) + "\n")
    if not args.reuse:
        status = run([args.simulator, files, "qrd_tb", "--activity", workload_saif, "--activity-scope", "qrd_tb.dut",
                      "--activity-from", str(WORKLOAD_FROM_PS), "+test=workload", f"+period_ns={PERIOD_PS / 1000}"],
                     os.path.join(args.build, "workload.log"), 3600)
        text = open(os.path.join(args.build, "workload.log")).read()
        if status != 0 or not re.search(r"^BENCH PASS$", text, re.M):
            faults.append(f"the throughput run on the netlist did not pass (exit {status})")
        cycles = re.search(r"^FIGURE problem_cycles (\d+)$", text, re.M)
        print(f"throughput run on the netlist: {cycles.group(1) if cycles else 'no'} cycles a problem")
        idle_from = (RESET_CYCLES + IDLE_SETTLE_CYCLES) * PERIOD_PS
        status = run([args.simulator, files, "reset_x_tb", "--activity", idle_saif, "--activity-scope", "reset_x_tb.dut",
                      "--activity-from", str(idle_from), f"+idle_cycles={IDLE_SETTLE_CYCLES + IDLE_CYCLES}"],
                     os.path.join(args.build, "idle.log"), 900)
        if status != 0:
            faults.append(f"the idle run on the netlist failed (exit {status})")

    # POWER
    full = power("full load", workload_saif, "qrd_tb/dut", args)
    idle = power("idle", idle_saif, "reset_x_tb/dut", args)
    if full is None or idle is None or full <= 0:
        faults.append("power could not be computed for both windows")
        ratio = None
    else:
        ratio = idle / full
        if ratio > args.limit:
            faults.append(f"idle power is {ratio:.1%} of full load")
    print("the memories have typical-only models and are left out of both figures")
    for fault in faults:
        print(fault)
    verdict = "FAIL" if faults else "PASS"
    print(f"CHECK idle_power {verdict} {'unread' if ratio is None else f'{ratio:.4f}'} {args.limit}")
    return 1 if faults else 0


if __name__ == "__main__":
    # An input that cannot be read fails the check like a miss
    try:
        status = main()
    except (Exception, SystemExit) as error:
        print(error)
        print("CHECK idle_power FAIL unread 0.15")
        status = 1
    sys.exit(status)
