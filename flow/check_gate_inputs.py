#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
import common  # noqa: E402

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[(){}\[\],;.:=\#])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
FLOP_SUFFIX = re.compile(r"\$_\w+$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


def fail(message):
    raise SystemExit(f"check_gate_inputs: {message}")


# LIBERTY
class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.enables = set()
        for pin, pin_body in list(common.liberty_groups(body, "pin")) + list(common.liberty_groups(body, "bus")):
            direction = common.liberty_attribute(pin_body, "direction")
            if direction == "input":
                self.inputs.add(pin)
            elif direction in ("output", "inout"):
                self.outputs.add(pin)
            elif direction != "internal":
                fail(f"pin {pin} of {name} has no direction in its Liberty")
            if common.liberty_attribute(pin_body, "clock_gate_enable_pin") == "true":
                self.enables.add(pin)
        if common.liberty_attribute(body, "clock_gating_integrated_cell"):
            self.kind = "gate"
            if not self.enables:
                fail(f"clock gate {name} has no enable pin in its Liberty")
        elif any(True for _ in common.liberty_groups(body, "memory")):
            self.kind = "macro"
        elif any(True for group in ("ff", "latch", "statetable") for _ in common.liberty_groups(body, group)):
            self.kind = "sequential"
        else:
            self.kind = "combinational"


def read_liberty(paths, wanted):
    """The cells of the Liberty files that the netlist uses. The first file that holds a cell gives it."""
    cells = {}
    read = 0
    for path in paths:
        for name, body in common.liberty_groups(common.read_text(path), "cell"):
            read += 1
            if name in wanted and name not in cells:
                cells[name] = Cell(name, body)
    if not read:
        fail("no cell read from the Liberty files")
    return cells, read


# NETLIST
def tokens(text, path):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            fail(f"{path} line {line}: cannot read '{match.group()}'")
        if kind not in ("space", "comment"):
            yield kind, match.group(), match.start()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.ports = collections.OrderedDict()
        self.widths = {}
        self.instances = {}
        self.assigns = collections.defaultdict(list)
        self.module = None
        ended = False
        statement = []
        for token in tokens(self.text, path):
            if token[1] == "endmodule" and not statement:
                if self.module is None:
                    self.error(token, "endmodule without a module")
                ended = True
                continue
            statement.append(token)
            if token[1] == ";":
                self.statement(statement)
                statement = []
        if statement:
            self.error(statement[0], "a statement without its closing semicolon")
        if self.module is None or not ended:
            fail(f"{path} holds no complete module")

    def error(self, token, message):
        line = self.text.count("\n", 0, token[2]) + 1
        fail(f"{self.path} line {line}: {message}")

    # STATEMENTS
    def statement(self, statement):
        first = statement[0]
        if first[1] == "module":
            if self.module is not None:
                self.error(first, "a second module, and the check reads flat netlists only")
            if statement[1][0] not in ("name", "escaped"):
                self.error(first, "a module without a name")
            self.module = statement[1][1]
        elif first[1] in DECLARATIONS:
            self.declaration(statement)
        elif first[1] == "assign":
            self.assignment(statement)
        elif first[0] in ("name", "escaped"):
            self.instance(statement)
        else:
            self.error(first, f"cannot read a statement that starts with '{first[1]}'")

    def declaration(self, statement):
        index = 1
        width = None
        if statement[index][1] == "[":
            if [token[0] for token in statement[index:index + 5]] != ["symbol", "number", "symbol", "number", "symbol"]:
                self.error(statement[index], "cannot read the range of a declaration")
            width = (int(statement[index + 1][1]), int(statement[index + 3][1]))
            index += 5
        names = []
        for token in statement[index:-1]:
            if token[1] == ",":
                continue
            if token[0] not in ("name", "escaped"):
                self.error(token, f"cannot read '{token[1]}' in a declaration")
            names.append(token[1])
        if not names:
            self.error(statement[0], "a declaration without a name")
        for name in names:
            if width:
                self.widths[name] = width
            if statement[0][1] == "input":
                self.ports[name] = width

    def assignment(self, statement):
        body = statement[1:-1]
        for part in split_top(body, ","):
            equals = [index for index, token in enumerate(part) if token[1] == "="]
            if len(equals) != 1:
                self.error(statement[0], "cannot read an assignment")
            target = self.expression(part[:equals[0]])
            source = self.expression(part[equals[0] + 1:])
            if len(target) != len(source):
                self.error(statement[0], "an assignment whose sides differ in width")
            for left, right in zip(target, source):
                if left is not None and right is not None:
                    self.assigns[right].append(left)

    def instance(self, statement):
        cell = statement[0][1]
        index = 1
        if statement[index][1] == "#":
            self.error(statement[index], "a parameterized instance")
        if statement[index][0] not in ("name", "escaped"):
            self.error(statement[index], f"an instance of {cell} without a name")
        name = statement[index][1]
        if statement[index + 1][1] != "(" or statement[-2][1] != ")":
            self.error(statement[index], f"cannot read the connections of {name}")
        pins = {}
        for part in split_top(statement[index + 2:-2], ","):
            if not part:
                continue
            if len(part) < 4 or part[0][1] != "." or part[1][0] != "name" or part[2][1] != "(" or part[-1][1] != ")":
                self.error(part[0], f"{name} has a connection that is not by pin name")
            pins[part[1][1]] = self.expression(part[3:-1])
        self.instances[name] = (cell, pins)

    # EXPRESSIONS
    def expression(self, part):
        """The bits of a connection, most significant first, with None for a constant bit."""
        if not part:
            return []
        if part[0][1] == "{":
            if part[-1][1] != "}":
                self.error(part[0], "an unclosed concatenation")
            bits = []
            for element in split_top(part[1:-1], ","):
                bits += self.expression(element)
            return bits
        if len(part) == 1 and part[0][0] == "constant":
            size = re.match(r"\d*", part[0][1]).group()
            return [None] * int(size or 32)
        if part[0][0] not in ("name", "escaped"):
            self.error(part[0], f"cannot read '{part[0][1]}' in a connection")
        name = part[0][1]
        if len(part) == 1:
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        kinds = "".join(token[1] if token[0] == "symbol" else "n" for token in part[1:])
        if kinds == "[n]":
            return [f"{name}[{part[2][1]}]"]
        if kinds == "[n:n]":
            high, low = int(part[2][1]), int(part[4][1])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.error(part[0], f"cannot read the select of {name}")


def split_top(part, separator):
    """Split a token list at separators outside parentheses and braces."""
    pieces = [[]]
    depth = 0
    for token in part:
        if token[1] in "({[" and token[0] == "symbol":
            depth += 1
        elif token[1] in ")}]" and token[0] == "symbol":
            depth -= 1
        if token[1] == separator and depth == 0:
            pieces.append([])
        else:
            pieces[-1].append(token)
    return pieces


# NAMES
def plain(name):
    return name.lstrip("\\")


def register_group(name):
    return BIT_INDEX.sub("", FLOP_SUFFIX.sub("", plain(name)))


# FAN-OUT
class Graph:
    def __init__(self, netlist, cells, physical):
        self.netlist = netlist
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        self.kinds = collections.Counter()
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                if cell in physical:
                    if pins:
                        fail(f"{name}: the physical cell {cell} has connections")
                    self.kinds["physical"] += 1
                    continue
                fail(f"{name}: cell {cell} has no Liberty")
            library = cells[cell]
            self.kinds[library.kind] += 1
            for pin, bits in pins.items():
                if pin in library.inputs:
                    for bit in bits:
                        if bit is not None:
                            self.loads[bit].append((name, pin))
                elif pin in library.outputs:
                    for bit in bits:
                        if bit is not None:
                            self.drivers[bit] = (name, pin)
                else:
                    fail(f"{name}: pin {pin} of {cell} is not in its Liberty")
        self.gates = sorted(name for name, (cell, _) in netlist.instances.items()
                            if cell in cells and cells[cell].kind == "gate")

    def registers_behind(self, gate):
        """The register groups clocked by a gate, through buffers and inverters."""
        cell, pins = self.netlist.instances[gate]
        nets = [bit for pin in self.cells[cell].outputs for bit in pins.get(pin, []) if bit is not None]
        groups = set()
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            nets += self.netlist.assigns.get(net, [])
            for load, _ in self.loads.get(net, []):
                load_cell, load_pins = self.netlist.instances[load]
                if self.cells[load_cell].kind == "combinational":
                    nets += [bit for pin in self.cells[load_cell].outputs for bit in load_pins.get(pin, []) if bit]
                else:
                    groups.add(register_group(load))
        return sorted(groups)

    def reach(self, start):
        """Follow the combinational fan-out of one net. Return {gate: path} for every clock gate
        enable reached, each path a list of instance/pin steps from the port."""
        previous = {start: None}
        queue = collections.deque([start])
        found = {}
        while queue:
            net = queue.popleft()
            for target in self.netlist.assigns.get(net, []):
                if target not in previous:
                    previous[target] = (net, None)
                    queue.append(target)
            for load, pin in self.loads.get(net, []):
                cell, pins = self.netlist.instances[load]
                library = self.cells[cell]
                if library.kind == "gate":
                    if pin in library.enables and load not in found:
                        found[load] = self.path(previous, net) + [f"{plain(load)}/{pin}"]
                    continue
                if library.kind != "combinational":
                    continue
                for output in library.outputs:
                    for bit in pins.get(output, []):
                        if bit is not None and bit not in previous:
                            previous[bit] = (net, f"{plain(load)} ({cell} {pin}->{output})")
                            queue.append(bit)
        return found

    def path(self, previous, net):
        steps = []
        while previous[net] is not None:
            net, step = previous[net]
            if step:
                steps.append(step)
        return list(reversed(steps))


def port_bits(netlist):
    bits = collections.OrderedDict()
    for name, width in netlist.ports.items():
        if width:
            high, low = width
            step = -1 if high >= low else 1
            bits[name] = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits[name] = [name]
    return bits


# CHECK
def check(args):
    netlist = Netlist(args.netlist)
    cells, library_count = read_liberty(args.liberty, {cell for cell, _ in netlist.instances.values()})
    graph = Graph(netlist, cells, set(args.physical))
    ports = port_bits(netlist)
    bit_count = sum(len(bits) for bits in ports.values())
    unit_gates = [gate for gate in graph.gates if plain(gate).endswith("_clock_gate.u_icg")]
    print(f"{args.netlist}: {len(ports)} input ports ({bit_count} bits), {len(netlist.instances)} cells "
          f"({graph.kinds['sequential']} sequential, {graph.kinds['macro']} macros, {graph.kinds['physical']} physical), "
          f"{len(graph.gates)} clock gates ({len(unit_gates)} unit gates), {len(cells)} of {library_count} Liberty cells used")
    if not ports or not netlist.instances or not graph.gates:
        fail(f"{args.netlist} holds no input port, no cell or no clock gate")

    faults = []
    for port, bits in ports.items():
        reached = {}
        for bit in bits:
            for gate, path in graph.reach(bit).items():
                reached.setdefault(gate, (bit, path))
        for gate in sorted(reached):
            bit, path = reached[gate]
            registers = ", ".join(graph.registers_behind(gate)) or "no register"
            faults.append(f"FAIL port {port} reaches the enable of clock gate {plain(gate)} ({registers})")
            faults.append(f"  path: {bit} -> " + " -> ".join(path))
    ports_reaching = len({fault.split()[2] for fault in faults if fault.startswith("FAIL")})
    return common.verdict("gate_inputs", faults, f"{ports_reaching} of {len(ports)} ports reach an enable",
                          "none may")


# DAMAGED COPY
def damage(args):
    """Write a copy of the netlist in which the enable of the first inferred clock gate, by name,
    is driven through a buffer from an input port. Print the gate."""
    netlist = Netlist(args.netlist)
    cells, _ = read_liberty(args.liberty, {cell for cell, _ in netlist.instances.values()})
    graph = Graph(netlist, cells, set(args.physical))
    inferred = [gate for gate in graph.gates if not plain(gate).endswith("_clock_gate.u_icg")]
    if not inferred:
        fail(f"{args.netlist} holds no inferred clock gate")
    gate = inferred[0]
    cell = netlist.instances[gate][0]
    enable = sorted(cells[cell].enables)[0]
    net = "gate_inputs_damage"
    common.tie_pin(args.netlist, args.damage, plain(gate), enable, net)
    text = open(args.damage).read()
    header = text.index(");") + 2
    text = (text[:header] + f"\n  wire {net};\n  {args.damage_buffer} gate_inputs_damage_buffer (.A({args.damage_port}), "
            f".Y({net}));\n" + text[header:])
    with open(args.damage, "w") as handle:
        handle.write(text)
    print(plain(gate))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--physical", nargs="*", default=[], help="cells without Liberty or connections, such as taps")
    parser.add_argument("--damage", help="write a copy with a port on an inferred gate's enable, and check nothing")
    parser.add_argument("--damage-port", default="s_axis_tvalid")
    parser.add_argument("--damage-buffer", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()
    if args.damage:
        sys.exit(damage(args))
    common.guarded("gate_inputs", "none may", lambda: check(args))


if __name__ == "__main__":
    main()
