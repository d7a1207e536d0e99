#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012
TAP_AREA = 0.054 * ROW_HEIGHT
PAIRS = 4
PANELS = 16
SPINE_SIDE = 1.0
PANEL = re.compile(r"g_lane\\?\[(\d+)\\?\]\.u_lane\.g_bank\\?\[(\d+)\\?\]\.u_panel\.u_macro\b")


def snap(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 4)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def cell_areas(report, macros):
    """Standard-cell area and count from the synthesis cell report; macros are counted apart."""
    cells = 0
    area = 0.0
    macro_count = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if not match:
            continue
        count, total, name = int(match[1]), float(match[2]), match[3]
        if name == "cells":
            continue
        if name in macros:
            macro_count[name] = macro_count.get(name, 0) + count
        else:
            cells += count
            area += total
    return cells, area, macro_count


def netlist_panels(netlist):
    """(lane, bank) of every panel memory that synthesis instantiated."""
    found = set()
    for line in Path(netlist).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "fakeram_256x64":
            match = PANEL.search(words[1])
            if not match:
                sys.exit(f"panel memory {words[1]} does not follow the lane and bank naming")
            found.add((int(match[1]), int(match[2])))
    return found


def panel_slots(lanes, found):
    """Pair, column (0 west, 1 east) and level (0 at the core's top edge) of each panel memory."""
    if lanes not in (4, 8):
        sys.exit(f"LANES = {lanes}: the floorplan has slots for 4 or 8 lanes")
    banks = PANELS // lanes
    expected = {(lane, bank) for lane in range(lanes) for bank in range(banks)}
    if found != expected:
        lanes_seen = sorted({lane for lane, _ in found})
        sys.exit(f"the netlist has {len(found)} panel memories in lanes {lanes_seen}, "
                 f"but LANES = {lanes} needs {banks} in each of lanes 0 to {lanes - 1}")
    lanes_per_pair = lanes // PAIRS
    columns_per_lane = 2 // lanes_per_pair
    slots = []
    for lane, bank in sorted(found):
        column = (lane % lanes_per_pair) * columns_per_lane + bank % columns_per_lane
        slots.append({
            "lane": lane,
            "bank": bank,
            "pair": lane // lanes_per_pair,
            "column": column,
            "level": bank // columns_per_lane,
            "orient": "MY" if column == 0 else "R0",
        })
    return slots


def expand_pins(order_file):
    pins = []
    for line in Path(order_file).read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.match(r"(\w+)\[(\d+):(\d+)\]$", line)
        if match:
            first, last = int(match[2]), int(match[3])
            step = 1 if last >= first else -1
            pins += [f"{match[1]}[{bit}]" for bit in range(first, last + step, step)]
        else:
            pins.append(line)
    return pins


def plan(args):
    slots = panel_slots(args.lanes, netlist_panels(args.netlist))
    sizes = macro_sizes(args.macro_lef)
    cells, cell_area, macro_count = cell_areas(args.cells, sizes)
    macro_area = sum(sizes[name][0] * sizes[name][1] * count for name, count in macro_count.items())

    # taps depend on the rows, so settle the outline twice
    tap_area = 0.0
    for _ in range(3):
        core_area = (cell_area + tap_area + macro_area) / args.utilization
        core_width = math.sqrt(args.aspect * core_area)
        core_height = core_width / args.aspect
        rows = core_height / ROW_HEIGHT
        tap_area = rows * (math.ceil(core_width / args.tap_distance) + 2) * TAP_AREA

    # The pin field must fit under the spine. A small netlist leaves a spine narrower than that,
    # and the core then grows at the same aspect, below the starting utilization.
    pins = expand_pins(args.pin_order)
    least_spine = (len(pins) - 1) * args.pin_pitch + 2 * SPINE_SIDE
    least_width = PAIRS * args.pair_width + least_spine
    if core_width < least_width:
        print(f"core widened from {core_width:.1f} to {least_width:.1f} um to fit the pin field under the spine")
        core_width = least_width
        core_height = core_width / args.aspect

    core_width = snap(core_width, SITE_WIDTH)
    core_height = snap(core_height, ROW_HEIGHT)
    margin = args.core_margin
    die_width = round(core_width + 2 * margin, 4)
    die_height = round(core_height + 2 * margin, 4)

    # west pairs count from the core's west edge and east pairs from its east edge, so that
    # site snapping never pushes a macro past the core
    core_x1 = margin + core_width
    pair_x = [snap_up(margin + index * args.pair_width, SITE_WIDTH) for index in range(PAIRS // 2)]
    pair_x += [snap(core_x1 - (PAIRS - index) * args.pair_width, SITE_WIDTH) for index in range(PAIRS // 2, PAIRS)]
    spine_x = snap_up(margin + PAIRS // 2 * args.pair_width, SITE_WIDTH)
    spine_width = round(pair_x[PAIRS // 2] - spine_x, 4)

    middle = pins.index("clk_core")
    centre = spine_x + spine_width / 2
    centre_track = M5_OFFSET + round((centre - M5_OFFSET) / M5_PITCH) * M5_PITCH
    pin_x = {name: round(centre_track + (index - middle) * args.pin_pitch, 4) for index, name in enumerate(pins)}

    return {
        "cells": cells,
        "cell_area_um2": round(cell_area, 1),
        "tap_area_um2": round(tap_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "macro_count": macro_count,
        "utilization": args.utilization,
        "core_utilization": round((cell_area + tap_area + macro_area) / (core_width * core_height), 4),
        "die": [0.0, 0.0, die_width, die_height],
        "core": [margin, margin, round(margin + core_width, 4), round(margin + core_height, 4)],
        "spine": [spine_x, round(spine_x + spine_width, 4)],
        "pair_x": pair_x,
        "pair_width": args.pair_width,
        "lanes": args.lanes,
        "panels": slots,
        "macro_halo": args.macro_halo,
        "pin_layer": args.pin_layer,
        "pins": [[name, pin_x[name]] for name in pins],
    }


def write_tcl(result, path):
    lines = [
        f"set die_area {{{' '.join(map(str, result['die']))}}}",
        f"set core_area {{{' '.join(map(str, result['core']))}}}",
        f"set spine {{{' '.join(map(str, result['spine']))}}}",
        f"set pair_x {{{' '.join(map(str, result['pair_x']))}}}",
        f"set pair_width {result['pair_width']}",
        f"set lanes {result['lanes']}",
        "set panels {",
        *[f"  {{{slot['lane']} {slot['bank']}}} {{{slot['pair']} {slot['column']} {slot['level']} {slot['orient']}}}" for slot in result["panels"]],
        "}",
        f"set macro_halo {result['macro_halo']}",
        f"set pin_layer {result['pin_layer']}",
        "set pins {",
        *[f"  {{{name}}} {x}" for name, x in result["pins"]],
        "}",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="cell report of synthesis")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lanes", type=int, required=True, help="LANES of the flow settings")
    parser.add_argument("--max-cells", type=int, required=True, help="most synthesized cells that sign-off can take")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--pair-width", type=float, required=True)
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--tap-distance", type=float, required=True)
    parser.add_argument("--pin-layer", required=True)
    parser.add_argument("--pin-pitch", type=float, required=True)
    parser.add_argument("--out", required=True, help="folder for plan.json and plan.tcl")
    args = parser.parse_args()

    result = plan(args)
    total = result["cells"] + sum(result["macro_count"].values())
    if result["cells"] == 0:
        sys.exit(f"no cells found in {args.cells}")
    if total > args.max_cells:
        sys.exit(f"synthesis gave {total} cells, over the bound of {args.max_cells}: stopping before placement")
    print(f"synthesized cells {total}, bound {args.max_cells}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(result, indent=1) + "\n")
    write_tcl(result, out / "plan.tcl")
    die, core, spine = result["die"], result["core"], result["spine"]
    print(f"cells {result['cells']}  cell area {result['cell_area_um2']} um2  macros {result['macro_area_um2']} um2  taps {result['tap_area_um2']} um2")
    print(f"die {die[2]} x {die[3]} um  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um  spine {spine[1] - spine[0]:.3f} um")


if __name__ == "__main__":
    main()
