#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

from floorplan import cell_library, expand_pins, macro_sizes, snap
from spares import region_at, regions_of

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV)")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
PANEL = re.compile(r"g_lane\\?\[(\d+)\\?\]\.u_lane\.g_bank\\?\[(\d+)\\?\]\.u_panel\.u_macro$")
UTILIZATION_ABOVE = 0.07  # scan flops and repair buffers come after the outline is sized
OUTLINE_TOLERANCE = 0.001  # um
CHANNEL_LEAST = 14.0 + 2 * 1.0
ABUTTED = 0.2  # macros this close stand back to back, with no row between them
ZONE_SHARE = 0.98  # legalization may push a few registers over a zone's edge
PORT_REACH = 25.0  # most Manhattan distance from a port register to its pin
MEMORY_CLOCK_PIN = "clk"
NOT_STANDARD = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB\d|ICG)")
UNIT_GATE = re.compile(r"_clock_gate\.u_icg$")  # the lane, reflector and norm unit gates
REGISTER = re.compile(r"^(DFF|SDF)")
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")  # flops and latches, not the clock gates
LANE = re.compile(r"g_lane\\?\[(\d+)\\?\]\.u_lane\.")
SHARED_UNITS = {
    "stream unit": re.compile(r"u_stream\."),
    "sequencer": re.compile(r"u_sequencer\.|u_reset_sync\."),
    "reflector": re.compile(r"u_reflector\."),
    "norm unit": re.compile(r"u_normpivot\."),
}


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, ok, what):
        if ok:
            self.passes += 1
        else:
            self.failures.append(what)
        return ok

    def rule(self, faults, listed=10):
        """One rule over many items: it passes once, or fails with the first faults named."""
        if not faults:
            self.passes += 1
        self.failures += faults[:listed]
        if len(faults) > listed:
            self.failures.append(f"{len(faults) - listed} more like the above")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise SystemExit(f"component {name} is not placed")
        components[name] = {
            "master": master,
            "x": int(place[2]) / units,
            "y": int(place[3]) / units,
            "orient": place[4],
        }

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        name, _, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        pins[name] = {
            "layer": layer[1] if layer else None,
            "x": int(place[2]) / units if place else None,
            "y": (int(place[3]) + int(layer[3])) / units if place and layer else None,
            "use": use[1] if use else "SIGNAL",
        }

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        name, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        rows.append((x / units, y / units, (x + max(count_x - 1, 0) * step_x) / units, (y + max(count_y - 1, 0) * step_y) / units))
    routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "NETS")))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "rows": rows, "routed_layers": routed_layers}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        sizes.update(macro_sizes([path]))
    return sizes


def check_utilization(report, design, plan, sizes, target, outline):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if FILL.match(master):
            continue
        if master not in sizes:
            report.check(False, f"no LEF size for {master} ({name})")
            return
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    # The outline was sized at the starting utilization when it was frozen. A smaller netlist since
    # leaves the core emptier, and nothing is added to fill it.
    print(f"utilization {utilization:.3f} (starting {target}, cells, taps and macros over the core)")
    report.check(utilization <= target + UTILIZATION_ABOVE,
                 f"utilization {utilization:.3f} is above {target + UTILIZATION_ABOVE:.2f}")
    die = design["die"]
    report.check(all(abs(a - b) < OUTLINE_TOLERANCE for a, b in zip(die, [0.0, 0.0, *outline])),
                 f"the die ({die[2]:.3f} x {die[3]:.3f} um) is not the frozen outline ({outline[0]} x {outline[1]} um)")


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        master = component["master"]
        if not (master.startswith("fakeram") or master.startswith("fakeregfile")):
            continue
        width, height = sizes[master]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_macros(report, design, plan, boxes):
    core = plan["core"]
    spine = plan["spine"]
    halo = plan["macro_halo"]
    report.check(len(boxes) == 18, f"{len(boxes)} macros placed, 18 expected")
    slots = {(slot["lane"], slot["bank"]): slot for slot in plan["panels"]}
    columns = {}
    for name, box in boxes.items():
        orient = ORIENTATIONS.get(design["components"][name]["orient"], design["components"][name]["orient"])
        report.check(core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6,
                     f"{name} lies outside the core")
        panel = PANEL.search(name)
        if panel:
            slot = slots.get((int(panel[1]), int(panel[2])))
            if not report.check(slot is not None, f"{name} has no slot in the plan of {plan['lanes']} lanes"):
                continue
            report.check(orient == slot["orient"], f"{name} is {orient}; column {slot['column']} of pair {slot['pair']} needs {slot['orient']} to face the channel")
            columns.setdefault((slot["pair"], slot["column"]), []).append(box)
        elif name.endswith("u_vstore.u_macro") or name.endswith("u_normstore.u_macro"):
            x, y, wanted = plan["spine_macros"]["vstore" if "u_vstore" in name else "normstore"]
            x, y = snap(x, 0.054), snap(y, 0.048)
            report.check(orient == wanted and abs(box[0] - x) < 0.01 and abs(box[1] - y) < 0.01,
                         f"{name} is {orient} at ({box[0]:.3f}, {box[1]:.3f}); the plan has {wanted} at ({x:.3f}, {y:.3f})")
            report.check(spine[0] - 1e-6 <= box[0] and box[2] <= spine[1] + 1e-6, f"{name} is not inside the spine")
        else:
            report.check(False, f"{name} is not a macro of the floorplan")

    # each pair's two columns face a channel of at least 14 um of rows plus the halos
    for pair in range(len(plan["pair_x"])):
        if (pair, 0) not in columns or (pair, 1) not in columns:
            report.check(False, f"pair {pair} lacks a macro column")
            continue
        west = max(box[2] for box in columns[(pair, 0)])
        east = min(box[0] for box in columns[(pair, 1)])
        channel = east - west
        report.check(channel >= CHANNEL_LEAST and channel <= plan["pair_width"] - 2 * 16.72 + 0.2,
                     f"channel of pair {pair} is {channel:.2f} um")
        stack = columns[(pair, 0)] + columns[(pair, 1)]
        for box in stack:
            report.check(abs(box[3] - core[3]) < 0.5 or any(abs(box[3] - other[1]) < 0.6 for other in stack),
                         f"a macro of pair {pair} is not stacked from the core's top edge")

    # rows beside a macro are absent (back to back, or removed) or wide enough for taps
    row_least = plan["tap_row_least"] + 2 * halo
    for name, box in boxes.items():
        for side in ("west", "east"):
            gaps = [(box[0] - core[0], core[0], box[1], box[3])] if side == "west" else [(core[2] - box[2], core[2], box[1], box[3])]
            for other_name, other in boxes.items():
                if other_name == name or other[1] >= box[3] - 1e-6 or other[3] <= box[1] + 1e-6:
                    continue
                if side == "west" and other[2] <= box[0] + 1e-6:
                    gaps.append((box[0] - other[2], other[2], max(box[1], other[1]), min(box[3], other[3])))
                elif side == "east" and other[0] >= box[2] - 1e-6:
                    gaps.append((other[0] - box[2], other[0], max(box[1], other[1]), min(box[3], other[3])))
            gap, edge, bottom, top = min(gaps)
            if gap <= ABUTTED or gap >= row_least:
                report.passes += 1
                continue
            between = (edge, bottom, box[0], top) if side == "west" else (box[2], bottom, edge, top)
            rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2] + 0.054, row[3] + 0.27), between)]
            report.check(not rows, f"rows of {gap - 2 * halo:.2f} um {side} of {name} are too narrow for taps")

    # halos: no row and no cell but the taps inside a macro's halo
    for name, box in boxes.items():
        keep_out = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        for row in design["rows"]:
            row_box = (row[0], row[1], row[2] + 0.054, row[3] + 0.27)
            if overlaps(row_box, keep_out):
                report.check(False, f"a row at ({row[0]:.2f}, {row[1]:.2f}) enters the halo of {name}")
                break


def check_cells_outside_halos(report, design, boxes, sizes, halo):
    for cell, component in design["components"].items():
        if cell in boxes:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for name, macro in boxes.items():
            keep_out = (macro[0] - halo + 0.01, macro[1] - halo + 0.01, macro[2] + halo - 0.01, macro[3] + halo - 0.01)
            if overlaps(box, keep_out):
                report.check(False, f"{cell} lies in the halo of {name}")
                return
    report.check(True, "cells outside halos")


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def check_zones(report, design, plan, sizes):
    zones = {int(lane): boxes for lane, boxes in plan["lane_zones"].items()}
    band = plan["south_band"]
    core = plan["core"]
    for boxes in zones.values():
        for box in boxes:
            report.check(core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6,
                         f"lane zone {box} leaves the core")
    every_zone = [box for boxes in zones.values() for box in boxes]

    lane_inside = {lane: [0, 0] for lane in zones}
    shared_outside = {unit: [0, 0] for unit in SHARED_UNITS}
    stream = []
    for name, component in design["components"].items():
        if not REGISTER.match(component["master"]):
            continue
        width, height = sizes[component["master"]]
        centre = (component["x"] + width / 2, component["y"] + height / 2)
        lane = LANE.match(name)
        if lane:
            counts = lane_inside.setdefault(int(lane[1]), [0, 0])
            counts[0] += any(inside(centre, box) for box in zones.get(int(lane[1]), []))
            counts[1] += 1
            continue
        for unit, pattern in SHARED_UNITS.items():
            if pattern.match(name):
                shared_outside[unit][0] += not any(inside(centre, box) for box in every_zone)
                shared_outside[unit][1] += 1
                if unit == "stream unit":
                    stream.append(centre)

    for lane, (found, total) in sorted(lane_inside.items()):
        share = found / total if total else 0.0
        print(f"lane {lane}: {found} of {total} registers in its zone")
        report.check(total > 0 and share >= ZONE_SHARE, f"lane {lane} has {share:.1%} of its registers in its zone")
    for unit, (found, total) in shared_outside.items():
        share = found / total if total else 0.0
        report.check(total > 0 and share >= ZONE_SHARE, f"the {unit} has {share:.1%} of its registers outside the lane zones")
    if report.check(bool(stream), "no register of the stream unit"):
        centre = (sum(x for x, _ in stream) / len(stream), sum(y for _, y in stream) / len(stream))
        print(f"stream unit: registers centred at ({centre[0]:.1f}, {centre[1]:.1f})")
        report.check(inside(centre, band), f"the stream unit's registers centre at ({centre[0]:.1f}, {centre[1]:.1f}), outside the south band")


def zone_fill(design, plan, sizes, boxes_of_macros):
    """Placed cell area over the free rows of each zone, printed for the run records."""
    zones = {f"lane{lane}": boxes for lane, boxes in sorted(plan["lane_zones"].items())}
    zones["spine"] = [plan["spine_zone"]]
    zones["band"] = [plan["south_band"]]
    zones["stream zone"] = [plan["stream_zone"]]
    used = {zone: 0.0 for zone in zones}
    for component in design["components"].values():
        master = component["master"]
        if FILL.match(master) or master not in sizes or master.startswith("fake"):
            continue
        width, height = sizes[master]
        centre = (component["x"] + width / 2, component["y"] + height / 2)
        for zone, boxes in zones.items():
            if any(inside(centre, box) for box in boxes):
                used[zone] += width * height
    figures = []
    for zone, boxes in zones.items():
        free = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        for macro in boxes_of_macros:
            for box in boxes:
                free -= max(0.0, min(box[2], macro[2]) - max(box[0], macro[0])) * max(0.0, min(box[3], macro[3]) - max(box[1], macro[1]))
        figures.append(f"{zone} {used[zone] / free:.3f}" if free > 0 else f"{zone} -")
    print("placed utilization by zone: " + ", ".join(figures))


def centre_of(component, sizes):
    width, height = sizes[component["master"]]
    return (component["x"] + width / 2, component["y"] + height / 2)


def check_memory_nets(report, design, plan, sizes, library):
    """Every cell on a panel memory's signal nets stands in the zone of the memory's lane."""
    zones = {int(lane): boxes for lane, boxes in plan["lane_zones"].items()}
    components = design["components"]
    cells = {lane: set() for lane in zones}
    read_side = {lane: set() for lane in zones}
    for net, connections in design["nets"].items():
        lanes = set()
        read = False
        for instance, pin in connections:
            panel = PANEL.search(instance)
            if panel and pin != MEMORY_CLOCK_PIN:
                lanes.add(int(panel[1]))
                read |= library[components[instance]["master"]]["pins"].get(pin) == "OUTPUT"
        for lane in lanes:
            if not report.check(lane in cells, f"{net} joins a memory of lane {lane}, which has no zone"):
                continue
            names = {instance for instance, _ in connections if instance != "PIN" and not PANEL.search(instance)}
            cells[lane] |= names
            if read:
                read_side[lane] |= names

    def in_zone(name, boxes):
        return any(inside(centre_of(components[name], sizes), box) for box in boxes)

    for lane, names in sorted(cells.items()):
        found = sum(in_zone(name, zones[lane]) for name in names)
        in_channel = sum(in_zone(name, zones[lane][1:]) for name in names)
        read_found = sum(in_zone(name, zones[lane]) for name in read_side[lane])
        share = found / len(names) if names else 0.0
        print(f"lane {lane}: {found} of {len(names)} cells on its memory nets in its zone ({in_channel} in its channel), "
              f"{read_found} of {len(read_side[lane])} on the read data")
        report.check(bool(names) and share >= ZONE_SHARE, f"lane {lane} has {share:.1%} of the cells on its memory nets in its zone")


def port_registers(design, library):
    """The registers behind each input port and before each output port, through buffers alone.

    A port that meets logic before a register gets None among its registers. The clock and the
    scan ports are left out, because neither has a port register.
    """
    components = design["components"]
    readers = {}
    drivers = {}
    outputs = {}
    inputs = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
                continue
            direction = library[components[instance]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net] = instance
                outputs.setdefault(instance, []).append(net)
            elif direction == "INPUT":
                readers.setdefault(net, []).append((instance, pin))
                inputs.setdefault(instance, []).append(net)

    def forward(net, seen):
        found = []
        for instance, pin in readers.get(net, []):
            master = components[instance]["master"]
            if REGISTER.match(master):
                found.append(instance if pin == "D" else None)
            elif PASS_THROUGH.match(master) and instance not in seen:
                seen.add(instance)
                for after in outputs.get(instance, []):
                    found += forward(after, seen)
            else:
                found.append(None)
        return found

    def backward(net, seen):
        instance = drivers.get(net)
        if instance is None:
            return []
        master = components[instance]["master"]
        if REGISTER.match(master):
            return [instance]
        if PASS_THROUGH.match(master) and instance not in seen and len(inputs.get(instance, [])) == 1:
            seen.add(instance)
            return backward(inputs[instance][0], seen)
        return [None]

    registers = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND", "CLOCK") or name == "clk_core" or name.startswith("scan_"):
            continue
        net = port_net.get(name)
        registers[name] = forward(net, set()) if net in readers else backward(net, set())
    return registers


def check_ports(report, design, plan, sizes, library):
    """Port registers next to their pins, and the stream unit over the pin field."""
    components = design["components"]
    distances = []
    through_logic = []
    for name, registers in sorted(port_registers(design, library).items()):
        pin = design["pins"][name]
        if not report.check(bool(registers), f"port {name} reaches no register and no logic"):
            continue
        if None in registers:
            through_logic.append(name)
        for register in registers:
            if register is None:
                continue
            x, y = centre_of(components[register], sizes)
            distances.append((abs(x - pin["x"]) + abs(y - pin["y"]), name, register))
    if through_logic:
        print(f"ports that meet logic before a register: {', '.join(through_logic)}")
    if report.check(bool(distances), "no port register found"):
        far = sorted(distances, reverse=True)
        beyond = [entry for entry in far if entry[0] > PORT_REACH]
        print(f"port registers: {len(distances)}, {len(beyond)} beyond {PORT_REACH:.0f} um, farthest {far[0][0]:.1f} um ({far[0][1]})")
        for distance, name, register in beyond[:5]:
            print(f"  {distance:.1f} um  {name}  {register}")
        report.check(not beyond, f"{len(beyond)} port registers stand more than {PORT_REACH:.0f} um from their pins, up to {far[0][0]:.1f} um")

    xs = sorted(x for _, x in plan["pins"])
    stream = sorted(centre_of(component, sizes)[0] for name, component in components.items()
                    if REGISTER.match(component["master"]) and SHARED_UNITS["stream unit"].match(name))
    if report.check(bool(stream), "no register of the stream unit"):
        middle = len(stream) // 2
        median = stream[middle] if len(stream) % 2 else (stream[middle - 1] + stream[middle]) / 2
        print(f"stream unit: median register x {median:.1f} um, pin field {xs[0]:.1f} to {xs[-1]:.1f} um")
        report.check(xs[0] <= median <= xs[-1], f"the stream unit's median register x {median:.1f} um lies outside the pin field")


def check_pins(report, design, plan, order_file, pin_layer):
    order = expand_pins(order_file)
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(set(order) == set(signal_pins), f"pin list and DEF ports differ: {sorted(set(order) ^ set(signal_pins))[:8]}")
    placed = [name for name in order if name in signal_pins]
    for name in placed:
        pin = signal_pins[name]
        report.check(pin["layer"] == pin_layer, f"{name} is on {pin['layer']}, not {pin_layer}")
        report.check(pin["y"] is not None and abs(pin["y"] - plan["die"][1]) < 0.01, f"{name} is not on the south edge")
    xs = [signal_pins[name]["x"] for name in placed]
    report.check(all(a < b for a, b in zip(xs, xs[1:])), "ports are not in the written order from west to east")
    middle = order.index("clk_core")
    report.check(middle in (len(order) // 2, (len(order) - 1) // 2), "clk_core is not in the middle of the pin field")
    spine = plan["spine"]
    if xs:
        report.check(spine[0] <= xs[0] and xs[-1] <= spine[1], "the pin field is not under the spine")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            report.check(pin["layer"] == "M9", f"supply pin {name} is on {pin['layer']}, not M9")


def check_layers(report, design, settings, max_layer):
    text = Path(settings).read_text()
    match = re.search(r"set_routing_layers -signal M(\d+)-M(\d+)", text)
    if not report.check(match is not None, f"{settings} sets no signal layers"):
        return
    top = int(max_layer[1:])
    report.check(int(match[2]) <= top, f"signals may route up to M{match[2]}, above {max_layer}")
    clock = re.search(r"-clock M(\d+)-M(\d+)", text)
    report.check(clock is None or int(clock[2]) <= top, f"the clock may route above {max_layer}")
    high = sorted(layer for layer in design["routed_layers"] if int(layer[1:]) > top)
    report.check(not high, f"signal wires on {high}")
    for name, pin in design["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"]:
            report.check(int(pin["layer"][1:]) <= top, f"port {name} is on {pin['layer']}")


def check_chains(report, design, chains, spare_prefix):
    components = design["components"]
    readers = {}
    driven = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            readers.setdefault(net, []).append((instance, pin))
            if instance != "PIN" and pin in ("Y", "QN"):
                driven[(instance, pin)] = net
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def next_stops(net, seen):
        stops = []
        for instance, pin in readers.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    stops.append(("PIN", pin))
                continue
            master = components[instance]["master"]
            if pin == "SI" and master.startswith("SDFH"):
                stops.append((instance, "SI"))
            elif PASS_THROUGH.match(master) and pin == "A" and (instance, "Y") in driven and instance not in seen:
                seen.add(instance)
                stops += next_stops(driven[(instance, "Y")], seen)
        return stops

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    spares = {name for name in scan_flops if name.startswith(spare_prefix)}
    scan_flops -= spares
    lengths = []
    visited = set()
    for chain in range(chains):
        start = pin_net.get(("PIN", f"scan_in[{chain}]"))
        if not report.check(start is not None, f"scan_in[{chain}] is not connected"):
            continue
        length = 0
        net = start
        last = None
        while True:
            stops = next_stops(net, set())
            if not report.check(len(stops) == 1, f"chain {chain} branches or breaks after {last or 'scan_in'} ({len(stops)} next stops)"):
                break
            instance, pin = stops[0]
            if instance == "PIN":
                report.check(pin == f"scan_out[{chain}]", f"chain {chain} ends on {pin}")
                break
            if not report.check(instance not in visited, f"chain {chain} meets {instance} a second time"):
                break
            visited.add(instance)
            length += 1
            last = instance
            net = driven.get((instance, "QN"))
            if not report.check(net is not None, f"{instance} drives no net from QN"):
                break
        report.check(last is None or "u_reset_sync.stage1" not in last, f"chain {chain} ends on the synchronizer's first stage")
        lengths.append(length)
    print(f"scan chains {len(lengths)}, lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
          f"{len(visited & scan_flops)} of {len(scan_flops)} scan flops, {len(spares)} spare flops left out")
    report.check(len(lengths) == chains, f"{len(lengths)} chains traced, {chains} expected")
    report.check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths differ by more than one: {min(lengths)} to {max(lengths)}")
    off_chain = sorted(scan_flops - visited)
    report.check(not off_chain, f"{len(off_chain)} scan flops are on no chain, e.g. {off_chain[:3]}")
    on_chain = sorted(spares & visited)
    report.check(not on_chain, f"{len(on_chain)} spare flops are on a chain, e.g. {on_chain[:3]}")
    plain = [name for name, component in components.items() if re.match(r"^(DFF|DHL|DLL)", component["master"])]
    report.check(not plain, f"{len(plain)} flops are not scan flops, e.g. {plain[:3]}")


# SPARE CELLS
WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b")
SPARE_CELL = r"(?P<cluster>{prefix}[a-z]+\d*_\d+)_(?P<kind>[a-z0-9]+)_(?P<index>\d+)$"


def read_connectivity(path):
    """Components and nets of a DEF, read line by line. A net keeps its connections and its USE.

    The wiring of a routed net is skipped, because its points would read as connections.
    """
    units = None
    components = {}
    nets = {}
    current = None
    head = []
    wiring = False
    with open(path) as handle:
        for line in handle:
            if current is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith(("COMPONENTS ", "NETS ")):
                    current = line.split()[0]
                continue
            if line.startswith("END " + current):
                current = None
                continue
            if not wiring:
                cut = WIRING.search(line) if current == "NETS" else None
                head.append(line[:cut.start()] if cut else line)
                wiring = cut is not None
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(head).rstrip().rstrip(";")
            head = []
            wiring = False
            fields = text.split()
            if len(fields) < 2 or fields[0] != "-":
                raise SystemExit(f"{path}: cannot read the {current} statement {text[:80]}")
            if current == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not place or units is None:
                    raise SystemExit(f"{path}: component {fields[1]} is not placed")
                components[fields[1]] = {"master": fields[2], "x": int(place[2]) / units, "y": int(place[3]) / units,
                                         "orient": place[4]}
            else:
                pins = text[text.index(fields[1]) + len(fields[1]):].split("+")[0]
                use = re.search(r"\+ USE (\S+)", text)
                nets[fields[1]] = {"pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins), "use": use[1] if use else "SIGNAL"}
    if not components or not nets:
        raise SystemExit(f"{path} has no components or no nets")
    return components, nets


def spare_cells(components, prefix):
    """Spare cells by cluster, each as {name: (kind, index)}. A spare that breaks the naming is returned apart."""
    pattern = re.compile(SPARE_CELL.format(prefix=re.escape(prefix)))
    clusters = {}
    misnamed = []
    for name in components:
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if match:
            clusters.setdefault(match["cluster"], {})[name] = (match["kind"], int(match["index"]))
        else:
            misnamed.append(name)
    return clusters, misnamed


def check_mix(report, clusters, components, cluster_plan):
    """Every cluster holds exactly the mix and one tie for each of its rows."""
    mix = {kind: (master, count) for kind, (master, count) in cluster_plan["mix"].items()}
    mix["tie"] = (cluster_plan["tie"], cluster_plan["cluster_rows"])
    faults = []
    for cluster, cells in sorted(clusters.items()):
        found = {}
        for name, (kind, index) in cells.items():
            found.setdefault(kind, []).append(index)
        for kind, (master, count) in mix.items():
            indices = sorted(found.pop(kind, []))
            if indices != list(range(count)):
                faults.append(f"cluster {cluster} holds {kind} {indices}, the mix has {count}")
        if found:
            faults.append(f"cluster {cluster} holds cells of no kind of the mix: {sorted(found)}")
        faults += [f"spare {name} is {components[name]['master']}, the mix has {mix[kind][0]}"
                   for name, (kind, _) in sorted(cells.items()) if kind in mix and components[name]["master"] != mix[kind][0]]
    report.rule(faults)


def check_spare_pins(report, components, nets, clusters, library, region_of):
    """Inputs on a tie net of their own cluster, flop clocks on the tree outside register clock gates, outputs open."""
    pin_net = {}
    for net, entry in nets.items():
        for instance, pin in entry["pins"]:
            pin_net[(instance, pin)] = net
    cluster_of = {name: cluster for cluster, cells in clusters.items() for name in cells}

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        return library[components[instance]["master"]]["pins"].get(pin)

    def drivers_of(net):
        return [(instance, pin) for instance, pin in nets[net]["pins"] if direction(instance, pin) in ("OUTPUT", "PORT")]

    def tie_net_fault(net, cluster):
        if not net.startswith(cluster + "_low_"):
            return f"is not a tie net of {cluster}"
        drivers = drivers_of(net)
        if len(drivers) != 1 or not drivers[0][0].startswith(cluster + "_tie_"):
            return f"is driven by {drivers[:3]}, not by one tie of {cluster}"
        loads = [f"{instance}/{pin}" for instance, pin in nets[net]["pins"] if (instance, pin) not in drivers
                 and (cluster_of.get(instance) != cluster or direction(instance, pin) != "INPUT")]
        return f"also reaches {loads[:3]}" if loads else None

    def clock_gates(net):
        """The clock gates between a net and clk_core, nearest first, or a fault where the walk stops."""
        gates = []
        seen = set()
        while ("PIN", "clk_core") not in nets[net]["pins"]:
            drivers = drivers_of(net)
            if len(drivers) != 1 or drivers[0][0] == "PIN" or net in seen \
                    or not CLOCK_CELL.match(components[drivers[0][0]]["master"]):
                return gates, f"does not lead back to clk_core (stops at {net})"
            seen.add(net)
            cell = drivers[0][0]
            clock_pin = "A"
            if components[cell]["master"].startswith("ICG"):
                gates.append(cell)
                clock_pin = "CLK"
            net = pin_net.get((cell, clock_pin))
            if net is None:
                return gates, f"does not lead back to clk_core ({cell}/{clock_pin} is open)"
        return gates, None

    def clock_fault(net):
        if nets[net]["use"] != "CLOCK":
            return f"is not a clock net (USE {nets[net]['use']})"
        drivers = drivers_of(net)
        if len(drivers) != 1 or drivers[0][0] == "PIN" or not components[drivers[0][0]]["master"].startswith("BUF"):
            return f"is not driven by a clock buffer ({drivers[:3]})"
        return None

    tie_faults = {}
    floating, tied, clocked, gated, open_outputs = [], [], [], [], []
    domains = {}
    hung = {}
    counts = {"inputs": 0, "clocks": 0, "outputs": 0}
    for cluster, cells in sorted(clusters.items()):
        for name, (kind, _) in sorted(cells.items()):
            pins = library.get(components[name]["master"], {"pins": {}})["pins"]
            for pin, way in sorted(pins.items()):
                net = pin_net.get((name, pin))
                if way == "OUTPUT" and kind == "tie":
                    if net is None:
                        tied.append(f"tie {name} drives no net")
                    elif (net, cluster) not in tie_faults:
                        tie_faults[(net, cluster)] = tie_net_fault(net, cluster)
                        if tie_faults[(net, cluster)]:
                            tied.append(f"tie net {net} {tie_faults[(net, cluster)]}")
                elif way == "OUTPUT":
                    counts["outputs"] += 1
                    if net is not None:
                        open_outputs.append(f"spare output {name}/{pin} is connected to {net}")
                elif way == "INPUT" and net is None:
                    floating.append(f"spare input {name}/{pin} is floating")
                elif way == "INPUT" and pin == "CLK" and REGISTER.match(components[name]["master"]):
                    counts["clocks"] += 1
                    gates, fault = clock_gates(net)
                    fault = clock_fault(net) or fault
                    if fault:
                        clocked.append(f"spare clock {name}/{pin}: net {net} {fault}")
                    register_gates = [gate for gate in gates if not UNIT_GATE.search(gate)]
                    if register_gates:
                        gated.append(f"spare flop {name} is clocked through the register clock gate {register_gates[0]}")
                    units = [gate for gate in gates if UNIT_GATE.search(gate)]
                    domain = units[0].replace("\\", "") if units else "free"
                    region = domains.setdefault(region_of.get(cluster, "no region"), {})
                    region[domain] = region.get(domain, 0) + 1
                    hung[name] = (net, domain)
                elif way == "INPUT":
                    counts["inputs"] += 1
                    if (net, cluster) not in tie_faults:
                        tie_faults[(net, cluster)] = tie_net_fault(net, cluster)
                    if tie_faults[(net, cluster)]:
                        tied.append(f"spare input {name}/{pin}: net {net} {tie_faults[(net, cluster)]}")
    print(f"spare pins: {counts['inputs']} inputs on tie nets, {counts['clocks']} flop clocks, "
          f"{counts['outputs']} outputs, {len(floating)} floating")

    # CLOCK DOMAINS
    # A unit gate or the free clock may clock a spare flop. A register clock gate may not, because
    # it runs only while its own registers load.
    total = {"free": 0}
    total.update((name.replace("\\", ""), 0) for name, component in sorted(components.items())
                 if component["master"].startswith("ICG") and UNIT_GATE.search(name))
    for found in domains.values():
        for domain, count in found.items():
            total[domain] = total.get(domain, 0) + count
    print("spare flops by clock domain: " + ", ".join(f"{domain} {count}" for domain, count in total.items()))
    for region, found in sorted(domains.items()):
        print(f"  {region}: " + ", ".join(f"{domain} {found[domain]}" for domain in total if domain in found))
    for faults in (floating, tied, clocked, gated, open_outputs):
        report.rule(faults)
    return hung


def check_spare_leaves(report, components, nets, hung, prefix, reach, listing=None):
    """Every spare flop hangs on a leaf that clocks a functional register within reach of it.

    The distance is Manhattan between the cells' placement points, as the clock tree stage
    measures it. hung maps each spare flop to its clock net and domain.
    """
    leaves = []
    faults = []
    for name, (net, domain) in sorted(hung.items()):
        flop = components[name]
        registers = [(abs(components[instance]["x"] - flop["x"]) + abs(components[instance]["y"] - flop["y"]), instance)
                     for instance, pin in nets[net]["pins"]
                     if instance != "PIN" and pin == "CLK" and not instance.startswith(prefix)
                     and SEQUENTIAL.match(components[instance]["master"])]
        if not registers:
            faults.append(f"spare flop {name} hangs on {net}, which clocks no functional register")
            continue
        distance, register = min(registers)
        leaves.append((distance, name, net, domain, register))
        if distance > reach:
            faults.append(f"spare flop {name} hangs on {net} whose nearest register is {distance:.2f} um away (reach {reach:g} um)")
    leaves.sort(key=lambda leaf: (-leaf[0], leaf[1]))

    if leaves:
        steps = [reach * step / 4 for step in range(1, 5)]
        within = [sum(leaf[0] <= step for leaf in leaves) for step in steps]
        print(f"spare flop leaves: {len(leaves)} flops on a leaf with a functional register, nearest register "
              f"up to {leaves[0][0]:.2f} um ({leaves[0][1]} on {leaves[0][2]}), reach {reach:g} um")
        print("  within " + ", ".join(f"{step:g} um {count}" for step, count in zip(steps, within)))
        for distance, name, net, domain, register in leaves[:5]:
            print(f"  {distance:6.2f} um  {name}  {net}  {domain}")
    if listing:
        Path(listing).parent.mkdir(parents=True, exist_ok=True)
        with open(listing, "w") as handle:
            handle.write("nearest_register_um\tspare\tleaf\tdomain\tregister\n")
            for distance, name, net, domain, register in leaves:
                handle.write(f"{distance:.2f}\t{name}\t{net}\t{domain}\t{register}\n")
        print(f"spare flop leaves listed in {listing}")
    report.check(bool(hung), "no spare flop clock to measure")
    report.rule(faults)


def check_spares(report, args, library, sizes, plan):
    cluster_plan = json.loads(Path(args.spares).read_text())
    components, nets = read_connectivity(args.final_def)
    inserted, _ = read_connectivity(args.spares_def)
    clusters, misnamed = spare_cells(components, args.spare_prefix)
    report.rule([f"spare {name} is not named as a cell of a cluster" for name in misnamed])
    regions = regions_of(plan)

    # CLUSTERS AND REGIONS
    # A cluster's centre is that of the box round its cells, and its region the one that holds it
    centres = {}
    in_region = {name: [] for name in regions}
    outside = []
    for cluster, cells in sorted(clusters.items()):
        boxes = []
        for name in cells:
            width, height = sizes[components[name]["master"]]
            boxes.append((components[name]["x"], components[name]["y"], components[name]["x"] + width, components[name]["y"] + height))
        centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        centres[cluster] = centre
        region = region_at(regions, *centre)
        if region is None:
            outside.append(f"cluster {cluster} centres at ({centre[0]:.2f}, {centre[1]:.2f}), in no region")
        else:
            in_region[region].append(cluster)
    report.rule(outside)
    print(f"spare clusters {len(clusters)}, {sum(len(cells) for cells in clusters.values())} cells: "
          + ", ".join(f"{name} {len(found)}" for name, found in in_region.items()))
    for name, found in in_region.items():
        report.check(bool(found), f"region {name} holds no spare cluster")
    planned = {cluster["name"] for cluster in cluster_plan["cluster_list"]}
    report.check(planned == set(clusters), f"the spare plan and the final DEF differ in clusters: {sorted(planned ^ set(clusters))[:4]}")
    check_mix(report, clusters, components, cluster_plan)

    # TIES, CLOCKS AND OPEN OUTPUTS
    region_of = {cluster: region for region, found in in_region.items() for cluster in found}
    hung = check_spare_pins(report, components, nets, clusters, library, region_of)
    check_spare_leaves(report, components, nets, hung, args.spare_prefix, args.spare_distance, args.spare_leaves)

    # AS INSERTED
    before = {name: entry for name, entry in inserted.items() if name.startswith(args.spare_prefix)}
    after = {name: entry for name, entry in components.items() if name.startswith(args.spare_prefix)}
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    gone = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    print(f"spares as inserted: {len(before) - len(changed) - len(gone)} of {len(before)} in place, "
          f"{len(changed)} moved or changed, {len(gone)} removed, {len(added)} added")
    report.check(bool(before), f"the insertion DEF {args.spares_def} holds no spare")
    report.rule([f"spare {name} was {before[name]['master']} {before[name]['orient']} at ({before[name]['x']:.3f}, "
                 f"{before[name]['y']:.3f}), is {after[name]['master']} {after[name]['orient']} at "
                 f"({after[name]['x']:.3f}, {after[name]['y']:.3f})" for name in changed])
    report.check(not gone, f"{len(gone)} spares of the insertion are missing from the final DEF, e.g. {gone[:3]}")
    report.check(not added, f"{len(added)} spares of the final DEF were not inserted, e.g. {added[:3]}")

    # DISTANCE
    # Standard cells only: taps, fillers, decaps, the memories and the spares themselves are left out
    points = list(centres.values())
    if not report.check(bool(points), "no spare cluster to measure from"):
        return
    worst = {}
    for name, component in components.items():
        if NOT_STANDARD.match(component["master"]) or name.startswith(args.spare_prefix):
            continue
        width, height = sizes[component["master"]]
        x, y = component["x"] + width / 2, component["y"] + height / 2
        distance = min(abs(x - px) + abs(y - py) for px, py in points)
        region = region_at(regions, x, y) or "outside the regions"
        if distance > worst.get(region, (-1.0, ""))[0]:
            worst[region] = (distance, name)
    farthest, cell = max(worst.values())
    print(f"farthest standard cell from a spare cluster: {farthest:.2f} um ({cell}), limit {args.spare_distance:g} um")
    print("by region: " + ", ".join(f"{region} {distance:.2f}" for region, (distance, _) in worst.items()))
    report.check(farthest <= args.spare_distance, f"{cell} stands {farthest:.2f} um from the nearest spare cluster")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan step")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--outline", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--routing-settings", required=True, help="the flow file that sets the routing layers")
    parser.add_argument("--max-layer", required=True)
    parser.add_argument("--floorplan", required=True, help="FLOORPLAN of the flow settings")
    parser.add_argument("--spares", required=True, help="spares.json of the spares stage")
    parser.add_argument("--spares-def", required=True, help="DEF of the spares stage, as the spares were inserted")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--spare-distance", type=float, required=True,
                        help="farthest cell from a cluster centre, and from a spare flop to its leaf's nearest register, um")
    parser.add_argument("--spare-leaves", help="file for the list of spare flops by the distance to their leaf's nearest register")
    args = parser.parse_args()

    for path in [args.def_file, args.plan, args.pin_order, args.routing_settings, args.spares, args.spares_def,
                 args.final_def, *args.lef]:
        if not Path(path).is_file():
            sys.exit(f"missing input: {path}")
    plan = json.loads(Path(args.plan).read_text())
    design = read_def(args.def_file)
    sizes = lef_sizes(args.lef)
    report = Report()

    boxes = macro_boxes(design, sizes)
    report.check(plan.get("floorplan") == args.floorplan, f"the plan is {plan.get('floorplan')}, the flow's setting {args.floorplan}")
    check_utilization(report, design, plan, sizes, args.utilization, args.outline)
    check_macros(report, design, plan, boxes)
    if plan.get("floorplan") == "bands":
        check_zones(report, design, plan, sizes)
        zone_fill(design, plan, sizes, boxes.values())
        library = cell_library(args.lef)
        check_memory_nets(report, design, plan, sizes, library)
        check_ports(report, design, plan, sizes, library)
    check_cells_outside_halos(report, design, boxes, sizes, plan["macro_halo"])
    check_pins(report, design, plan, args.pin_order, plan["pin_layer"])
    check_layers(report, design, args.routing_settings, args.max_layer)
    check_chains(report, design, args.chains, args.spare_prefix)
    check_spares(report, args, cell_library(args.lef), sizes, plan)

    for failure in report.failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {report.passes} passed, {len(report.failures)} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
