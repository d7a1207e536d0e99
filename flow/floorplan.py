#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from collections import defaultdict, deque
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
STACK_GAP = 0.48  # between stacked panel memories, as in macros.tcl
OUTLINE_OVERFILL = 0.005  # the frozen core may be filled this far past the starting utilization
TAP_ROW_LEAST = 14.0  # rows beside a macro narrower than this get no taps
ZONE_LIMIT = 0.65  # most cell area in a zone's rows at the floorplan, before repair and the tree
PANEL = re.compile(r"g_lane\\?\[(\d+)\\?\]\.u_lane\.g_bank\\?\[(\d+)\\?\]\.u_panel\.u_macro\b")
MEMORY_CLOCK_PIN = "clk"
PLANS = ("spine", "bands")

# UNITS BY NAME
# Synthesis keeps the hierarchy in register and memory names only. Clock gates stand at the
# clock root whatever their name, so they count as shared logic.
LANE = re.compile(r"g_lane\\?\[(\d+)\\?\]\.u_lane\.")
UNITS = [
    ("stream", re.compile(r"u_stream\.")),
    ("sequencer", re.compile(r"u_sequencer\.|u_reset_sync\.")),
    ("reflector", re.compile(r"u_reflector\.")),
    ("normpivot", re.compile(r"u_normpivot\.")),
]
REGISTER = re.compile(r"^(DFF|SDF)")
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
CLOCK_GATE = re.compile(r"^ICG")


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


def cell_library(lef_paths):
    """Size and pin directions of every cell and macro in the LEFs."""
    library = {}
    for path in lef_paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin = words[1], None
                library[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                library[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                library[name]["pins"][pin] = words[1]
                # the netlist connects a memory's bus by its base name (rd_out, not rd_out[0])
                library[name]["pins"].setdefault(re.sub(r"\[\d+\]$", "", pin), words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, name):
                if words[1] == name:
                    name = None
                pin = None
    return library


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


# NETLIST UNITS

def read_netlist(netlist):
    """Master, name and pin connections of every instance of the flat netlist."""
    text = Path(netlist).read_text()
    instances = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\..*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            pins[pin] = [net.strip() for net in nets.strip("{} ").split(",") if net.strip()]
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def unit_of(name, master, macros):
    if CLOCK_GATE.match(master):
        return None
    if not (REGISTER.match(master) or master in macros):
        return None
    lane = LANE.match(name)
    if lane:
        return f"lane{lane[1]}"
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return "top"


def database_name(name):
    """The name under which the layout database holds a netlist instance."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def measure_units(netlist, library, macros):
    """Placed cell area of each unit and the cells that belong to each lane alone.

    A gate belongs to a unit when every register and memory in its fan-in and fan-out cones
    does, and to a lane also when it stands on the lane's memory nets or its read mux. The other
    gates are shared logic.
    """
    instances = read_netlist(netlist)
    units = sorted({unit_of(name, master, macros) for master, name, _ in instances} - {None})
    bit = {unit: 1 << index for index, unit in enumerate(units)}

    driver = {}
    readers = defaultdict(list)
    gate_inputs = {}
    anchor = {}
    for index, (master, name, pins) in enumerate(instances):
        if master not in library:
            sys.exit(f"no LEF for {master} ({name})")
        directions = library[master]["pins"]
        unit = unit_of(name, master, macros)
        if unit:
            anchor[index] = bit[unit]
        inputs = []
        for pin, nets in pins.items():
            for net in nets:
                if directions.get(pin) == "OUTPUT":
                    driver[net] = index
                elif directions.get(pin) == "INPUT":
                    readers[net].append(index)
                    inputs.append(net)
        if index not in anchor and not CLOCK_GATE.match(master):
            gate_inputs[index] = inputs

    # fan-in cones in topological order, fan-out cones in reverse
    outputs = defaultdict(list)
    for net, index in driver.items():
        outputs[index].append(net)
    fan_in = {}
    fan_out = {}
    waiting = {}
    ready = deque()
    for index, inputs in gate_inputs.items():
        waiting[index] = sum(1 for net in inputs if driver.get(net) in gate_inputs)
        if waiting[index] == 0:
            ready.append(index)
    order = []
    while ready:
        index = ready.popleft()
        order.append(index)
        mask = 0
        for net in gate_inputs[index]:
            source = driver.get(net)
            mask |= anchor.get(source, 0) if source not in gate_inputs else fan_in[source]
        fan_in[index] = mask
        for net in outputs[index]:
            for reader in readers[net]:
                if reader in waiting:
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
    if len(order) != len(gate_inputs):
        sys.exit(f"{len(gate_inputs) - len(order)} gates lie on combinational loops")
    for index in reversed(order):
        mask = 0
        for net in outputs[index]:
            for reader in readers[net]:
                mask |= fan_out[reader] if reader in gate_inputs else anchor.get(reader, 0)
        fan_out[index] = mask

    # READ MUX
    # A lane's bank mux feeds its own data word and, with no register between, the top-level
    # gather register, so the cone rule alone calls it shared and the fence would keep it out of
    # the channel beside its memories. A gate whose fan-in is one lane alone and whose fan-out is
    # that lane or the top level therefore goes with the lane, as does every cell on a panel
    # memory's signal nets. The memory clock is left out, because it reaches the whole lane.
    top = bit.get("top", 0)
    lane_bits = {bit[unit]: unit for unit in units if unit.startswith("lane")}
    memory_side = {}
    for index, (master, name, pins) in enumerate(instances):
        panel = PANEL.match(name)
        if master not in macros or not panel:
            continue
        for pin, nets in pins.items():
            if pin == MEMORY_CLOCK_PIN:
                continue
            for net in nets:
                for other in readers[net] + ([driver[net]] if net in driver else []):
                    if other in gate_inputs:
                        memory_side[other] = bit[f"lane{panel[1]}"]

    # registers are counted at the size of the scan flop that replaces them after the floorplan
    area = defaultdict(float)
    members = defaultdict(list)
    for index, (master, name, _) in enumerate(instances):
        if master in macros:
            continue
        scan_twin = SCAN_TWIN.sub(r"SDFHx\1_ASAP7_75t_\2", master)
        width, height = library.get(scan_twin, library[master])["size"]
        if index in anchor:
            mask = anchor[index]
        elif index in memory_side:
            mask = memory_side[index]
        elif index in gate_inputs and fan_in[index] in lane_bits and fan_out[index] and not fan_out[index] & ~(fan_in[index] | top):
            mask = fan_in[index]
        elif index in gate_inputs:
            mask = fan_in[index] | fan_out[index]
        else:
            mask = 0
        owner = units[mask.bit_length() - 1] if mask and mask & (mask - 1) == 0 else "shared"
        area[owner] += width * height
        if owner.startswith("lane"):
            members[int(owner[4:])].append(database_name(name))
        elif owner == "stream":
            members["stream"].append(database_name(name))
    return {unit: round(value, 1) for unit, value in sorted(area.items())}, members


# SPINE MACROS

def spine_macros(style, core, spine, sizes, memory_bottom):
    """Lower-left corner and orientation of the v store and the norm store (before snapping)."""
    vstore = sizes["fakeram7_128x64"]
    normstore = sizes["fakeregfile_128x64"]
    if style == "spine":
        return {
            "vstore": [round(spine[1] - vstore[0] - SITE_WIDTH, 4), round((core[1] + core[3] - vstore[1]) / 2, 4), "R0"],
            "normstore": [spine[0], round(core[3] - normstore[1], 4), "MY"],
        }

    # The v store stands at the top of the spine with the reflector below it, and the norm store
    # at the spine's west edge level with the lowest panel memories, just above the lanes' logic.
    placed = {
        "vstore": [round(spine[1] - vstore[0] - SITE_WIDTH, 4), round(core[3] - vstore[1], 4), "R0"],
        "normstore": [spine[0], round(memory_bottom, 4), "MY"],
    }
    # side by side in the spine they would leave rows too narrow for taps between them
    if placed["normstore"][1] + normstore[1] > placed["vstore"][1]:
        sys.exit("the norm store and the v store overlap in height in the spine")
    return placed


# BANDS

def lane_zones(lanes, pair_x, pair_width, panel_width, halo, memory_bottom, core):
    """Boxes of each lane's zone: the rows below its memories and its share of the channel."""
    lanes_per_pair = lanes // PAIRS
    share = pair_width / lanes_per_pair
    zones = {}
    for lane in range(lanes):
        x0 = pair_x[lane // lanes_per_pair]
        channel = [x0 + panel_width + halo, x0 + pair_width - panel_width - SITE_WIDTH - halo]
        part = lane % lanes_per_pair
        left = x0 + part * share
        right = left + share
        below = [left, None, right, memory_bottom - halo]
        beside = [max(channel[0], left), memory_bottom - halo, min(channel[1], right), core[3]]
        zones[lane] = [below, [round(value, 4) for value in beside]]
    return zones


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def bands(result, areas, sizes, halo):
    """Lane floor, south band and spine of the bands plan, from the measured unit areas.

    The floor is set so that the lanes' zones and the shared rows (south band and spine) are
    used alike. It is the one free size of the plan: every other edge is a macro's.
    """
    core = result["core"]
    spine = result["spine"]
    lanes = result["lanes"]
    memory_bottom = result["memory_bottom"]
    panel_width = sizes["fakeram_256x64"][0]
    zones = lane_zones(lanes, result["pair_x"], result["pair_width"], panel_width, halo, memory_bottom, core)

    lane_area = max(areas.get(f"lane{lane}", 0.0) for lane in range(lanes))
    shared_area = sum(value for unit, value in areas.items() if not unit.startswith("lane"))

    # rows of the spine lost to its macros and to the halos of the pair columns beside it
    keep_out = 2 * halo * (core[3] - memory_bottom + halo)
    for name, (x, y, _) in result["spine_macros"].items():
        width, height = sizes["fakeram7_128x64" if name == "vstore" else "fakeregfile_128x64"]
        box = [max(x - halo, spine[0]), y - halo, min(x + width + halo, spine[1]), min(y + height + halo, core[3])]
        # beside the panel columns, a row piece too narrow for a tap is removed with the macro
        if y + height > memory_bottom:
            if box[0] - spine[0] - halo < TAP_ROW_LEAST:
                box[0] = spine[0] + halo
            if spine[1] - halo - box[2] < TAP_ROW_LEAST:
                box[2] = spine[1] - halo
        keep_out += box_area(box)

    def zone_rows(floor):
        return sum(box_area([box[0], floor if box[1] is None else box[1], box[2], box[3]]) for box in zones[0])

    def shared_rows(floor):
        band = (core[2] - core[0]) * (floor - core[1])
        return band + (spine[1] - spine[0]) * (core[3] - floor) - keep_out

    low, high = core[1] + ROW_HEIGHT, memory_bottom - halo - ROW_HEIGHT
    for _ in range(60):
        floor = (low + high) / 2
        if lane_area / zone_rows(floor) > shared_area / shared_rows(floor):
            high = floor
        else:
            low = floor
    floor = round(core[1] + round((floor - core[1]) / ROW_HEIGHT) * ROW_HEIGHT, 4)

    for boxes in zones.values():
        boxes[0][1] = floor
        boxes[0] = [round(value, 4) for value in boxes[0]]
    band = [core[0], core[1], core[2], floor]
    utilization = {f"lane{lane}": round(areas.get(f"lane{lane}", 0.0) / zone_rows(floor), 3) for lane in range(lanes)}
    utilization["shared"] = round(shared_area / shared_rows(floor), 3)
    utilization["stream_band"] = round(areas.get("stream", 0.0) / box_area(band), 3)

    # The stream unit's zone is the band's full height over the pin field, as wide as the unit
    # needs at the shared rows' utilization, so that it is used like every other zone.
    pins = [x for _, x in result["pins"]]
    middle = (min(pins) + max(pins)) / 2
    half = areas.get("stream", 0.0) / utilization["shared"] / (floor - core[1]) / 2
    stream_zone = [round(max(core[0], middle - half), 4), core[1], round(min(core[2], middle + half), 4), floor]
    utilization["stream_zone"] = round(areas.get("stream", 0.0) / box_area(stream_zone), 3)
    rest = shared_area - areas.get("stream", 0.0)
    utilization["spine_and_wings"] = round(rest / (shared_rows(floor) - box_area(stream_zone)), 3)

    # A zone that the rule cannot fill alike (the stream unit's zone clipped by the core's edges
    # at eight lanes on 50 um pairs) stops the flow here rather than in placement.
    full = {zone: value for zone, value in utilization.items() if zone != "stream_band" and value > ZONE_LIMIT}
    if full:
        sys.exit("zones over " + f"{ZONE_LIMIT:.0%} at a lane floor of {floor} um: "
                 + ", ".join(f"{zone} {value:.1%}" for zone, value in full.items()))
    return {
        "lane_floor": floor,
        "south_band": band,
        "spine_zone": [spine[0], floor, spine[1], core[3]],
        "lane_zones": {str(lane): boxes for lane, boxes in zones.items()},
        "stream_zone": stream_zone,
        "zone_rows_um2": {"lane": round(zone_rows(floor), 1), "shared": round(shared_rows(floor), 1)},
        "zone_utilization": utilization,
    }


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

    # The outline was frozen at RTL freeze. A netlist that needs less area leaves the core's
    # utilization below the start, and one that fills it past the start stops the flow.
    if args.outline:
        frozen_width = snap(args.outline[0] - 2 * margin, SITE_WIDTH)
        frozen_height = snap(args.outline[1] - 2 * margin, ROW_HEIGHT)
        if abs(frozen_width + 2 * margin - args.outline[0]) > 1e-6 or abs(frozen_height + 2 * margin - args.outline[1]) > 1e-6:
            sys.exit(f"the outline {args.outline[0]} x {args.outline[1]} um is off the site and row grid")
        filled = (cell_area + tap_area + macro_area) / (frozen_width * frozen_height)
        if filled > args.utilization + OUTLINE_OVERFILL:
            sys.exit(f"the netlist fills the frozen core ({frozen_width:.3f} x {frozen_height:.3f} um) to {filled:.4f}, "
                     f"over the starting utilization of {args.utilization}")
        core_width, core_height = frozen_width, frozen_height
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

    core = [margin, margin, round(margin + core_width, 4), round(margin + core_height, 4)]
    spine = [spine_x, round(spine_x + spine_width, 4)]
    panel_height = sizes["fakeram_256x64"][1]
    levels = 1 + max(slot["level"] for slot in slots)
    memory_bottom = core[3] - levels * panel_height - (levels - 1) * STACK_GAP
    result = {
        "floorplan": args.floorplan,
        "cells": cells,
        "cell_area_um2": round(cell_area, 1),
        "tap_area_um2": round(tap_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "macro_count": macro_count,
        "utilization": args.utilization,
        "core_utilization": round((cell_area + tap_area + macro_area) / (core_width * core_height), 4),
        "die": [0.0, 0.0, die_width, die_height],
        "core": core,
        "spine": spine,
        "pair_x": pair_x,
        "pair_width": args.pair_width,
        "lanes": args.lanes,
        "panels": slots,
        "memory_bottom": round(memory_bottom, 4),
        "spine_macros": spine_macros(args.floorplan, core, spine, sizes, memory_bottom),
        "macro_halo": args.macro_halo,
        "tap_row_least": TAP_ROW_LEAST,
        "pin_layer": args.pin_layer,
        "pins": [[name, pin_x[name]] for name in pins],
    }
    members = {}
    if args.floorplan == "bands":
        library = cell_library(args.cell_lef + args.macro_lef)
        areas, members = measure_units(args.netlist, library, set(sizes))
        result["unit_area_um2"] = areas
        result.update(bands(result, areas, sizes, args.macro_halo))
    return result, members


def tcl_list(values):
    return "{" + " ".join(map(str, values)) + "}"


def write_tcl(result, members, path):
    lines = [
        f"set floorplan {result['floorplan']}",
        f"set die_area {tcl_list(result['die'])}",
        f"set core_area {tcl_list(result['core'])}",
        f"set spine {tcl_list(result['spine'])}",
        f"set pair_x {tcl_list(result['pair_x'])}",
        f"set pair_width {result['pair_width']}",
        f"set lanes {result['lanes']}",
        "set panels {",
        *[f"  {{{slot['lane']} {slot['bank']}}} {{{slot['pair']} {slot['column']} {slot['level']} {slot['orient']}}}" for slot in result["panels"]],
        "}",
        "set spine_macros {",
        *[f"  {name} {tcl_list(place)}" for name, place in result["spine_macros"].items()],
        "}",
        f"set macro_halo {result['macro_halo']}",
        f"set tap_row_least {result['tap_row_least']}",
        f"set pin_layer {result['pin_layer']}",
        "set pins {",
        *[f"  {{{name}}} {x}" for name, x in result["pins"]],
        "}",
    ]
    if result["floorplan"] == "bands":
        lines += [
            "set lane_zones {",
            *[f"  {lane} {{{' '.join(tcl_list(box) for box in boxes)}}}" for lane, boxes in result["lane_zones"].items()],
            "}",
            "set lane_members {",
        ]
        for lane in sorted(lane for lane in members if lane != "stream"):
            lines.append(f"  {lane} {{")
            lines += [f"    {{{name}}}" for name in members[lane]]
            lines.append("  }")
        lines.append("}")
        lines.append(f"set stream_zone {tcl_list(result['stream_zone'])}")
        lines.append("set stream_members {")
        lines += [f"  {{{name}}}" for name in members.get("stream", [])]
        lines.append("}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", choices=PLANS, required=True, help="FLOORPLAN of the flow settings")
    parser.add_argument("--cells", required=True, help="cell report of synthesis")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lanes", type=int, required=True, help="LANES of the flow settings")
    parser.add_argument("--max-cells", type=int, required=True, help="most synthesized cells that sign-off can take")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--core-margin", type=float, required=True)
    parser.add_argument("--pair-width", type=float, required=True)
    parser.add_argument("--macro-halo", type=float, required=True)
    parser.add_argument("--tap-distance", type=float, required=True)
    parser.add_argument("--pin-layer", required=True)
    parser.add_argument("--pin-pitch", type=float, required=True)
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the die frozen at RTL freeze, in um; without it the die follows the utilization")
    parser.add_argument("--out", required=True, help="folder for plan.json and plan.tcl")
    args = parser.parse_args()

    result, members = plan(args)
    total = result["cells"] + sum(result["macro_count"].values())
    if result["cells"] == 0:
        sys.exit(f"no cells found in {args.cells}")
    if total > args.max_cells:
        sys.exit(f"synthesis gave {total} cells, over the bound of {args.max_cells}: stopping before placement")
    print(f"synthesized cells {total}, bound {args.max_cells}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(result, indent=1) + "\n")
    write_tcl(result, members, out / "plan.tcl")
    die, core, spine = result["die"], result["core"], result["spine"]
    print(f"floorplan {result['floorplan']}")
    print(f"cells {result['cells']}  cell area {result['cell_area_um2']} um2  macros {result['macro_area_um2']} um2  taps {result['tap_area_um2']} um2")
    print(f"die {die[2]} x {die[3]} um  core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um  spine {spine[1] - spine[0]:.3f} um")
    print(f"core utilization {result['core_utilization']}")
    if result["floorplan"] == "bands":
        print("unit area (um2): " + ", ".join(f"{unit} {area}" for unit, area in result["unit_area_um2"].items()))
        lanes = sorted(lane for lane in members if lane != "stream")
        print(f"lane floor {result['lane_floor']} um, lane members {', '.join(str(len(members[lane])) for lane in lanes)}, "
              f"stream members {len(members['stream'])} in {result['stream_zone']}")
        print("utilization: " + ", ".join(f"{zone} {value}" for zone, value in result["zone_utilization"].items()))


if __name__ == "__main__":
    main()
