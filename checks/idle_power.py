#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
import common  # noqa: E402

RESET_CYCLES = 64
IDLE_SETTLE_CYCLES = 100   # after the release, before the idle window opens
IDLE_CYCLES = 2000
WORKLOAD_FROM_PS = 100000  # the bench's own reset is over by then


def power(name, saif, scope, args):
    """Standard-cell power in W by group, from the layout tool's report on one activity file."""
    log = os.path.join(args.build, f"{name}_power.log")
    status, text = common.layout_tool(args.pnr, "checks/power.tcl", log, 900, CHECK_ODB=args.odb, CHECK_SDC=args.sdc,
                                      CHECK_SPEF=args.spef, CHECK_SAIF=saif, CHECK_SCOPE=scope)
    report = common.power_report(text)
    if status != 0 or report is None:
        print(f"{name}: no power report ({common.outcome(status)}), see {log}")
        return None
    groups, annotated, unannotated = report
    if annotated == 0 or unannotated > 0:
        print(f"{name}: {annotated} pins annotated, {unannotated} left without activity")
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
    parser.add_argument("--period", type=float, required=True, help="clock period in ps, the level's")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--reuse", action="store_true", help="take the activity files of an earlier run")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    faults = []

    # ACTIVITY
    workload_saif = os.path.join(args.build, "workload.saif")
    idle_saif = os.path.join(args.build, "idle.saif")
    files = common.write_file_list(os.path.join(args.build, "netlist.f"),
                                   [args.cells, *args.macros, args.netlist, "tb/qrd_tb.sv", "checks/reset_x_tb.sv"])
    if not args.reuse:
        status, text = common.simulate(args.simulator, files, "qrd_tb", os.path.join(args.build, "workload.log"), 3600,
                                       ["--activity", workload_saif, "--activity-scope", "qrd_tb.dut",
                                        "--activity-from", str(WORKLOAD_FROM_PS), "+test=workload",
                                        f"+period_ns={args.period / 1000}"])
        if status != 0 or not common.bench_passed(text):
            faults.append(f"the throughput run on the netlist did not pass ({common.outcome(status)})")
        print(f"throughput run on the netlist: {common.bench_figure(text, 'problem_cycles') or 'no'} cycles a problem")
        idle_from = (RESET_CYCLES + IDLE_SETTLE_CYCLES) * args.period
        status, text = common.simulate(args.simulator, files, "reset_x_tb", os.path.join(args.build, "idle.log"), 900,
                                       ["--activity", idle_saif, "--activity-scope", "reset_x_tb.dut",
                                        "--activity-from", str(round(idle_from)), f"+idle_cycles={IDLE_SETTLE_CYCLES + IDLE_CYCLES}",
                                        f"+period_ns={args.period / 1000}"])
        if status != 0:
            faults.append(f"the idle run on the netlist failed ({common.outcome(status)})")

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
    return common.verdict("idle_power", faults, "unread" if ratio is None else f"{ratio:.4f}", args.limit)


if __name__ == "__main__":
    common.guarded("idle_power", "0.15", main)
