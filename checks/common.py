import gzip
import json
import os
import re
import shlex
import subprocess
import sys

# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
NOT_CELLS = {"input", "output", "inout", "wire", "assign", "module", "endmodule"}


def netlist_body(path):
    text = open(path).read()
    return text[text.index(");") + 2:]


def read_netlist(path):
    """Return the instances as {name: (cell, {pin: net})} and the assigns as {target: source}."""
    body = netlist_body(path)
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell not in NOT_CELLS:
            instances[name.lstrip("\\")] = (cell, dict(CONNECTION.findall(connections)))
    if not instances:
        raise SystemExit(f"no instance read from {path}")
    return instances, dict(ASSIGN.findall(body))


def cell_counts(path):
    """Count the instances of each cell with a light scan that needs no connections."""
    counts = {}
    for cell in CELL.findall(netlist_body(path)):
        if cell not in NOT_CELLS:
            counts[cell] = counts.get(cell, 0) + 1
    return counts


DRIVER_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")


def net_drivers(instances):
    """Return {net: (instance, cell, pin)} for every cell output."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in DRIVER_PINS:
            if pin in pins:
                drivers[pins[pin]] = (name, cell, pin)
    return drivers


def clock_gate_of(instances, assigns, drivers, register):
    """Walk back from a register's clock pin through buffers and inverters to the first clock gate."""
    net = instances[register][1].get("CLK")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            return None
        name, cell, pin = drivers[net]
        if pin == "GCLK":
            return name
        if not re.match(r"(BUF|HB|INV|CKINV)", cell):
            return None
        net = instances[name][1].get("A")
    return None


def tie_pin(netlist, out, instance, pin, value):
    """Write a copy of the netlist with one pin of one instance tied to a constant."""
    text = open(netlist).read()
    statement = re.compile(r"(?<=\s)(\\?%s\s*\([^;]*?\.%s\()\s*[^()]*?\s*\)" % (re.escape(instance), pin))
    text, count = statement.subn(lambda match: match.group(1) + value + ")", text, count=1)
    if count != 1:
        raise SystemExit(f"{netlist} has no pin {pin} on {instance}")
    with open(out, "w") as handle:
        handle.write(text)


# LIBERTY
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_groups(text, kind):
    """Yield (name, body) of each group of one kind, with braces matched."""
    brace = re.compile(r"[{}]")
    for match in re.finditer(r"\b%s\s*\(\s*([^)]*?)\s*\)\s*\{" % kind, text):
        depth = 1
        position = match.end()
        while depth:
            found = brace.search(text, position)
            depth += 1 if found.group() == "{" else -1
            position = found.end()
        yield match.group(1).strip('"'), text[match.end():position - 1]


def liberty_attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


# LEF AND DEF
def lef_areas(paths):
    """Area in um2 of every MACRO of the LEF files, cells and memories alike."""
    areas = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            areas[name] = float(width) * float(height)
    return areas


def lef_site_height(paths, site):
    for path in paths:
        match = re.search(r"^SITE\s+%s\b.*?SIZE\s+[\d.]+\s+BY\s+([\d.]+)" % site, open(path).read(), re.M | re.S)
        if match:
            return float(match.group(1))
    raise SystemExit(f"no LEF defines the site {site}")


def read_def(path):
    """Return the DEF's units, its rows as (x0, y, x1, site) and its components as (name, master)."""
    units = None
    rows = []
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.append((x, y, x + count * step, fields[2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                components.append((fields[1], fields[2]))
    if units is None or not rows or not components:
        raise SystemExit(f"{path} lacks units, rows or components")
    return units, rows, components


# DESIGN SOURCES
def design():
    return json.load(open("design.json"))


def macro_models(names):
    return [f"tb/macros/{name}.sv" for name in names]


def rtl_sources():
    """The RTL as the bench runs it: the design's files, the memory models and the clock-gate model."""
    description = design()
    return description["files"] + macro_models(description["macros"]) + ["tb/models/ICGx1_ASAP7_75t_L.sv"]


def write_file_list(path, sources, include=None):
    with open(path, "w") as out:
        if include:
            out.write(f"+incdir+{include}\n")
        out.write("\n".join(sources) + "\n")
    return path


# RUNS
def run(command, log, timeout, environment=None):
    """Run a tool with its output in log. Return the exit status, None after a time-out, and the log."""
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment).returncode
    except subprocess.TimeoutExpired:
        status = None
    return status, open(log).read()


def outcome(status):
    return "timed out" if status is None else f"exit {status}"


def simulate(simulator, files, top, log, timeout, arguments=()):
    """Run the simulator's hook on a file list and a top, with plusargs or options."""
    return run([simulator, files, top, *arguments], log, timeout)


def layout_tool(command, script, log, timeout, **variables):
    """Run a Tcl script of the checks in the layout tool, with its inputs in the environment."""
    return run(shlex.split(command) + [script], log, timeout, dict(os.environ, **variables))


# REPORTS
POWER_GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", re.M)


def bench_passed(text):
    return re.search(r"^BENCH PASS$", text, re.M) is not None


def bench_figure(text, name):
    match = re.search(r"^FIGURE %s (\S+)$" % name, text, re.M)
    return match.group(1) if match else None


def power_report(text):
    """Total power in W by group of report_power, and the annotated and unannotated pin counts."""
    groups = {match[0]: float(match[4]) for match in POWER_GROUP.findall(text)}
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if len(groups) != 6 or not annotated or not unannotated:
        return None
    return groups, int(annotated.group(1)), int(unannotated.group(1))


# VERDICT
def verdict(name, faults, figure, limit):
    """Print the faults and the check's last line, and return the exit status."""
    for fault in faults:
        print(fault)
    print(f"CHECK {name} {'FAIL' if faults else 'PASS'} {figure} {limit}")
    return 1 if faults else 0


def guarded(name, limit, main):
    """Exit with main's status. An input that cannot be read fails the check like a miss."""
    try:
        status = main()
    except (Exception, SystemExit) as error:
        print(error)
        print(f"CHECK {name} FAIL unread {limit}")
        status = 1
    sys.exit(status)


# DAMAGED COPIES FOR THE BAD INPUTS
def tie_first_cell_pin(netlist, out, cell_pattern, pin, value):
    """Tie a pin of the first instance, in file order, whose cell matches the pattern."""
    instances, _ = read_netlist(netlist)
    name = next((name for name, (cell, _) in instances.items() if re.match(cell_pattern, cell)), None)
    if name is None:
        raise SystemExit(f"no instance of {cell_pattern} in {netlist}")
    tie_pin(netlist, out, name, pin, value)
    print(name)


def tie_gate_pin(netlist, out, register_pattern, pin, value):
    """Tie a pin of the clock gate nearest to the first register, by name, that matches the pattern."""
    instances, assigns = read_netlist(netlist)
    drivers = net_drivers(instances)
    for register in sorted(name for name in instances if re.match(register_pattern, name)):
        gate = clock_gate_of(instances, assigns, drivers, register)
        if gate is not None:
            tie_pin(netlist, out, gate, pin, value)
            print(gate)
            return
    raise SystemExit(f"no register of {register_pattern} in {netlist} stands behind a clock gate")
