#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
STATE_CELL = re.compile(r"(SDF|DFF|ICG|DHL|DLL|TIE|fake)")
PASS_CELL = re.compile(r"(BUF|HB|INV)")

# The egress pipeline's last stage holds the operation that reaches the beat assembly. Its
# packed fields, from bit 14 down: valid, read, place[2:0], slot[5:0], the two half enables,
# end_beat and end_packet. Place 1 is the header.
ARRIVAL = r"u_stream.u_egress.operation_pipe[5][{bit}]"
VALID_BIT = 14
PLACE_BITS = (12, 11, 10)
PLACE_HEADER = 1
QUEUE_BIT9 = r"u_stream.u_egress.u_queue.storage[{entry}][9]"
QUEUE_DEPTH = 9
ERROR_REGISTER = "u_stream.u_ingress.sb_error"
RESET_REGISTER = "reset_stream"
NEARBY_UM = 30.0
TAP_DETOUR_UM = 10.0


def fail(message):
    sys.exit(f"eco plan: {message}")


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.cells, self.pins = {}, {}
        self.ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]+\]\s+)?([^\s;]+)\s*;", body, re.M))
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            cell, name, connections = match.groups()
            if cell in ("input", "output", "wire", "assign", "module"):
                continue
            name = name.lstrip("\\")
            self.cells[name] = cell
            self.pins[name] = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)
                               if net.strip()}
        self.driver, self.loads = {}, collections.defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (self.cells[name].startswith("fake") and pin.startswith("rd_out")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def find(self, prefix):
        """The one instance whose name starts with prefix (synthesis appends the register kind)."""
        found = [name for name in self.cells if name.startswith(prefix)]
        if len(found) != 1:
            fail(f"{len(found)} instances match {prefix}")
        return found[0]

    def family(self, root):
        """Nets equal to root (parity 0) or its complement (parity 1) through buffers and inverters."""
        parity, todo = {root: 0}, [root]
        while todo:
            net = todo.pop()
            for name, pin in self.loads[net]:
                cell = self.cells[name]
                out = self.pins[name].get("Y")
                if PASS_CELL.match(cell) and out and out not in parity:
                    parity[out] = parity[net] ^ cell.startswith("INV")
                    todo.append(out)
        return parity


# LIBERTY FUNCTIONS
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


def evaluate(netlist, functions, net, values, memo):
    if net in values:
        return values[net]
    if net not in memo:
        name, out = netlist.driver[net]
        inputs = {pin: evaluate(netlist, functions, other, values, memo)
                  for pin, other in netlist.pins[name].items() if pin != out}
        expression = functions[netlist.cells[name]][out]
        expression = expression.replace("!", " not ").replace("+", " or ").replace("*", " and ")
        expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"inputs['{m.group(1)}']", expression)
        memo[net] = bool(eval(expression, {"inputs": inputs}))
    return memo[net]


def support(netlist, net, limit):
    leaves, seen, todo = set(), set(), [net]
    while todo:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.driver.get(current)
        if driver is None or STATE_CELL.match(netlist.cells[driver[0]]):
            leaves.add(current)
            if len(leaves) > limit:
                return None
        else:
            todo += [other for pin, other in netlist.pins[driver[0]].items() if pin != driver[1]]
    return leaves


# PLACEMENT AND WIRING
def read_def(path):
    """Each instance's place, and the metal layers of each net's wiring."""
    places, layers = {}, {}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    start = text.index("\nNETS ")
    for statement in text[start:text.index("END NETS", start)].split(";")[:-1]:
        name = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if name:
            metals = re.findall(r"(?:ROUTED|NEW)\s+M(\d)\b", statement)
            layers[name.group(1).replace("\\", "")] = max(map(int, metals), default=0)
    return places, layers


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# SCAN CHAINS
def chains(netlist, count, prefix):
    def next_flop(net):
        found = []
        for name, pin in netlist.loads[net]:
            cell = netlist.cells[name]
            if pin == "SI" and cell.startswith("SDF") and not name.startswith(prefix):
                found.append((name, net))
            elif PASS_CELL.match(cell) and not cell.startswith("INV"):
                found += next_flop(netlist.pins[name]["Y"])
        return found

    result = []
    for index in range(count):
        links, net = [], f"scan_in[{index}]"
        while True:
            found = next_flop(net)
            if not found:
                break
            if len(found) != 1:
                fail(f"chain {index} forks at {net}")
            links.append(found[0])
            net = netlist.pins[found[0][0]]["QN"]
        result.append(links)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-clocks", required=True)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--top-layer", type=int, required=True,
                        help="highest metal of the ECO's routes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    places, top_metal = read_def(args.def_file)
    functions = liberty_functions(args.liberty)
    prefix = args.spare_prefix

    def place(name):
        if name not in places:
            fail(f"{name} is not placed")
        return places[name]

    def pin_place(net):
        ends = [name for name, _ in netlist.loads[net]]
        if net in netlist.driver:
            ends.append(netlist.driver[net][0])
        return [place(name) for name in ends if name in places]

    def nearest(nets, point):
        scored = [(min(distance(p, point) for p in pin_place(net)), net) for net in nets if pin_place(net)]
        if not scored:
            fail("no candidate net is placed")
        return min(scored)

    # A tap's branch joins the net's old wires, and the router may redo them near the joint.
    # A net whose wires stay below the ECO's top layer is taken where one lies within
    # TAP_DETOUR_UM of the nearest, so that the joint cannot move an upper layer.
    def nearest_low(nets, point):
        low = [net for net in nets if top_metal.get(net, 0) <= args.top_layer]
        best = nearest(nets, point)
        if low:
            best_low = nearest(low, point)
            if best_low[0] <= best[0] + TAP_DETOUR_UM:
                return best_low
        return best

    # HEADER BIT 9
    # Every entry of the egress queue and the beat assembly take bit 9 of the merged beat from
    # one net. All its loads move to the new OR gate's output.
    entries = [netlist.find(QUEUE_BIT9.format(entry=entry)) for entry in range(QUEUE_DEPTH)]
    merged = {netlist.pins[entry]["D"] for entry in entries}
    if len(merged) != 1:
        fail(f"the queue entries take bit 9 from {len(merged)} nets")
    merged = merged.pop()
    anchor = place(netlist.driver[merged][0])

    # CLUSTER
    # A cluster whose flop hangs on the ungated clock, which also clocks the egress pipeline,
    # nearest the driver of bit 9
    domains = {}
    for line in open(args.spare_clocks).read().splitlines()[1:]:
        spare, domain, leaf, _ = line.split("\t")
        domains[spare] = (domain, leaf)
    arrival = {bit: netlist.find(ARRIVAL.format(bit=bit)) for bit in (VALID_BIT, *PLACE_BITS)}
    egress_leaf = netlist.pins[arrival[VALID_BIT]]["CLK"]
    if not egress_leaf.startswith("clknet_leaf_") or not egress_leaf.endswith("_clk_core"):
        fail(f"the egress pipeline is clocked by {egress_leaf}, not by a leaf of the ungated clock")
    kinds_needed = ["nor2", "nor2", "or2", "mux", "nand2", "and2", "flop"]

    def cluster_of(name):
        return re.match(re.escape(prefix) + r"(.+?_\d+)_[a-z0-9]+_\d+$", name).group(1)

    clusters = collections.defaultdict(dict)
    for name in netlist.cells:
        if name.startswith(prefix) and not re.search(r"_tie_\d+$", name):
            kind = re.match(r".*_([a-z0-9]+)_\d+$", name).group(1)
            clusters[cluster_of(name)].setdefault(kind, []).append(name)
    candidates = []
    for cluster, kinds in clusters.items():
        flops = kinds.get("flop", [])
        if not flops or domains.get(flops[0], ("",))[0] != "free":
            continue
        if all(len(kinds.get(kind, [])) >= kinds_needed.count(kind) for kind in set(kinds_needed)):
            candidates.append((distance(place(flops[0]), anchor), cluster))
    if not candidates:
        fail("no spare cluster on the ungated clock has the gates needed")
    cluster = min(candidates)[1]
    kinds = clusters[cluster]

    # Each spare is taken only while unused: inputs on its cluster's tie nets, outputs open
    def unused(name):
        for pin, net in netlist.pins[name].items():
            if pin in OUTPUT_PINS:
                if netlist.loads.get(net):
                    return False
            elif pin != "CLK" and not net.startswith(prefix):
                return False
        return True

    def take(kinds_of, kind):
        for name in kinds_of[kind]:
            if unused(name) and name not in taken:
                taken.append(name)
                return name
        fail(f"no unused {kind} left in the cluster")

    taken = []
    register = take(kinds, "flop")
    nor_push = take(kinds, "nor2")
    nor_flag = take(kinds, "nor2")
    or_bit = take(kinds, "or2")
    mux_clear = take(kinds, "mux")
    nand_set = take(kinds, "nand2")
    and_next = take(kinds, "and2")
    centre = place(register)

    # TAPS
    # Not header: the nearest net whose function over the arrival's place bits is place != 1
    place_nets = [netlist.pins[arrival[bit]]["QN"] for bit in PLACE_BITS]
    valid_net = netlist.pins[arrival[VALID_BIT]]["QN"]
    not_header = []
    for net, (name, _) in netlist.driver.items():
        if name not in places or STATE_CELL.match(netlist.cells[name]):
            continue
        if distance(places[name], centre) > NEARBY_UM:
            continue
        leaves = support(netlist, net, 3)
        if not leaves or not leaves <= set(place_nets):
            continue
        agrees = True
        for values in itertools.product((False, True), repeat=3):
            # A flop's QN is the complement of its bit
            bits = {net_: not value for net_, value in zip(place_nets, values)}
            place_value = sum(int(bits[place_nets[k]]) << (2 - k) for k in range(3))
            leaf_values = {net_: value for net_, value in zip(place_nets, values)}
            if evaluate(netlist, functions, net, leaf_values, {}) != (place_value != PLACE_HEADER):
                agrees = False
                break
        if agrees:
            not_header.append(net)
    if not not_header:
        fail(f"no net within {NEARBY_UM} um of the cluster decodes a header place")
    not_header_um, not_header = nearest(not_header, centre)

    # The valid bit has no copy near the queue. The buffer of the cluster nearest the valid
    # flop drives it across, so the flop's own net gets only a short stub.
    valid_place = place(arrival[VALID_BIT])
    buffers = [(distance(place(names[0]), valid_place), names[0], name)
               for name, kinds_of in clusters.items() if name != cluster
               for names in [kinds_of.get("buf", [])] if names and unused(names[0])]
    valid_um, valid_buffer, valid_cluster = min(buffers)
    taken.append(valid_buffer)

    reset_register = netlist.find(RESET_REGISTER)
    reset_family = netlist.family(netlist.pins[reset_register]["QN"])
    not_reset_um, not_reset = nearest_low([net for net, parity in reset_family.items() if parity == 0], centre)

    error_register = netlist.find(ERROR_REGISTER)
    error_family = netlist.family(netlist.pins[error_register]["QN"])
    error_um, not_error = nearest_low([net for net, parity in error_family.items()
                                       if parity == 0 and net not in netlist.ports], centre)

    scan_family = netlist.family("scan_en")
    scan_um, scan_enable = nearest_low([net for net, parity in scan_family.items()
                                        if parity == 0 and net not in netlist.ports], centre)

    # SCAN CHAIN
    # The register joins a chain of the shortest length, between the two flops of that chain
    # nearest the register, and takes the net that fed the second one.
    links = chains(netlist, args.chains, prefix)
    shortest = min(len(chain) for chain in links)
    best = None
    for index, chain in enumerate(links):
        if len(chain) != shortest:
            continue
        for (before_flop, _), (after_flop, after_net) in zip(chain, chain[1:]):
            cost = distance(place(before_flop), centre) + distance(place(after_flop), centre)
            if best is None or cost < best[0]:
                best = (cost, index, before_flop, after_flop, after_net)
    _, chain_index, chain_after, chain_before, chain_net = best

    # CONNECTIONS
    # New nets are named after the flag. Each line moves one pin onto one net. The mux takes
    # each net on a pair of pins that stand side by side in the cell (A1 and A2, B2 and B1),
    # because two nets on neighbouring pins of it left a spacing fault that the router could
    # not mend with the other wires held.
    net_valid = "dropped_valid"
    net_push = "dropped_header_push"
    net_flag = "dropped_header_flag"
    net_bit = "dropped_header_bit9"
    net_clear = "dropped_cleared"
    net_set = "dropped_set"
    net_next = "dropped_next"
    net_state = "dropped_n"
    connections = [
        (valid_buffer, "A", valid_net), (valid_buffer, "Y", net_valid),
        (nor_push, "A", net_valid), (nor_push, "B", not_header), (nor_push, "Y", net_push),
        (nor_flag, "A", not_header), (nor_flag, "B", net_state), (nor_flag, "Y", net_flag),
        (or_bit, "A", merged), (or_bit, "B", net_flag), (or_bit, "Y", net_bit),
        (mux_clear, "A1", net_state), (mux_clear, "A2", net_state), (mux_clear, "B1", net_push),
        (mux_clear, "B2", net_push), (mux_clear, "Y", net_clear),
        (nand_set, "A", not_error), (nand_set, "B", net_clear), (nand_set, "Y", net_set),
        (and_next, "A", not_reset), (and_next, "B", net_set), (and_next, "Y", net_next),
        (register, "D", net_next), (register, "SE", scan_enable), (register, "SI", chain_net),
        (register, "QN", net_state), (chain_before, "SI", net_state),
    ]
    connections += [(name, pin, net_bit) for name, pin in netlist.loads[merged]]
    # A net that only gains pins keeps its wires and gets a branch. A net that loses a pin, and
    # every new net, is routed again whole.
    touched, losing = set(), set()
    for name, pin, net in connections:
        touched.add(net)
        old = netlist.pins[name].get(pin)
        if old and old != net:
            touched.add(old)
            losing.add(old)
    rebuilt = sorted(net for net in touched if net in losing or net not in netlist.driver)
    tapped = sorted(touched - set(rebuilt))
    # The router keeps these to the ECO's layers: every rebuilt net, and each tapped net whose
    # old wires stay below the top layer. Others would lose their upper wires under the range.
    low = sorted(rebuilt + [net for net in tapped if top_metal.get(net, 0) <= args.top_layer])

    def region(name):
        return re.match(re.escape(prefix) + r"([a-z]+)", name).group(1)

    joins = {
        valid_buffer: ("valid bit of the arrival stage", valid_place),
        nor_push: ("header decode", pin_place(not_header)),
        nor_flag: ("header decode", pin_place(not_header)),
        or_bit: ("bit 9 of the merged beat", anchor),
        mux_clear: ("flag register", centre),
        nand_set: ("sb_error register", pin_place(not_error)),
        and_next: ("reset register tree", pin_place(not_reset)),
        register: ("egress queue, bit 9", anchor),
    }
    spares = []
    for name in taken:
        what, where = joins[name]
        where = where if isinstance(where, list) else [where]
        spares.append({
            "name": name,
            "region": region(name),
            "cluster": cluster_of(name),
            "kind": re.match(r".*_([a-z0-9]+)_\d+$", name).group(1),
            "cell": netlist.cells[name],
            "joins": what,
            "distance_um": round(min(distance(place(name), point) for point in where), 2),
            "pins": {pin: net for cell, pin, net in connections if cell == name},
        })
    plan = {
        "register": register,
        "rtl_register": "u_stream.u_egress.dropped",
        "clock": {"domain": domains[register][0], "leaf": domains[register][1]},
        "chain": {"index": chain_index, "after": chain_after, "before": chain_before,
                  "length_before": shortest},
        "taps": {
            "merged_bit9": merged, "not_header": not_header, "not_header_um": round(not_header_um, 2),
            "valid": valid_net, "valid_um": round(valid_um, 2), "not_reset": not_reset,
            "not_reset_um": round(not_reset_um, 2), "not_error": not_error, "not_error_um": round(error_um, 2),
            "scan_enable": scan_enable, "scan_enable_um": round(scan_um, 2),
        },
        "spares": spares,
        "connections": [list(connection) for connection in connections],
        "nets": sorted(touched),
        "nets_rebuilt": rebuilt,
        "nets_tapped": tapped,
        "nets_low": low,
    }
    with open(f"{args.out}/plan.json", "w") as out:
        json.dump(plan, out, indent=1)
    with open(f"{args.out}/connections.tcl", "w") as out:
        out.write("set eco_connections {\n")
        for name, pin, net in connections:
            out.write(f"  {{{name}}} {pin} {{{net}}}\n")
        out.write("}\n")
        out.write("set eco_nets {\n" + "".join(f"  {{{net}}}\n" for net in sorted(touched)) + "}\n")
        out.write("set eco_rebuilt {\n" + "".join(f"  {{{net}}}\n" for net in rebuilt) + "}\n")
        out.write("set eco_low {\n" + "".join(f"  {{{net}}}\n" for net in low) + "}\n")

    print(f"cluster {cluster}, register {register} on {domains[register][1]}")
    for spare in spares:
        print(f"  {spare['name']:32s} {spare['cell']:22s} {spare['distance_um']:6.2f} um  {spare['joins']}")
    print(f"chain {chain_index}: {chain_after} -> {register} -> {chain_before}")
    print(f"{len(connections)} pin connections, {len(touched)} nets touched: {len(rebuilt)} routed again, {len(tapped)} tapped")


if __name__ == "__main__":
    main()
