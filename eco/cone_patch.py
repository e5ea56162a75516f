#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists.

The old and the new netlist come from the same synthesis script, so logic
that the RTL change did not touch comes out with the same structure. Every
net of both is given a structural signature (registers and ports by name,
gates by function and inputs, buffers passed through). A register, macro or
output port whose input signature changed is a changed sink; its new fan-in
cone is built in the routed database from the nets whose signatures the old
netlist already has, and only the rest is added. Gates left driving nothing
are removed. The result is a Tcl edit script for the router's database and a
report.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(sg13g2_s?dfr|sg13g2_s?df|sg13g2_s?lgcp|sg13g2_dl|RM_)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
DELAY = re.compile(r"^sg13g2_dlygate")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
SYMMETRIC = re.compile(r"^sg13g2_(and|or|nand|nor|xor|xnor)\d_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
MAX_LOADS = 8
SHIELD_LOADS = 3


# Netlists
class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of_net = {}
        self.read(path, directions)

    def read(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:]
        assigns = re.findall(r"^\s*assign\b", body, flags=re.M)
        if assigns:
            raise SystemExit(f"cone_patch: {path} has assign statements, which this reader does not take")
        for kind, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, flags=re.M):
            for name in [n.strip() for n in names.split(",") if n.strip()]:
                bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
                for bit in bits:
                    (self.inputs if kind == "input" else self.outputs).append(bit)
        for match in re.finditer(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, flags=re.M | re.S):
            master, name, pins = match.group(1), match.group(2), match.group(3)
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = unescape(name)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [normalize(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = normalize(net)
            self.instances[name] = (master, connections)
        for name, (master, connections) in self.instances.items():
            pins = directions.get(master)
            if pins is None:
                raise SystemExit(f"cone_patch: no LEF view of {master}")
            for pin, net in connections.items():
                direction = pins.get(pin)
                if direction is None:
                    raise SystemExit(f"cone_patch: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)
        for port in self.outputs:
            self.port_of_net.setdefault(port, []).append(port)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def normalize(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    if re.fullmatch(r"1'b[01]", net):
        return net
    return net


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# Liberty functions of the combinational cells, as Python expressions
def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        text = open(path).read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*?)function\s*:\s*\"([^\"]+)\"", body):
                expression = pin.group(3).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(name, {})[pin.group(1)] = compile(expression, name, "eval")
    return functions


# Random simulation of both netlists, registers and ports driven alike, so
# that nets of equal function get equal value vectors
class Simulation:
    WIDTH = 8192

    def __init__(self, netlist, functions, seed_values, width=None):
        self.netlist = netlist
        self.functions = functions
        self.seed_values = seed_values
        self.values = {}
        self.mask = (1 << (width or self.WIDTH)) - 1

    def source(self, key):
        if key not in self.seed_values:
            import random
            generator = random.Random(hash(key) & 0xFFFFFFFF)
            self.seed_values[key] = generator.getrandbits(self.WIDTH)
        return self.seed_values[key]

    def of(self, net):
        if net in self.values:
            return self.values[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        driver = self.netlist.driver.get(net)
        if driver is None:
            value = 0
        elif driver[0] == "":
            value = self.source(("port", driver[1]))
        else:
            name, pin = driver
            master, connections = self.netlist.instances[name]
            if SEQUENTIAL.match(master):
                value = self.source(("register", name, pin))
            else:
                expression = self.functions[master][pin]
                inputs = {p: self.of(n) for p, n in connections.items() if p != pin}
                value = eval(expression, {}, inputs) & self.mask
        self.values[net] = value
        return value


# Registers and ports that a net depends on, up to a limit that keeps an
# exhaustive truth table small
SUPPORT_LIMIT = 18


class Support:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        if net in ("1'b0", "1'b1"):
            result = frozenset()
        else:
            driver = self.netlist.driver.get(net)
            if driver is None:
                result = None
            elif driver[0] == "":
                result = frozenset([("port", driver[1])])
            else:
                name, pin = driver
                master, connections = self.netlist.instances[name]
                if SEQUENTIAL.match(master):
                    result = frozenset([("register", name, pin)])
                else:
                    result = frozenset()
                    for input_pin, input_net in connections.items():
                        if input_pin == pin:
                            continue
                        part = self.of(input_net)
                        if part is None:
                            result = None
                            break
                        result = result | part
                        if len(result) > SUPPORT_LIMIT:
                            result = None
                            break
        self.memo[net] = result
        return result


def truth_pattern(index, width):
    """Bit j of the pattern is bit index of j, over width = 2^k rows."""
    half = 1 << index
    block = ((1 << half) - 1) << half
    period = half * 2
    return block * (((1 << width) - 1) // ((1 << period) - 1))


# Structural signatures
class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.table = {}
        self.keys = []

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
            self.keys.append(key)
        return self.table[key]

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        if net in ("1'b0", "1'b1"):
            key = ("const", net)
        elif net not in self.netlist.driver:
            key = ("undriven", net)
        else:
            name, pin = self.netlist.driver[net]
            if name == "":
                key = ("port", pin)
            else:
                master, connections = self.netlist.instances[name]
                if SEQUENTIAL.match(master):
                    key = ("register", name, pin)
                elif TIE.match(master):
                    key = ("const", "1'b1" if "hi" in master else "1'b0")
                elif BUFFER.match(master) or DELAY.match(master):
                    self.memo[net] = self.of(connections["A"])
                    return self.memo[net]
                elif INVERTER.match(master):
                    inner = self.of(connections["A"])
                    inner_key = self.keys[inner]
                    if inner_key[0] == "gate" and inner_key[1] == "sg13g2_inv":
                        # An inverter pair passes its input
                        self.memo[net] = inner_key[3][0]
                        return self.memo[net]
                    key = ("gate", "sg13g2_inv", "Y", (inner,))
                else:
                    inputs = [(p, self.of(n)) for p, n in connections.items() if n != net and p != pin]
                    key = ("gate", function(master), pin, canonical(master, inputs))
        value = self.intern(key)
        self.memo[net] = value
        return value


def function(master):
    return re.sub(r"_\d+$", "", master)


def canonical(master, inputs):
    if SYMMETRIC.match(master):
        return tuple(sorted(signature for _, signature in inputs))
    groups = defaultdict(list)
    for pin, signature in inputs:
        match = re.fullmatch(r"([A-Z])(\d)", pin)
        if match and master.split("_")[1][:1] in ("a", "o"):
            groups[match.group(1)].append(signature)
        else:
            groups[pin].append(signature)
    return tuple((group, tuple(sorted(members))) for group, members in sorted(groups.items()))


def sinks(netlist):
    for name, (master, connections) in netlist.instances.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, net in connections.items():
            if netlist.driver.get(net) != (name, pin):
                yield (name, pin), net
    for port in netlist.outputs:
        yield ("", port), port


# The routed database, read from its netlist and DEF
class Layout:
    def __init__(self, netlist_path, def_path, directions):
        self.netlist = Netlist(netlist_path, directions)
        self.locations = {}
        self.read_def(def_path)

    def read_def(self, path):
        inside = False
        units = 1000.0
        for line in open(path):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    self.locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
        self.units = units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout-netlist", required=True, help="netlist written from the routed database")
    parser.add_argument("--layout-def", required=True, help="DEF of the routed database")
    parser.add_argument("--chains", required=True, help="scan chains of the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="views with the cells' functions")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True, help="edit script to write")
    parser.add_argument("--chains-out", required=True, help="scan chains after the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--new-cells", required=True, help="list of the cells that the patch adds")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout = Layout(args.layout_netlist, args.layout_def, directions)
    routed = layout.netlist

    functions = read_functions(args.liberty)
    seeds = {}
    old_values = Simulation(old, functions, seeds)
    new_values = Simulation(new, functions, seeds)

    old_signatures = Signatures(old)
    new_signatures = Signatures(new)
    # New and old share one table, so equal keys give equal numbers
    new_signatures.table = old_signatures.table
    new_signatures.keys = old_signatures.keys

    # Nets of the old netlist by structure and by value, where the layout still has them.
    # Equal value vectors only nominate a net; it is taken when an exhaustive
    # truth table over its registers and ports proves it equal.
    old_by_signature = defaultdict(list)
    old_by_value = defaultdict(list)
    for net in list(old.driver):
        candidate = layout_net(old, routed, net)
        if candidate is None:
            continue
        signature = old_signatures.of(net)
        old_by_signature[signature].append(candidate)
        old_by_value[old_values.of(net)].append((net, candidate))
    old_support = Support(old)
    new_support = Support(new)
    routed_values = Simulation(routed, functions, seeds)
    routed_support = Support(routed)

    # The router's repairs may rebuild a gate under its old name with the
    # other polarity, so a net of the layout is taken only where it carries
    # the new net's function in the layout itself
    def carried(new_net, layout):
        if layout[0] != "net" or layout[1] not in routed.driver:
            return False
        if routed_values.of(layout[1]) != new_values.of(new_net):
            return False
        support = new_support.of(new_net)
        if support is None:
            return True
        if support != routed_support.of(layout[1]):
            return False
        width = 1 << len(support)
        values = {key: truth_pattern(index, width) for index, key in enumerate(sorted(support))}
        return (Simulation(routed, functions, dict(values), width).of(layout[1])
                == Simulation(new, functions, dict(values), width).of(new_net))

    def exactly_equal(new_net, old_net):
        support = new_support.of(new_net)
        if support is None or support != old_support.of(old_net):
            return False
        width = 1 << len(support)
        values = {key: truth_pattern(index, width) for index, key in enumerate(sorted(support))}
        old_table = Simulation(old, functions, dict(values), width)
        new_table = Simulation(new, functions, dict(values), width)
        return old_table.of(old_net) == new_table.of(new_net)

    # Changed and new sinks
    changed = []
    new_registers = []
    for (name, pin), net in sinks(new):
        if name and name not in old.instances:
            if name not in [r for r in new_registers]:
                new_registers.append(name)
            changed.append(((name, pin), net))
            continue
        if name:
            old_net = old.instances[name][1].get(pin)
        else:
            old_net = pin
        if old_net is None:
            changed.append(((name, pin), net))
        elif old_signatures.of(old_net) != new_signatures.of(net) and old_values.of(old_net) != new_values.of(net):
            changed.append(((name, pin), net))
    removed_registers = [name for name, (master, _) in old.instances.items()
                         if SEQUENTIAL.match(master) and name not in new.instances]
    if removed_registers:
        raise SystemExit(f"cone_patch: the patch removes registers, which this script does not do: {removed_registers[:5]}")
    new_registers = sorted(set(new_registers))

    with open(args.report + ".sinks", "w") as listing:
        for (name, pin), net in changed:
            listing.write(f"{name} {pin}\n")

    # Building the new cones
    edits = Edits(args.prefix, routed, layout, directions)
    for name in new_registers:
        master = new.instances[name][0]
        edits.new_register(name, scan_twin(master))

    def realize(net):
        if net in edits.realized:
            return edits.realized[net]
        signature = new_signatures.of(net)
        value = new_values.of(net)
        candidate = None
        for layout in old_by_signature.get(signature, []):
            if carried(net, layout):
                candidate = layout
                edits.reused_structure += 1
                break
        if candidate is None:
            for old_net, layout in old_by_value.get(value, []):
                if exactly_equal(net, old_net) and carried(net, layout):
                    candidate = layout
                    edits.reused_function += 1
                    break
        if candidate is not None:
            result = ("old", candidate)
        else:
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f"cone_patch: new net {net} has no driver")
            name, pin = driver
            if name == "":
                raise SystemExit(f"cone_patch: input port {pin} of the new netlist is not in the old one")
            master, connections = new.instances[name]
            if name in edits.created_registers:
                result = ("new", edits.register_output(name, pin))
            elif SEQUENTIAL.match(master):
                raise SystemExit(f"cone_patch: register {name} is needed but neither old nor new")
            elif TIE.match(master):
                result = ("new", edits.tie(master))
            else:
                cell = edits.new_cell(master, name)
                output = edits.new_net()
                edits.connect(cell, pin, output)
                edits.realized[net] = ("new", output)
                for input_pin, input_net in connections.items():
                    if input_pin == pin:
                        continue
                    edits.connect(cell, input_pin, realize(input_net))
                result = ("new", output)
        edits.realized[net] = result
        return result

    for (name, pin), net in changed:
        edits.reconnect(name, pin, realize(net))
    for name in new_registers:
        edits.register_output(name, "Q")
        edits.connect(name, "SCE", ("old", ("net", scan_enable(routed))))

    edits.remove_dead()
    edits.place()
    edits.resolve()
    edits.stitch(args.chains, args.chains_out, new_registers)
    edits.write(args.tcl)
    with open(args.new_cells, "w") as listing:
        for name in edits.cells:
            listing.write(escape(name) + "\n")

    with open(args.report, "w") as report:
        report.write(f"changed sinks {len(changed)}\n")
        report.write(f"new registers {len(new_registers)}\n")
        report.write(f"cells added {len(edits.cells)}\n")
        report.write(f"cells removed {len(edits.removed)}\n")
        report.write(f"nets touched {len(edits.touched)}\n")
        report.write(f"buffers taking new loads off old nets {edits.shields}\n")
        report.write(f"buffers splitting full nets {edits.splits}\n")
        for (name, pin), net in changed:
            report.write(f"sink {name or '(port)'} {pin}\n")
        for name in new_registers:
            report.write(f"new register {name}\n")
        for name, master in sorted(edits.cells.items()):
            report.write(f"added {name} {master} {edits.origins.get(name, name)}\n")
        for name in sorted(edits.removed):
            report.write(f"removed {name} {routed.instances[name][0]}\n")
    print(f"cone_patch: {len(changed)} changed sinks, {len(new_registers)} new registers, "
          f"{len(edits.cells)} cells added, {len(edits.removed)} removed, {len(edits.touched)} nets touched")


def scan_twin(master):
    twins = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
    if master not in twins:
        raise SystemExit(f"cone_patch: no scan twin for {master}")
    return twins[master]


def scan_enable(routed):
    return "scan_en"


def layout_net(old, routed, net):
    """The routed database's net that carries an old net, through removed buffers."""
    for _ in range(50):
        driver = old.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "":
            return ("net", pin)
        if name in routed.instances and pin in routed.instances[name][1]:
            return ("net", routed.instances[name][1][pin])
        master, connections = old.instances[name]
        if BUFFER.match(master):
            net = connections["A"]
            continue
        return None
    return None


class Edits:
    def __init__(self, prefix, routed, layout, directions):
        self.prefix = prefix
        self.routed = routed
        self.layout = layout
        self.directions = directions
        self.cells = {}
        self.created_registers = {}
        self.nets = []
        self.connections = []
        self.disconnections = set()
        self.removed = set()
        self.touched = set()
        self.realized = {}
        self.counter = 0
        self.outputs_of = defaultdict(dict)
        self.ties = {}
        self.added_loads = defaultdict(int)
        self.conflicts = []
        self.origins = {}
        self.split_nets = {}
        self.split_origin = {}
        self.splits = 0
        self.shields = 0
        self.reused_structure = 0
        self.reused_function = 0

    def new_cell(self, master, origin):
        self.counter += 1
        name = f"{self.prefix}{self.counter}"
        self.cells[name] = master
        self.origins[name] = origin
        return name

    def new_register(self, name, master):
        self.cells[name] = master
        self.created_registers[name] = master

    def register_output(self, name, pin):
        if pin not in self.outputs_of[name]:
            net = self.new_net()
            self.connections.append((name, pin, ("new", net)))
            self.outputs_of[name][pin] = net
        return self.outputs_of[name][pin]

    def tie(self, master):
        if master not in self.ties:
            cell = self.new_cell(master, "tie")
            net = self.new_net()
            self.connect(cell, "L_HI" if "hi" in master else "L_LO", ("new", net))
            self.ties[master] = net
        return self.ties[master]

    def new_net(self):
        net = f"{self.prefix}net_{len(self.nets) + 1}"
        self.nets.append(net)
        return net

    def connect(self, cell, pin, source):
        if isinstance(source, str):
            source = ("new", source)
        self.connections.append((cell, pin, source))

    def reconnect(self, name, pin, source):
        if name == "":
            raise SystemExit(f"cone_patch: output port {pin} changes, which this script does not do")
        if name not in self.created_registers:
            old_net = self.routed.instances[name][1].get(pin)
            if old_net is not None:
                self.disconnections.add((name, pin))
                self.touched.add(old_net)
        self.connect(name, pin, source)

    # Gates whose outputs no longer reach a live load
    def remove_dead(self):
        routed = self.routed
        removed = set()

        new_loads = defaultdict(int)
        for cell, pin, source in self.connections:
            if source[0] == "old":
                new_loads[source[1][1]] += 1

        def live_loads(net):
            count = new_loads.get(net, 0)
            for name, pin in routed.loads.get(net, []):
                if name in removed or (name, pin) in self.disconnections:
                    continue
                if PHYSICAL.match(routed.instances[name][0]):
                    continue
                count += 1
            return count

        queue = [routed.instances[name][1][pin] for name, pin in self.disconnections]
        while queue:
            net = queue.pop()
            if live_loads(net) > 0 or net in routed.outputs:
                continue
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "" or driver[0] in removed:
                continue
            name = driver[0]
            master, connections = routed.instances[name]
            if SEQUENTIAL.match(master) or TIE.match(master) or PHYSICAL.match(master):
                continue
            outputs = [n for p, n in connections.items() if self.directions[master][p] == "OUTPUT"]
            if any(n != net and live_loads(n) > 0 for n in outputs):
                continue
            removed.add(name)
            for pin, input_net in connections.items():
                if input_net not in outputs:
                    queue.append(input_net)
        self.removed = removed
        for name in removed:
            for pin, net in routed.instances[name][1].items():
                self.touched.add(net)
        # Nets of the old netlist that a new cone uses must not be among the removed
        for cell, pin, source in self.connections:
            if source[0] == "old" and source[1][0] == "net":
                driver = routed.driver.get(source[1][1])
                if driver and driver[0] in removed:
                    raise SystemExit(f"cone_patch: {cell}/{pin} uses {source[1][1]}, whose driver is removed")

    # A first place for each new cell: the mean of the pins it connects to
    def place(self):
        locations = self.layout.locations
        routed = self.routed
        driver_of = {}
        for cell, pin, source in self.connections:
            if cell in self.cells and source[0] == "new" and self.directions[self.cells[cell]].get(pin) == "OUTPUT":
                driver_of[source[1]] = cell
        anchors = defaultdict(list)
        links = defaultdict(set)
        for cell, pin, source in self.connections:
            if source[0] == "old":
                point = self.root_location(source[1])
                if point and cell in self.cells:
                    anchors[cell].append(point)
            else:
                driver = driver_of.get(source[1])
                if driver is None or driver == cell:
                    continue
                if cell in self.cells:
                    links[cell].add(driver)
                    links[driver].add(cell)
                elif cell in locations:
                    anchors[driver].append(locations[cell])
        xs = [p[0] for p in locations.values()]
        ys = [p[1] for p in locations.values()]
        centre = (sum(xs) / len(xs), sum(ys) / len(ys))
        position = {}
        for cell in self.cells:
            points = anchors.get(cell) or [centre]
            position[cell] = mean(points)
        for _ in range(30):
            position = {cell: mean(list(anchors.get(cell, [])) + [position[o] for o in links[cell]]) or position[cell]
                        for cell in self.cells}
        self.position = position

    def root_location(self, source):
        kind, value = source
        net = value
        driver = self.routed.driver.get(net)
        if driver and driver[0] in self.layout.locations:
            return self.layout.locations[driver[0]]
        loads = [self.layout.locations[n] for n, p in self.routed.loads.get(net, []) if n in self.layout.locations]
        return mean(loads) if loads else None

    # Each load on an old signal takes the copy of it, through buffers, that
    # lies nearest and still has room for a load; a clock pin takes a leaf net
    def resolve(self):
        routed = self.routed
        locations = self.layout.locations
        resolved = []
        for cell, pin, source in self.connections:
            if source[0] != "old":
                resolved.append((cell, pin, source))
                continue
            root = source[1][1]
            where = self.position.get(cell) or locations.get(cell)
            clock = pin == "CLK" or (pin == "GATE" and False)
            best = None
            if pin == "SCE":
                candidates = sorted({connections["SCE"] for master, connections in routed.instances.values()
                                     if "SCE" in connections and SEQUENTIAL.match(master)})
            else:
                candidates = copies(routed, root)
            candidates = candidates + [net for net, origin in self.split_origin.items() if origin in candidates]
            for net in candidates:
                driver = routed.driver.get(net)
                if driver and driver[0] in self.removed:
                    continue
                loads = sum(1 for n, p in routed.loads.get(net, []) if n not in self.removed
                            and (n, p) not in self.disconnections
                            and not PHYSICAL.match(routed.instances[n][0])) + self.added_loads[net]
                if loads >= MAX_LOADS:
                    continue
                if clock and not any(routed.instances[n][0].startswith("sg13g2_sdf") for n, p in routed.loads.get(net, [])):
                    continue
                point = self.root_location(("net", net)) or where
                distance = abs(point[0] - where[0]) + abs(point[1] - where[1])
                if best is None or distance < best[0]:
                    best = (distance, net)
            if best is None and not clock and pin != "SCE":
                best = (0.0, self.split(candidates, where, resolved))
            if best is None:
                raise SystemExit(f"cone_patch: no copy of {root} with room for {cell}/{pin}")
            self.added_loads[best[1]] += 1
            self.touched.add(best[1])
            resolved.append((cell, pin, ("old", ("net", best[1]))))
        self.connections = self.shield(resolved)

    # Several new loads on one old net go behind a new buffer of their own, so
    # that the old net, which may be on a critical path, takes one load only
    def shield(self, resolved):
        groups = defaultdict(list)
        for index, (cell, pin, source) in enumerate(resolved):
            if source[0] == "old" and pin not in ("CLK", "GATE", "SCE", "SCD"):
                groups[source[1][1]].append(index)
        for net, indices in groups.items():
            if len(indices) < SHIELD_LOADS:
                continue
            for first in range(0, len(indices), MAX_LOADS - 1):
                chunk = indices[first:first + MAX_LOADS - 1]
                points = [self.position.get(resolved[i][0]) or self.layout.locations.get(resolved[i][0])
                          for i in chunk]
                buffer = self.new_cell("sg13g2_buf_4", "shield")
                output = self.new_net()
                self.position[buffer] = mean(points)
                for i in chunk:
                    cell, pin, source = resolved[i]
                    resolved[i] = (cell, pin, ("new", output))
                resolved.append((buffer, "A", ("old", ("net", net))))
                resolved.append((buffer, "X", ("new", output)))
                self.added_loads[net] -= len(chunk) - 1
                self.shields += 1
        return resolved

    # Every copy of a signal is at its fanout limit: a new buffer takes over the
    # nearest load of the nearest copy and gives the new load room
    def split(self, candidates, where, resolved):
        routed = self.routed
        locations = self.layout.locations
        # A new load already on a copy moves first, so that old loads stay
        moved = None
        for index, (cell, pin, source) in enumerate(resolved):
            if source[0] == "old" and source[1][1] in candidates and pin not in ("CLK", "GATE", "SCE"):
                point = self.position.get(cell) or locations.get(cell)
                distance = abs(point[0] - where[0]) + abs(point[1] - where[1])
                if moved is None or distance < moved[0]:
                    moved = (distance, index, point)
        if moved is not None:
            _, index, point = moved
            cell, pin, source = resolved[index]
            net = source[1][1]
            buffer = self.new_cell("sg13g2_buf_2", "split")
            output = self.new_net()
            self.position[buffer] = ((point[0] + where[0]) / 2, (point[1] + where[1]) / 2)
            resolved[index] = (cell, pin, ("new", output))
            resolved.append((buffer, "A", ("old", ("net", net))))
            resolved.append((buffer, "X", ("new", output)))
            self.split_origin[output] = net
            self.added_loads[output] = 1
            self.splits += 1
            return output
        best = None
        for net in candidates:
            for name, pin in routed.loads.get(net, []):
                if name in self.removed or (name, pin) in self.disconnections or name not in locations:
                    continue
                master = routed.instances[name][0]
                if PHYSICAL.match(master) or (SEQUENTIAL.match(master) and pin in ("CLK", "GATE")):
                    continue
                x, y = locations[name]
                distance = abs(x - where[0]) + abs(y - where[1])
                if best is None or distance < best[0]:
                    best = (distance, net, name, pin)
        if best is None:
            raise SystemExit(f"cone_patch: no load to move off {candidates[0]}")
        _, net, name, pin = best
        buffer = self.new_cell("sg13g2_buf_2", "split")
        output = self.new_net()
        x, y = locations[name]
        self.position[buffer] = ((x + where[0]) / 2, (y + where[1]) / 2)
        resolved.append((buffer, "A", ("old", ("net", net))))
        resolved.append((buffer, "X", ("new", output)))
        self.disconnections.add((name, pin))
        resolved.append((name, pin, ("new", output)))
        self.touched.add(net)
        self.split_nets[output] = 1
        self.split_origin[output] = net
        self.added_loads[output] = 1
        self.splits += 1
        return output

    # New registers join the core chain of their band, after the nearest flop
    def stitch(self, chains_path, chains_out, new_registers):
        chains = []
        for line in open(chains_path):
            words = line.split()
            if words:
                chains.append([words[0], words[1], words[3:]])
        locations = self.layout.locations
        routed = self.routed
        for name in new_registers:
            x, y = self.position[name]
            best = None
            for index, chain in enumerate(chains):
                if chain[0].startswith("scan_tx"):
                    continue
                for place, flop in enumerate(chain[2][:-1]):
                    if flop not in locations:
                        continue
                    fx, fy = locations[flop]
                    distance = abs(fx - x) + abs(fy - y)
                    if best is None or distance < best[0]:
                        best = (distance, index, place)
            _, index, place = best
            chains[index][2].insert(place + 1, name)
        for chain in chains:
            flops = chain[2]
            for place in range(1, len(flops)):
                flop, previous = flops[place], flops[place - 1]
                if flop not in self.created_registers and previous not in self.created_registers:
                    continue
                if previous in self.created_registers:
                    source = ("new", self.register_output(previous, "Q"))
                else:
                    source = ("fixed", routed.instances[previous][1]["Q"])
                if flop not in self.created_registers:
                    self.disconnections.add((flop, "SCD"))
                    self.touched.add(routed.instances[flop][1]["SCD"])
                self.connections.append((flop, "SCD", source))
                if source[0] == "fixed":
                    self.touched.add(source[1])
        with open(chains_out, "w") as out:
            for chain in chains:
                out.write(f"{chain[0]} {chain[1]} {len(chain[2])} {' '.join(chain[2])}\n")

    def write(self, path):
        with open(path, "w") as tcl:
            tcl.write("# Generated by eco/cone_patch.py: the functional patch of the routed block\n")
            tcl.write(PROCS)
            for name in sorted(self.removed):
                tcl.write(f"eco_remove {{{escape(name)}}}\n")
            for net in self.nets:
                tcl.write(f"eco_net {net}\n")
            for name, master in self.cells.items():
                x, y = self.position[name]
                tcl.write(f"eco_cell {master} {{{escape(name)}}} {x:.3f} {y:.3f}\n")
            for name, pin in sorted(self.disconnections):
                tcl.write(f"eco_disconnect {{{escape(name)}}} {pin}\n")
            for cell, pin, source in self.connections:
                tcl.write(f"eco_connect {{{escape(cell)}}} {pin} {{{escape(source[1] if source[0] == 'new' else source[1] if source[0] == 'fixed' else source[1][1])}}}\n")
            tcl.write("eco_sweep_nets\n")
            tcl.write("set eco_new_registers {\n")
            for name in self.created_registers:
                tcl.write(f"  {{{escape(name)}}}\n")
            tcl.write("}\n")
            tcl.write("eco_touched {\n")
            for net in sorted(self.touched):
                tcl.write(f"  {{{escape(net)}}}\n")
            tcl.write("}\n")


def mean(points):
    points = [p for p in points if p]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def copies(routed, root):
    """A net and every net that carries its value through buffers, delay cells and inverter pairs."""
    found = [root]
    queue = [root]
    while queue:
        net = queue.pop()
        for name, pin in routed.loads.get(net, []):
            master, connections = routed.instances[name]
            outputs = []
            if BUFFER.match(master) or DELAY.match(master):
                outputs = [connections.get("X")]
            elif INVERTER.match(master):
                inverted = connections.get("Y")
                for second, _ in routed.loads.get(inverted, []):
                    if INVERTER.match(routed.instances[second][0]):
                        outputs.append(routed.instances[second][1].get("Y"))
            for output in outputs:
                if output and output not in found:
                    found.append(output)
                    queue.append(output)
    return found


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def source_text(source):
    if source[0] == "new":
        return f"new {source[1]}"
    kind, value = source[1]
    if kind == "port":
        return f"port {{{escape(value)}}}"
    return f"net {{{escape(value)}}}"


PROCS = r"""
set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_touched_nets {}
proc eco_find_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}
proc eco_find_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}
proc eco_remove {name} {
  odb::dbInst_destroy [eco_find_inst $name]
}
proc eco_net {name} {
  odb::dbNet_create $::eco_block $name
}
proc eco_cell {master name x y} {
  set cell [$::eco_db findMaster $master]
  if {$cell eq "NULL"} { error "eco: no master $master" }
  set inst [odb::dbInst_create $::eco_block $cell $name]
  set units [$::eco_block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}
proc eco_disconnect {name pin} {
  [[eco_find_inst $name] findITerm $pin] disconnect
}
proc eco_connect {name pin net} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  $iterm connect [eco_find_net $net]
}
proc eco_touched {names} {
  set ::eco_touched_nets $names
}
proc eco_sweep_nets {} {
  set swept 0
  foreach net [$::eco_block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr swept
    }
  }
  puts "eco: $swept nets left without pins removed"
}
"""


if __name__ == "__main__":
    main()
