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


def scan_chain(instances, assigns, drivers, chain):
    """Walk back from scan_out[chain] to scan_in[chain]. Return the flops from the last to the
    first and whether the chain inverts."""
    net = assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = []
    inverted = False
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers or net in seen:
            raise SystemExit(f"chain {chain}: the path back from scan_out[{chain}] stops at net {net}")
        seen.add(net)
        name, cell, pin = drivers[net]
        if re.match(r"SDFH", cell) and pin == "QN":
            flops.append(name)
            inverted = not inverted
            net = instances[name][1]["SI"]
        elif re.match(r"(INV|CKINV)", cell):
            inverted = not inverted
            net = instances[name][1]["A"]
        elif re.match(r"(BUF|HB)", cell):
            net = instances[name][1]["A"]
        else:
            raise SystemExit(f"chain {chain}: {cell} {name} drives the chain, and the check cannot follow it")
    return flops, inverted


def tie_pin(netlist, out, instance, pin, value):
    """Write a copy of the netlist with one pin of one instance on a constant or another net."""
    text = open(netlist).read()
    statement = re.compile(r"(?<=\s)(\\?%s\s*\([^;]*?\.%s\()\s*[^()]*?\s*\)" % (re.escape(instance), pin))
    # an escaped name ends at white space
    value = value + " " if value.startswith("\\") else value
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
def tie_first_cell_pin(netlist, out, cell_pattern, pin, value, skip_prefix=None):
    """Tie a pin of the first instance, in file order, whose cell matches the pattern and whose
    name does not start with skip_prefix."""
    instances, _ = read_netlist(netlist)
    name = next((name for name, (cell, _) in instances.items()
                 if re.match(cell_pattern, cell) and not (skip_prefix and name.startswith(skip_prefix))), None)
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


def skip_chain_flop(netlist, out, chain):
    """Leave the middle flop of a chain out of it: the next flop's scan input takes the net on the
    left-out flop's own scan input. Print the flop's name."""
    instances, assigns = read_netlist(netlist)
    flops, _ = scan_chain(instances, assigns, net_drivers(instances), int(chain))
    if len(flops) < 3:
        raise SystemExit(f"chain {chain} of {netlist} is too short to leave a flop out")
    middle = len(flops) // 2
    left_out, following = flops[middle], flops[middle - 1]
    tie_pin(netlist, out, following, "SI", instances[left_out][1]["SI"])
    print(left_out)


def def_parts(path):
    """Split a DEF into its text before the components, the components, the text up to the nets,
    the nets and the rest."""
    text = open(path).read()
    parts = re.split(r"^((?:COMPONENTS|NETS) \d+ ;\n|END (?:COMPONENTS|NETS)\n)", text, flags=re.M)
    if len(parts) != 9:
        raise SystemExit(f"{path}: cannot find one COMPONENTS and one NETS section")
    return parts


def write_def_parts(out, parts, components, nets):
    parts[1] = f"COMPONENTS {len(components)} ;\n"
    parts[2] = "".join(components)
    parts[5] = f"NETS {len(nets)} ;\n"
    parts[6] = "".join(nets)
    with open(out, "w") as handle:
        handle.write("".join(parts))


STATEMENT = re.compile(r"^\s*- (\S+)[^;]*;\n", re.M)


def remove_region_spares(def_file, out, prefix, region):
    """Write a copy of a DEF without the spares of one region, their pins on nets and their tie nets."""
    parts = def_parts(def_file)
    cluster = re.compile(r"%s%s_\d+_" % (re.escape(prefix), re.escape(region)))
    components = [match.group(0) for match in STATEMENT.finditer(parts[2]) if not cluster.match(match.group(1))]
    removed = len(STATEMENT.findall(parts[2])) - len(components)
    if removed == 0:
        raise SystemExit(f"{def_file} holds no spare of {region}")
    pin = re.compile(r"\(\s*%s%s_\d+_\S+\s+\S+\s*\)" % (re.escape(prefix), re.escape(region)))
    nets = [pin.sub("", match.group(0)) for match in STATEMENT.finditer(parts[6]) if not cluster.match(match.group(1))]
    write_def_parts(out, parts, components, nets)
    print(f"{removed} spares of {region} removed")


def float_spare_input(def_file, out, prefix):
    """Write a copy of a DEF in which the first gate input on a spare tie net leaves that net.

    Print the pin as instance/pin."""
    parts = def_parts(def_file)
    nets = [match.group(0) for match in STATEMENT.finditer(parts[6])]
    low = re.compile(r"^\s*- %s\S+_low_\d+ " % re.escape(prefix))
    gate = re.compile(r"\(\s*(%s\S+)\s+(\S+)\s*\)" % re.escape(prefix))
    for index, statement in enumerate(nets):
        if not low.match(statement):
            continue
        for match in gate.finditer(statement):
            if not re.search(r"_(tie|[a-z]*flop)_\d+$", match.group(1)):
                nets[index] = statement[:match.start()] + statement[match.end():]
                write_def_parts(out, parts, [match.group(0) for match in STATEMENT.finditer(parts[2])], nets)
                print(f"{match.group(1)}/{match.group(2)}")
                return
    raise SystemExit(f"{def_file} holds no spare gate on a tie net")


def gate_spare_clock(def_file, out, prefix):
    """Write a copy of a DEF in which the first spare flop, by name, takes its clock from the output
    of the nearest register clock gate (an ICG that is not a unit gate). Print the flop and the gate."""
    parts = def_parts(def_file)
    places = {}
    for match in STATEMENT.finditer(parts[2]):
        fields = match.group(0).split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(0))
        if place:
            places[fields[1]] = (fields[2], int(place.group(1)), int(place.group(2)))
    flops = sorted(name for name, (master, _, _) in places.items() if name.startswith(prefix) and master.startswith("SDF"))
    if not flops:
        raise SystemExit(f"{def_file} holds no spare flop")
    flop = flops[0]
    _, flop_x, flop_y = places[flop]

    nets = [match.group(0) for match in STATEMENT.finditer(parts[6])]
    clock = re.compile(r"\(\s*%s\s+CLK\s*\)" % re.escape(flop))
    gated = {}
    for index, statement in enumerate(nets):
        found = re.search(r"\(\s*(\S+)\s+GCLK\s*\)", statement)
        if found and found.group(1) in places and not found.group(1).endswith("_clock_gate.u_icg"):
            gated[found.group(1)] = index
    if not gated:
        raise SystemExit(f"{def_file} has no register clock gate that drives a net")
    gate = min(gated, key=lambda name: abs(places[name][1] - flop_x) + abs(places[name][2] - flop_y))

    old = next((index for index, statement in enumerate(nets) if clock.search(statement)), None)
    if old is None:
        raise SystemExit(f"{flop}/CLK is on no net of {def_file}")
    nets[old] = clock.sub("", nets[old], count=1)
    target = nets[gated[gate]]
    head = re.match(r"\s*- \S+", target).end()
    nets[gated[gate]] = f"{target[:head]} ( {flop} CLK ){target[head:]}"
    write_def_parts(out, parts, [match.group(0) for match in STATEMENT.finditer(parts[2])], nets)
    print(f"{flop} {gate}")


def far_spare_clock(def_file, out, prefix, reach):
    """Write a copy of a DEF in which the first spare flop, by name, hangs on a clock leaf whose
    functional registers all stand farther than reach (um, Manhattan between placement points)
    from it. The leaf is the nearest such buffer-driven leaf outside the register clock gates.
    Print the flop, the net, the distance to its nearest register and the reach."""
    parts = def_parts(def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", parts[0]).group(1))
    places = {}
    for match in STATEMENT.finditer(parts[2]):
        fields = match.group(0).split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(0))
        if place:
            places[fields[1]] = (fields[2], int(place.group(1)) / units, int(place.group(2)) / units)
    flops = sorted(name for name, (master, _, _) in places.items() if name.startswith(prefix) and master.startswith("SDF"))
    if not flops:
        raise SystemExit(f"{def_file} holds no spare flop")
    flop = flops[0]
    _, flop_x, flop_y = places[flop]

    # Clock nets with their driver and the registers that they clock
    nets = [match.group(0) for match in STATEMENT.finditer(parts[6])]
    clock = re.compile(r"\(\s*%s\s+CLK\s*\)" % re.escape(flop))
    old = next((index for index, statement in enumerate(nets) if clock.search(statement)), None)
    if old is None:
        raise SystemExit(f"{flop}/CLK is on no net of {def_file}")
    driver = {}
    clock_input = {}
    registers = {}
    for index, statement in enumerate(nets):
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if instance not in places:
                continue
            master = places[instance][0]
            if pin in ("Y", "GCLK") and re.match(r"(BUF|ICG)", master):
                driver[index] = instance
            elif pin in ("A", "CLK") and re.match(r"(BUF|ICG)", master):
                clock_input[instance] = index
            elif pin == "CLK" and re.match(r"(ASYNC_DFF|DFF|SDF|DHL|DLL)", master) and not instance.startswith(prefix):
                registers.setdefault(index, []).append(instance)

    def behind_register_gate(index):
        seen = set()
        while index in driver and index not in seen:
            seen.add(index)
            cell = driver[index]
            if places[cell][0].startswith("ICG") and not cell.endswith("_clock_gate.u_icg"):
                return True
            index = clock_input.get(cell)
        return False

    candidates = []
    for index, found in registers.items():
        if not re.search(r"\+ USE CLOCK\b", nets[index]) or not places.get(driver.get(index), ("",))[0].startswith("BUF"):
            continue
        nearest = min(abs(places[name][1] - flop_x) + abs(places[name][2] - flop_y) for name in found)
        if nearest > float(reach) and index != old and not behind_register_gate(index):
            candidates.append((nearest, index))
    if not candidates:
        raise SystemExit(f"{def_file} has no clock leaf beyond {reach} um of {flop}")
    nearest, target = min(candidates)

    nets[old] = clock.sub("", nets[old], count=1)
    head = re.match(r"\s*- \S+", nets[target]).end()
    nets[target] = f"{nets[target][:head]} ( {flop} CLK ){nets[target][head:]}"
    write_def_parts(out, parts, [match.group(0) for match in STATEMENT.finditer(parts[2])], nets)
    name = re.match(r"\s*- (\S+)", nets[target]).group(1)
    print(f"{flop} {name} {nearest:.2f} {float(reach):g}")


# A short script for the layout tool, which ties a spare flop's clock pin back to the tie net on
# its data pin. The flop and the net are don't-touch, so both are released for the change.
TIE_CLOCK_TCL = """read_db $::env(DAMAGE_ODB)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match "$::env(DAMAGE_PREFIX)*" [$inst getName]] && [string match "SDF*" [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
if {[llength $flops] == 0} {
  error "no spare flop"
}
set inst [$block findInst [lindex [lsort $flops] 0]]
set low [[$inst findITerm D] getNet]
$inst setDoNotTouch 0
$low setDoNotTouch 0
[$inst findITerm CLK] disconnect
[$inst findITerm CLK] connect $low
write_db $::env(DAMAGE_OUT)
puts "DAMAGED [$inst getName] [$low getName]"
"""


def tie_spare_clock(command, odb, out, prefix):
    """Write a copy of a database in which the first spare flop, by name, has its clock pin tied low again."""
    script = os.path.join(os.path.dirname(os.path.abspath(out)), "tie_spare_clock.tcl")
    with open(script, "w") as handle:
        handle.write(TIE_CLOCK_TCL)
    status, text = layout_tool(command, script, out + ".log", 900, DAMAGE_ODB=odb, DAMAGE_OUT=out, DAMAGE_PREFIX=prefix)
    match = re.search(r"^DAMAGED (\S+) (\S+)$", text, re.M)
    if status != 0 or not match or not os.path.isfile(out):
        raise SystemExit(f"the damaged copy was not written ({outcome(status)}), see {out}.log")
    print(match.group(1))
