#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import klayout.db

from floorplan import expand_pins

GROUPS = {
    "ingress": re.compile(r"s_axis_"),
    "egress": re.compile(r"m_axis_"),
    "sideband": re.compile(r"sb_"),
    "scan": re.compile(r"scan_"),
}
CLOCK = "clk_core"
TRANSITION_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}
WORST = {"setup": max, "hold": max, "max": max, "min": min}

# A port arc that the views writer is known to get wrong stands in signoff/pending under the key
# views-CORNER-KIND-PORT-EDGE. It is left out of the tolerance only while the view stays on the
# safe side of the layout (a larger setup, hold or latest arrival, a smaller earliest arrival) and
# within twice the tolerance, so that a listed arc cannot drift far. A row that names no
# compared arc fails, so that a stale or mistyped row cannot stay.
PENDING_KEY = re.compile(r"views-(ss|ff)-(setup|hold|max|min)-(\S+)-(rise|fall)")


def pending_arcs(path):
    arcs = set()
    for line in Path(path).read_text().splitlines():
        key = line.split()[0] if line.strip() and not line.startswith("#") else ""
        match = PENDING_KEY.fullmatch(key)
        if match:
            arcs.add(match.groups())
    return arcs


class Unparsed(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0
        self.listed = 0

    def say(self, text=""):
        self.lines.append(text)
        print(text)

    def check(self, ok, what):
        if not ok:
            self.failures += 1
            self.say(f"FAIL {what}")
        return ok


# LIBERTY

LIBERTY_TOKEN = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+)')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    tokens = []
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Unparsed(f"Liberty: unreadable text near line {line}")
            return tokens
        tokens.append(match.group(1))
        position = match.end()


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_group(tokens, index, kind, args):
    group = Group(kind, args)
    while True:
        if index >= len(tokens):
            raise Unparsed(f"Liberty: group {kind} is not closed")
        if tokens[index] == "}":
            return group, index + 1
        name = tokens[index]
        if tokens[index + 1] == ":":
            end = tokens.index(";", index + 2)
            group.attributes[name] = " ".join(token.strip('"') for token in tokens[index + 2:end])
            index = end + 1
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index + 2)
            args = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            if tokens[end + 1] == "{":
                child, index = liberty_group(tokens, end + 2, name, args)
                group.groups.append(child)
            elif tokens[end + 1] == ";":
                group.attributes.setdefault(name, args)
                index = end + 2
            else:
                raise Unparsed(f"Liberty: {name}({', '.join(args)}) is followed by {tokens[end + 1]}")
        else:
            raise Unparsed(f"Liberty: unexpected {name} {tokens[index + 1]} in group {kind}")


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    if tokens[:2] != ["library", "("]:
        raise Unparsed(f"{path}: no library group")
    end = tokens.index(")")
    library, index = liberty_group(tokens, end + 2, "library", tokens[2:end])
    if index != len(tokens):
        raise Unparsed(f"{path}: text after the library group")
    return library


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            break
    share = (point - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + share * (values[low + 1] - values[low])


def table_value(table, templates, load):
    """The table at an ideal driver and clock (transition 0) and the given output load."""
    rows = [numbers(row) for row in table.attributes["values"]]
    if table.args[0] == "scalar":
        return rows[0][0]
    template = templates[table.args[0]]
    variables, axes = [], []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        if variable in TRANSITION_VARIABLES:
            point = 0.0
        elif variable in LOAD_VARIABLES:
            point = load
        else:
            raise Unparsed(f"Liberty: table variable {variable} of template {table.args[0]}")
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        variables.append(point)
        axes.append(numbers(index[0]))
    if len(axes) == 1:
        return interpolate(axes[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], variables[0])
    column = [interpolate(axes[1], row, variables[1]) for row in rows]
    return interpolate(axes[0], column, variables[0])


def liberty_pins(library, top):
    cells = [cell for cell in library.children("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise Unparsed(f"Liberty: no single cell {top}")
    cell = cells[0]
    pins = {}
    for group in cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]:
        pins[group.args[0]] = group
    return cell, pins


def liberty_arcs(pin, templates, load):
    """Figures of a pin's arcs: setup and hold per data edge, max and min per output edge."""
    # A timer counts an output pin's own capacitance into the net that it drives, and the
    # writer indexes the tables from that capacitance up.
    if pin.attributes.get("direction") == "output":
        load += float(pin.attributes.get("capacitance", 0.0))
    arcs = {}
    for timing in pin.children("timing"):
        kind = timing.attributes.get("timing_type", "")
        tables = {group.kind: table_value(group, templates, load) for group in timing.groups}
        if kind == "setup_rising":
            arcs["setup"] = {"rise": tables["rise_constraint"], "fall": tables["fall_constraint"]}
        elif kind == "hold_rising":
            arcs["hold"] = {"rise": tables["rise_constraint"], "fall": tables["fall_constraint"]}
        elif kind == "rising_edge":
            # the writer puts the early delays in the group that carries an sdf_cond
            which = "min" if "sdf_cond" in timing.attributes else "max"
            arcs[which] = {"rise": tables["cell_rise"], "fall": tables["cell_fall"]}
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            arcs[kind] = {"rise": tables["cell_rise"], "fall": tables["cell_fall"]}
        elif kind not in ("min_pulse_width", "minimum_period"):
            raise Unparsed(f"Liberty: timing type {kind} on pin {pin.args[0]}")
    if "max" in arcs and "min" not in arcs:
        arcs["min"] = arcs["max"]
    return arcs


def register_clocks(paths):
    """Each sequential cell of the kit with the pin that clocks it."""
    clocks = {}
    for path in paths:
        for cell in read_liberty(path).children("cell"):
            for state in cell.children("ff") + cell.children("latch"):
                pin = state.attributes.get("clocked_on", state.attributes.get("enable", ""))
                if not re.fullmatch(r"!?\w+", pin):
                    raise Unparsed(f"{path}: cell {cell.args[0]} is clocked by '{pin}'")
                clocks[cell.args[0]] = pin.lstrip("!")
    if not clocks:
        raise Unparsed(f"no register in {' '.join(paths)}")
    return clocks


# LEF AND DEF

def read_tech_lef(path):
    layers, vias = {}, {}
    layer = via = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif words[0] == "TYPE" and layer:
            layers[layer] = words[1]
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif words[0] == "LAYER" and via:
            vias[via].add(words[1])
        elif words[0] == "END" and via and len(words) == 2 and words[1] == via:
            via = None
    return layers, vias


def read_cell_lefs(paths):
    layers, classes = {}, {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                layers[macro] = set()
            elif macro and words[:1] == ["CLASS"]:
                classes.setdefault(macro, words[1])
            elif macro and words[:1] == ["LAYER"]:
                layers[macro].add(words[1])
    return layers, classes


WIRE_START = {"ROUTED", "NEW", "FIXED", "COVER"}
AFTER_POINT = {"(", "NEW", "+", ";", "RECT", "MASK"}


def read_def(path, tech_layers, tech_vias):
    """Die, component masters and every layer that the wiring and vias use."""
    die = None
    units = None
    masters = {}
    vias = dict(tech_vias)
    used = set()
    section = None
    via = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                die = [int(value) for value in words[2:4] + words[6:8]]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                    vias[via] = set()
                for position, word in enumerate(words):
                    if word == "LAYERS":
                        vias[via].update(words[position + 1:position + 4])
                    elif word == "RECT":
                        vias[via].add(words[position + 1])
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[2]] = masters.get(words[2], 0) + 1
            elif section in ("SPECIALNETS", "NETS"):
                for position, word in enumerate(words[:-1]):
                    following = words[position + 1]
                    if word in WIRE_START:
                        if following not in tech_layers:
                            raise Unparsed(f"DEF: {word} on unknown layer {following}")
                        used.add(following)
                    elif word == ")" and following not in AFTER_POINT:
                        if following not in vias:
                            raise Unparsed(f"DEF: unknown via or keyword {following}: {line.strip()}")
                        used.update(vias[following])
    if die is None or units is None or not masters:
        raise Unparsed(f"{path}: no die area, units or components")
    return [value / units for value in die], masters, used


def read_abstract(path, top):
    pins, obstructions = {}, {}
    size = None
    state, name, layer = None, None, None
    ignore = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE",
              "DATABASE", "UNITS"}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            if words[1] != top:
                raise Unparsed(f"{path}:{number}: macro {words[1]}")
            state = "macro"
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            state, name = "pin", words[1]
            pins[name] = {"direction": None, "use": None, "shapes": []}
        elif key == "DIRECTION" and state == "pin":
            pins[name]["direction"] = words[1]
        elif key == "USE" and state == "pin":
            pins[name]["use"] = words[1]
        elif key == "PORT":
            pass
        elif key == "OBS":
            state = "obs"
        elif key == "LAYER":
            layer = words[1]
            if state == "obs":
                obstructions.setdefault(layer, [])
        elif key == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if state == "pin":
                pins[name]["shapes"].append((layer, box))
            elif state == "obs":
                obstructions[layer].append(box)
            else:
                raise Unparsed(f"{path}:{number}: RECT outside a pin or OBS")
        elif key == "END":
            if len(words) == 1 and state == "obs":
                state = "macro"
            elif len(words) == 2 and words[1] == name and state == "pin":
                state = "macro"
        elif key in ignore:
            pass
        else:
            raise Unparsed(f"{path}:{number}: {line.strip()}")
    if size is None:
        raise Unparsed(f"{path}: no macro {top}")
    return size, pins, obstructions


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


# NETLIST, CONSTRAINTS AND TIMING

def read_netlist(path, top):
    """Ports of the top and the master of each instance."""
    ports = {}
    masters = {}
    inside = False
    with open(path) as file:
        for line in file:
            if re.match(rf"\s*module\s+{re.escape(top)}\b", line):
                inside = True
            elif inside and line.strip().startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                instance = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = direction
                elif instance:
                    masters[instance[2].lstrip("\\")] = instance[1]
    if not ports or not masters:
        raise Unparsed(f"{path}: no ports or instances of module {top}")
    return ports, masters


SDC_COMMANDS = {
    "current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_false_path", "set_case_analysis", "set_timing_derate", "set_load",
    "set_driving_cell", "set_input_transition", "set_max_transition", "set_max_fanout", "set_max_capacitance",
    "set_units",
}


def read_sdc(path):
    """Ports that each command names, the reference pin of each port delay and each clock's period."""
    text = Path(path).read_text().replace("\\\n", " ")
    named = {}
    references = []
    periods = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            raise Unparsed(f"{path}:{number}: {command}")
        for braced, plain in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))\]", line):
            for port in (braced or plain).split():
                named.setdefault(command, set()).add(port)
        for every in re.findall(r"\[all_(inputs|outputs)\]", line):
            named.setdefault(command, set()).add(every)
        if command in ("set_input_delay", "set_output_delay"):
            reference = re.search(r"-reference_pin \[get_pins (?:\{([^}]*)\}|([^\s\]]+))\]", line)
            references.append(reference and (reference[1] or reference[2]).replace("\\", ""))
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line)
            period = re.search(r"-period (\S+)", line)
            if not name or not period:
                raise Unparsed(f"{path}:{number}: a clock without a name or period")
            periods[name[1]] = float(period[1])
    return named, references, periods


def read_timing(path):
    figures = {}
    period = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        value = r"(-?[0-9.]+|none)"
        if re.fullmatch(r"period [0-9.]+", line):
            period = float(words[1])
        elif re.fullmatch(r"reference \S+ arrival -?[0-9.]+ mean -?[0-9.]+", line):
            figures["reference"] = (words[1], float(words[3]), float(words[5]))
        elif re.fullmatch(rf"margin (setup|hold) {value}", line):
            figures[("margin", words[1])] = None if words[2] == "none" else float(words[2])
        elif re.fullmatch(rf"input \S+ (rise|fall) setup {value} hold {value}", line):
            for kind, figure in (("setup", words[4]), ("hold", words[6])):
                if figure != "none":
                    figures.setdefault((words[1], kind), {})[words[2]] = float(figure)
        elif re.fullmatch(rf"output \S+ (rise|fall) max {value} min {value}", line):
            for kind, figure in (("max", words[4]), ("min", words[6])):
                if figure != "none":
                    figures.setdefault((words[1], kind), {})[words[2]] = float(figure)
        else:
            raise Unparsed(f"{path}:{number}: {line}")
    if period is None:
        raise Unparsed(f"{path}: no period")
    if "reference" not in figures:
        raise Unparsed(f"{path}: no reference pin")
    figures["period"] = period
    return figures


def read_derates(path):
    derates = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\s*set_timing_derate -(early|late) ([0-9.]+) -cell_delay\s*", line)
        if match:
            derates[match[1]] = float(match[2])
    if set(derates) != {"early", "late"}:
        raise Unparsed(f"{path}: no early and late cell derates for the whole design")
    return derates


def read_spef_ports(path):
    ports = set()
    inside = False
    with open(path) as file:
        if not file.readline().startswith("*SPEF"):
            raise Unparsed(f"{path}: not a SPEF file")
        for line in file:
            if line.startswith("*PORTS"):
                inside = True
            elif inside and line.startswith("*"):
                if line.startswith("*D_NET"):
                    break
                raise Unparsed(f"{path}: {line.strip()} in the ports")
            elif inside and line.strip():
                ports.add(line.split()[0].replace("\\", ""))
    return ports


def read_gds(path, top, macros):
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    placed = {}
    for name in macros:
        if not layout.has_cell(name):
            placed[name] = (0, False)
            continue
        cell = layout.cell(name)
        parents = [instance.parent_cell_index() for instance in cell.each_parent_inst()]
        count = parents.count(layout.cell(top).cell_index()) if top in tops else 0
        placed[name] = (count, cell.is_empty() or cell.bbox().empty())
    return tops, placed


# CHECKS

def check_ports(report, view, found, expected, directions=None):
    missing = [port for port in expected if port not in found]
    extra = sorted(set(found) - set(expected))
    report.check(not missing, f"{view}: missing ports {' '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}")
    report.check(not extra, f"{view}: ports that the design lacks {' '.join(extra[:8])}")
    if directions:
        wrong = [port for port in expected if port in found and found[port] != directions[port]]
        report.check(not wrong, f"{view}: wrong direction on {' '.join(wrong[:8])}")
    return not missing and not extra


def check_abstract(report, arguments, order, directions, used, tech_layers, die):
    size, pins, obstructions = read_abstract(arguments.lef, arguments.top)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_directions = {name: pin["direction"].lower() for name, pin in signals.items() if pin["direction"]}
    check_ports(report, "LEF", lef_directions, order, directions)
    report.check(abs(size[0] - die[0]) < 1e-3 and abs(size[1] - die[1]) < 1e-3,
                 f"LEF: size {size[0]} by {size[1]} against the layout's {die[0]} by {die[1]}")

    south = [name for name, pin in signals.items() if pin["shapes"] and all(box[1] == 0.0 for _, box in pin["shapes"])]
    off = sorted(set(signals) - set(south))
    report.check(not off, f"LEF: pins off the south edge: {' '.join(off[:8])}")
    west_to_east = sorted(south, key=lambda name: min(box[0] for _, box in signals[name]["shapes"]))
    expected = [name for name in order if name in south]
    wrong = [(position, name, want) for position, (name, want) in enumerate(zip(west_to_east, expected)) if name != want]
    report.check(not wrong, "LEF: out of the NoC order from position {} ({} where {} is due)".format(*wrong[0])
                 if wrong else "")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        report.check(pin is not None and pin["use"] == use and layers == {arguments.supply_layer},
                     f"LEF: supply pin {supply} ({use}) on {arguments.supply_layer}, found {sorted(layers) or 'none'}")

    needed = sorted(layer for layer in used if tech_layers.get(layer) in ("ROUTING", "CUT"))
    missing = [layer for layer in needed if layer not in obstructions]
    report.check(not missing, f"LEF: no obstruction on layers in use {' '.join(missing)}")
    covered = [name for name, pin in pins.items() for layer, box in pin["shapes"]
               if any(overlap(box, obstruction) for obstruction in obstructions.get(layer, []))]
    report.check(not covered, f"LEF: pins under an obstruction of their own layer: {' '.join(sorted(set(covered))[:8])}")
    report.say(f"LEF: {len(signals)} signal pins west to east in the NoC order, supply pins on "
               f"{arguments.supply_layer}, obstructions on {' '.join(layer for layer in obstructions)}")


def check_liberty(report, corner, path, arguments, order, directions, exempt):
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cell, pins = liberty_pins(library, arguments.top)
    found = {name: pin.attributes.get("direction") for name, pin in pins.items()}
    check_ports(report, f"Liberty {corner}", found, order, directions)
    arcs = {name: liberty_arcs(pin, templates, arguments.load) for name, pin in pins.items()}

    clock = pins.get(CLOCK)
    report.check(clock is not None and clock.attributes.get("clock") == "true",
                 f"Liberty {corner}: {CLOCK} is not a clock pin")
    minimum = None
    for timing in clock.children("timing") if clock is not None else []:
        if timing.attributes.get("timing_type") == "minimum_period":
            minimum = max(table_value(group, templates, arguments.load) for group in timing.groups)
    tree = arcs.get(CLOCK, {})
    report.check("min_clock_tree_path" in tree and "max_clock_tree_path" in tree,
                 f"Liberty {corner}: {CLOCK} has no insertion delay")
    for port in order:
        if port == CLOCK or port not in arcs:
            continue
        needed = ("setup", "hold") if directions[port] == "input" else ("max", "min")
        for kind in needed:
            if kind in exempt.get(port, {}):
                continue
            report.check(kind in arcs[port], f"Liberty {corner}: {port} has no {kind} arc")
    return arcs, tree, minimum


def compare(report, corner, arcs, timing, derates, order, tolerance, listed, matched):
    """Liberty against the routed layout, worst per port group and kind."""
    rows = []
    for group, pattern in GROUPS.items():
        for kind in ("setup", "hold", "max", "min"):
            pairs = []
            for port in order:
                if not pattern.match(port) or kind not in arcs.get(port, {}):
                    continue
                layout = timing.get((port, kind))
                if not report.check(layout is not None and set(layout) == {"rise", "fall"},
                                    f"timing {corner}: no {kind} figure for {port} in the layout run"):
                    continue
                for edge in ("rise", "fall"):
                    liberty = arcs[port][kind][edge]
                    # the top derates a model's delay arcs as any cell's; the checks carry ours
                    if kind == "max":
                        liberty *= derates["late"]
                    elif kind == "min":
                        liberty *= derates["early"]
                    if (corner, kind, port, edge) in listed:
                        matched.add((corner, kind, port, edge))
                        safe = liberty >= layout[edge] if kind != "min" else liberty <= layout[edge]
                        gap = abs(liberty - layout[edge])
                        if report.check(safe and tolerance < gap <= 2 * tolerance,
                                        f"timing {corner} {group} {kind}: {port} {edge} is listed in pending, but the view "
                                        f"gives {liberty:.1f} ps and the layout {layout[edge]:.1f} ps "
                                        f"(listed arcs must lie on the safe side, {tolerance:g} to {2 * tolerance:g} ps out)"):
                            report.listed += 1
                            report.say(f"OPEN timing {corner} {group} {kind}: {port} {edge} {liberty:.1f} ps in the view, "
                                       f"{layout[edge]:.1f} ps in the layout, listed in pending and left out")
                        continue
                    pairs.append((port, edge, liberty, layout[edge]))
            if not pairs:
                continue
            worst = WORST[kind]
            worst_liberty = worst(pair[2] for pair in pairs)
            worst_layout = worst(pair[3] for pair in pairs)
            port, edge, liberty, layout = max(pairs, key=lambda pair: abs(pair[2] - pair[3]))
            rows.append((group, kind, worst_liberty, worst_layout, liberty - layout, port, edge))
            report.check(abs(worst_liberty - worst_layout) <= tolerance,
                         f"timing {corner} {group} {kind}: worst {worst_liberty:.1f} ps in the view, "
                         f"{worst_layout:.1f} ps in the layout")
            report.check(abs(liberty - layout) <= tolerance,
                         f"timing {corner} {group} {kind}: {port} {edge} {liberty:.1f} ps in the view, "
                         f"{layout:.1f} ps in the layout")
    report.say(f"{corner}: group     kind   view worst  layout worst  worst diff  largest port diff")
    for group, kind, liberty, layout, difference, port, edge in rows:
        report.say(f"{corner}: {group:9} {kind:5} {liberty:10.1f}  {layout:12.1f}  {liberty - layout:+10.1f}"
                   f"  {difference:+6.1f} ({port} {edge})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--cell-liberty", nargs="+", required=True)
    parser.add_argument("--views-sdc", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs=2, required=True, metavar="CORNER=FILE")
    parser.add_argument("--timing", nargs=2, required=True, metavar="CORNER=FILE")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--exempt", nargs="*", default=[], metavar="PORT:KINDS:REASON")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--load", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--pending", required=True, help="signoff/pending, for port arcs listed as views-CORNER-KIND-PORT-EDGE")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    report = Report()
    try:
        run(report, arguments)
    except (Unparsed, OSError, ValueError, KeyError, IndexError) as error:
        report.check(False, f"cannot run: {type(error).__name__}: {error}")
    if report.failures:
        report.say(f"VIEWS FAIL ({report.failures})")
    elif report.listed:
        report.say(f"VIEWS OPEN ({report.listed} listed in pending)")
    else:
        report.say("VIEWS PASS")
    if arguments.report:
        Path(arguments.report).write_text("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


def run(report, arguments):
    report.say(f"grade: {arguments.grade}, {CLOCK} at {arguments.period:g} ps in the functional mode")
    listed = pending_arcs(arguments.pending)
    matched = set()
    for arc in sorted(listed):
        report.say("listed in pending: {} {} {} {}".format(*arc))
    order = expand_pins(arguments.pin_order)
    exempt = {}
    for entry in arguments.exempt:
        port, kinds, reason = entry.split(":", 2)
        exempt[port] = set(kinds.split(","))
        report.say(f"exempt: {port} has no {' or '.join(sorted(exempt[port]))} arc, because {reason}")

    # netlist
    directions, instances = read_netlist(arguments.netlist, arguments.top)
    check_ports(report, "netlist", directions, order)
    directions = {port: directions.get(port) for port in order}

    # abstract
    tech_layers, tech_vias = read_tech_lef(arguments.tech_lef)
    master_layers, classes = read_cell_lefs(arguments.cell_lef)
    die, masters, used = read_def(arguments.def_file, tech_layers, tech_vias)
    for master in masters:
        if master not in master_layers:
            raise Unparsed(f"no LEF for master {master}")
        used |= master_layers[master]
    die = (die[2] - die[0], die[3] - die[1])
    check_abstract(report, arguments, order, directions, used, tech_layers, die)

    # constraints
    clocks = register_clocks(arguments.cell_liberty)
    modes = dict(entry.split("=", 1) for entry in arguments.sdc)
    for mode, path in modes.items():
        named, references, periods = read_sdc(path)
        if mode == "func":
            report.check(abs(periods.get(CLOCK, 0.0) - arguments.period) < 1e-3,
                         f"SDC func: {CLOCK} at {periods.get(CLOCK)} ps, the grade's period is {arguments.period:g} ps")
        for ports in named.values():
            for every in {"inputs", "outputs"} & ports:
                ports.remove(every)
                ports.update(port for port in order if directions[port] == every[:-1])
        every = set().union(*named.values()) if named else set()
        check_ports(report, f"SDC {mode}", {port: None for port in every}, order)
        for port in order:
            if directions[port] == "input":
                report.check(port in named.get("set_driving_cell", set()), f"SDC {mode}: input {port} has no driver")
            else:
                report.check(port in named.get("set_load", set()), f"SDC {mode}: output {port} has no load")
            if port == CLOCK:
                report.check(port in named.get("create_clock", set()), f"SDC {mode}: no clock on {port}")
            elif directions[port] == "input":
                report.check(port in named.get("set_input_delay", set()) | named.get("set_case_analysis", set())
                             | named.get("set_max_delay", set()), f"SDC {mode}: input {port} is not constrained")
            else:
                report.check(port in named.get("set_output_delay", set()), f"SDC {mode}: output {port} has no delay")

        # A port delay counts from the clock's arrival at its reference pin, and sign-off takes that
        # pin on a register rather than a memory, whose clock arrives well after the registers'.
        report.check(None not in references,
                     f"SDC {mode}: {references.count(None)} of {len(references)} port delays without a reference pin")
        for pin in sorted(set(references) - {None}):
            instance, _, name = pin.rpartition("/")
            master = instances.get(instance)
            if not report.check(master is not None, f"SDC {mode}: reference pin {pin} is not in the netlist"):
                continue
            if not report.check(classes.get(master) != "BLOCK", f"SDC {mode}: reference pin {pin} is on the macro {master}"):
                continue
            report.check(clocks.get(master) == name, f"SDC {mode}: reference pin {pin} is not the clock pin of a register")
            report.say(f"SDC {mode}: {references.count(pin)} port delays against {pin} ({master})")

    # parasitics
    for path in arguments.spef:
        check_ports(report, f"SPEF {Path(path).name}", {port: None for port in read_spef_ports(path)}, order)

    # layout
    macros = sorted(master for master in masters if classes.get(master) == "BLOCK")
    tops, placed = read_gds(arguments.gds, arguments.top, macros)
    report.check(tops == [arguments.top], f"GDS: top cells {tops}")
    for name in macros:
        count, empty = placed[name]
        report.check(count == masters[name], f"GDS: {count} of {masters[name]} {name} placed")
        report.say(f"GDS: {name}, {count} placed, {'an empty cell' if empty else 'with layout'}")

    # timing views against the layout
    derates = read_derates(arguments.views_sdc)
    libraries = dict(entry.split("=", 1) for entry in arguments.liberty)
    timings = dict(entry.split("=", 1) for entry in arguments.timing)
    if set(libraries) != set(timings):
        raise Unparsed(f"corners {sorted(libraries)} of the views against {sorted(timings)} of the timing runs")
    if "func" not in modes:
        raise Unparsed("no functional SDC")
    for corner in libraries:
        arcs, tree, minimum = check_liberty(report, corner, libraries[corner], arguments, order, directions, exempt)
        timing = read_timing(timings[corner])
        report.check(abs(timing["period"] - arguments.period) < 1e-3,
                     f"timing {corner}: period {timing['period']:g} ps in the layout run, the grade's is {arguments.period:g} ps")
        if tree:
            report.say(f"{corner}: insertion delay in the view, rise/fall at an ideal clock: "
                       f"min {tree['min_clock_tree_path']['rise']:.1f}/{tree['min_clock_tree_path']['fall']:.1f} ps, "
                       f"max {tree['max_clock_tree_path']['rise']:.1f}/{tree['max_clock_tree_path']['fall']:.1f} ps")
        name, arrival, mean = timing["reference"]
        report.say(f"{corner}: reference pin {name} at {arrival:.1f} ps, "
                   f"{arrival - mean:+.1f} ps from the registers' mean of {mean:.1f} ps")
        report.say(f"{corner}: register paths in the layout, worst setup slack "
                   f"{timing[('margin', 'setup')]} ps, worst hold slack {timing[('margin', 'hold')]} ps")

        # The model's minimum period is the layout's own, the period less the worst register
        # setup slack, so it must come out the same at every grade
        slack = timing[("margin", "setup")]
        if report.check(minimum is not None and slack is not None,
                        f"minimum period {corner}: {'no register path in the layout' if minimum is not None else 'none in the view'}"):
            layout = timing["period"] - slack
            report.check(abs(minimum - layout) <= arguments.tolerance,
                         f"minimum period {corner}: {minimum:.1f} ps in the view, {layout:.1f} ps in the layout")
            report.say(f"{corner}: minimum period {minimum:.1f} ps in the view, {layout:.1f} ps in the layout")
        compare(report, corner, arcs, timing, derates, order, arguments.tolerance, listed, matched)
    for arc in sorted(listed - matched):
        report.check(False, "pending lists {} {} {} {}, which no comparison of the views holds".format(*arc))


if __name__ == "__main__":
    sys.exit(main())
