#!/usr/bin/env python3
"""Functional patch of a routed level from its DEF and the netlist synthesized from the changed RTL.

Writes the edits as router commands: the new and changed registers' fan-in cones, copied from the new
netlist onto the database's own nets, the new registers' scan stitching and antenna diodes, and the
placement that the new cells start from.
"""

import argparse
import collections
import fnmatch
import math
import random
import re
import sys

sys.setrecursionlimit(100000)

REGISTER = re.compile(r"^sg13g2_s?dfr")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
FANOUT_LIMIT = 8


# NETLISTS
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_lef_pins(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.port_names = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words[0], words[1])
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: unparsed statement: {statement[:80]}")
            master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
            if master not in directions:
                raise SystemExit(f"{path}: no pin directions for {master}")
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                value = value.strip()
                if not value:
                    continue
                if value.startswith("{"):
                    bits = [unescape(item) for item in value.strip("{}").split(",")]
                    for number, net in enumerate(reversed(bits)):
                        connections[f"{pin}[{number}]"] = net
                elif pin not in directions[master] and f"{pin}[0]" in directions[master]:
                    connections[f"{pin}[0]"] = unescape(value)
                else:
                    connections[pin] = unescape(value)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def declare(self, kind, text):
        match = re.match(r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", text.strip(), re.S)
        names = [unescape(name) for name in re.split(r",\s*", match.group(4).strip()) if name.strip()]
        for name in names:
            bits = [name]
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def is_leaf(self, name):
        master = self.cells[name][0]
        return bool(REGISTER.match(master) or CLOCK_GATE.match(master)) or not master.startswith("sg13g2_")


# FUNCTIONAL KEYS
# A net's key is its value over a long run of random patterns at the registers, macros, clock gates and
# ports, which match by name between the netlists. Equal keys stand for equal functions: synthesis
# restructures logic that did not change, so gates cannot be matched by their shape. The equivalence
# check of the patched layout proves the result.
PATTERNS = 1 << 18
MASK = (1 << PATTERNS) - 1
SEGMENT = 1024
BIASES = [(1, False), (1, False), (2, False), (2, True), (4, False), (4, True)]   # words ANDed, inverted
SEGMENTS = [(0.0, False), (0.5, False), (0.9, False), (0.97, False), (0.99, False), (0.5, True), (0.9, True), (0.97, True), (0.99, True)]


def read_functions(path):
    functions = collections.defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            if text.strip() == "1":
                text = "ONE"
            names = set(re.findall(r"[A-Za-z_]\w*", text)) - {"ONE"}
            functions[cell][pin] = (compile(text, f"{cell}/{pin}", "eval"), names)
    return functions


class Keys:
    def __init__(self, directions, functions):
        self.directions = directions
        self.functions = functions
        self.leaves = {}

    def leaf(self, item):
        """Patterns of a leaf, in segments of differing bias. In a sparse segment most leaves sit near 0, or
        most near 1, so that a wide OR or a full address decode is seen both ways, where unbiased patterns
        would nearly always give it one value."""
        if item not in self.leaves:
            draw = random.Random(repr(item))
            value = 0
            for segment in range(PATTERNS // SEGMENT):
                sparse, high = random.Random(segment).choice(SEGMENTS)
                if draw.random() < sparse:
                    ones, invert = 8, high
                else:
                    ones, invert = draw.choice(BIASES)
                bits = (1 << SEGMENT) - 1
                for _ in range(ones):
                    bits &= draw.getrandbits(SEGMENT)
                if invert:
                    bits ^= (1 << SEGMENT) - 1
                value |= bits << (segment * SEGMENT)
            self.leaves[item] = value
        return self.leaves[item]

    def of(self, netlist):
        memo = {}

        def key(net):
            if net in memo:
                return memo[net]
            source = netlist.driver.get(net)
            if source is None:
                value = self.leaf(("port", netlist.port_names.get(net, net))) if net in netlist.inputs else 0
            else:
                name, pin = source
                master, connections = netlist.cells[name]
                function = self.functions.get(master, {}).get(pin)
                if netlist.is_leaf(name) or function is None or not function[1] <= set(connections):
                    value = self.leaf(("leaf", name, pin))
                else:
                    values = {p: key(connections[p]) for p in function[1]}
                    value = eval(function[0], {"ONE": MASK}, values) & MASK
            memo[net] = value
            return value

        support = {}

        def leaves(net):
            """The registers, macro pins and ports that a net depends on."""
            if net in support:
                return support[net]
            source = netlist.driver.get(net)
            if source is None:
                found = frozenset([("port", netlist.port_names.get(net, net))]) if net in netlist.inputs else frozenset()
            else:
                name, pin = source
                master, connections = netlist.cells[name]
                function = self.functions.get(master, {}).get(pin)
                if netlist.is_leaf(name) or function is None or not function[1] <= set(connections):
                    found = frozenset([(name, pin)])
                else:
                    found = frozenset().union(*(leaves(connections[p]) for p in function[1]))
            support[net] = found
            return found

        # Two functions that differ only on rare patterns can give equal values, but never on different
        # leaves, so the leaves are part of the key.
        keys = {}
        for net in list(netlist.driver) + list(netlist.loads):
            keys[net] = (key(net), leaves(net))
        return keys


# LAYOUT
class Layout:
    """Cells, places and connections of the routed level, from its DEF."""

    def __init__(self, path):
        self.master = {}
        self.place = {}
        self.raw = {}
        self.nets = {}
        self.pin_net = {}
        self.port_nets = set()
        self.raw_net = {}
        self.ports = {}           # net: (port, direction)
        self.units = 1000
        section = None
        current = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
                section = words[0]
                continue
            elif words[0] == "END":
                section = None
                continue
            if section == "PINS" and words[0] == "-" and "NET" in words and "DIRECTION" in words:
                self.ports[unescape(words[words.index("NET") + 1])] = (unescape(words[1]),
                                                                      words[words.index("DIRECTION") + 1].lower())
            if section == "COMPONENTS" and words[0] == "-":
                name = unescape(words[1])
                self.raw[name] = words[1]
                self.master[name] = words[2]
                if "(" in words:
                    at = words.index("(")
                    self.place[name] = (int(words[at + 1]), int(words[at + 2]))
            elif section == "NETS":
                if words[0] == "-":
                    current = unescape(words[1])
                    self.raw_net[current] = words[1]
                    self.nets[current] = []
                if words[0] == "-":
                    text = line.split("+")[0]
                elif words[0] == "(" and current is not None:
                    text = line
                else:
                    text = ""
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if instance == "PIN":
                        self.port_nets.add(current)
                        continue
                    instance = unescape(instance)
                    self.nets[current].append((instance, pin))
                    self.pin_net[(instance, pin)] = current
                if words[-1] == ";":
                    current = None

    def position(self, name):
        x, y = self.place[name]
        return x / self.units, y / self.units


class LayoutNetlist:
    """The routed level's own netlist, in the form of Netlist."""

    def __init__(self, layout, directions):
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_names = {net: port for net, (port, direction) in layout.ports.items()}
        self.inputs = {net for net, (port, direction) in layout.ports.items() if direction == "input"}
        self.outputs = {port: net for net, (port, direction) in layout.ports.items() if direction == "output"}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                master = layout.master.get(instance)
                if master is None:
                    continue
                if master not in directions:
                    raise SystemExit(f"layout cell {instance}: no pin directions for {master}")
                self.cells.setdefault(instance, (master, {}))[1][pin] = net
                if directions.get(master, {}).get(pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def is_leaf(self, name):
        master = self.cells[name][0]
        return bool(REGISTER.match(master) or CLOCK_GATE.match(master)) or not master.startswith("sg13g2_")


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def centroid(points):
    points = list(points)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def family(name):
    return re.split(r"[\[$]", name, 1)[0]


def index_of(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else 0


# PATCH
class Patch:
    def __init__(self, args):
        lefs = [args.tech_lef, args.cell_lef] + args.lef
        self.directions = read_lef_pins(lefs)
        self.new = Netlist(args.new, self.directions)
        self.layout = Layout(args.layout)
        self.old = LayoutNetlist(self.layout, self.directions)
        keys = Keys(self.directions, read_functions(args.liberty))
        self.old_key = keys.of(self.old)
        self.new_key = keys.of(self.new)
        self.prefix = args.prefix
        self.inserted = args.inserted_port
        self.cells = {}           # new cell: (master, {pin: net reference})
        self.places = {}
        self.nets = set()         # new nets
        self.reconnect = []       # (instance, pin, net reference) on existing cells
        self.resolved = {}
        self.added = collections.Counter()   # new loads on existing nets
        self.count = 0
        self.notes = []

        # the layout's nets by key
        self.old_nets = collections.defaultdict(list)
        for net, key in self.old_key.items():
            self.old_nets[key].append(net)

    # EXISTING NETS OF THE LAYOUT
    def best_tap(self, nets, anchor):
        """The net, of those that carry the same function, that a new load near the anchor joins: one with
        room under the fanout limit and no port, nearest by its driver."""
        choices = []
        for net in nets:
            if net not in self.layout.nets:
                continue
            loads = [c for c in self.layout.nets[net] if self.directions.get(self.layout.master.get(c[0]), {}).get(c[1]) != "output"]
            drivers = [c[0] for c in self.layout.nets[net] if c not in loads]
            where = [self.layout.position(d) for d in drivers if d in self.layout.place]
            if not where:
                where = [self.layout.position(c[0]) for c in loads if c[0] in self.layout.place]
            spot = centroid(where) if where else anchor
            full = len(loads) + self.added[net] >= FANOUT_LIMIT or net in self.layout.port_nets
            choices.append((full, distance(spot, anchor), net))
        choices.sort()
        net = choices[0][2]
        self.added[net] += 1
        return net

    # CONES
    def resolve(self, net, anchor):
        """A reference to the net that carries the new netlist's net in the patched layout."""
        if net in self.resolved:
            return self.resolved[net]
        key = self.new_key[net]
        if self.old_nets.get(key):
            reference = ("db", self.best_tap(self.old_nets[key], anchor))
            self.resolved[net] = reference
            return reference
        source = self.new.driver.get(net)
        if source is None:
            raise SystemExit(f"new net {net} has no driver and no counterpart in the layout")
        name, pin = source
        master, connections = self.new.cells[name]
        if BUFFER.match(master):
            reference = self.resolve(connections["A"], anchor)
        elif self.new.is_leaf(name) and name in self.layout.master:
            # a macro or register pin that the old netlist left unconnected
            existing = self.layout.pin_net.get((name, pin))
            if existing:
                reference = ("db", existing)
            else:
                reference = ("new", self.new_net(net))
                self.reconnect.append((name, pin, reference))
        elif self.new.is_leaf(name):
            reference = ("new", self.new_net(net))
            self.resolved[net] = reference
            self.add_register(name, anchor)
            return reference
        else:
            reference = ("new", self.new_net(net))
            self.resolved[net] = reference
            cell = f"{self.prefix}_{len(self.cells)}"
            pins = {pin: reference}
            self.cells[cell] = (master, pins)
            self.places[cell] = anchor
            for input_pin, input_net in connections.items():
                if self.directions[master][input_pin] != "output":
                    pins[input_pin] = self.resolve(input_net, anchor)
            return reference
        self.resolved[net] = reference
        return reference

    def new_net(self, net):
        name = f"{self.prefix}_net_{len(self.nets)}"
        self.nets.add(name)
        return name

    def siblings(self, name):
        """Existing registers of the same family as a new one, nearest by bit index first."""
        names = [n for n in self.layout.master if REGISTER.match(self.layout.master[n]) and n in self.layout.place]
        for stem in (family(name), re.sub(r"_ext$", "", family(name))):
            found = [n for n in names if family(n) == stem]
            if found:
                found.sort(key=lambda n: abs(index_of(n) - index_of(name)))
                return found
        return []

    def add_register(self, name, anchor):
        master, connections = self.new.cells[name]
        siblings = self.siblings(name)
        if not siblings:
            raise SystemExit(f"new register {name} has no existing register of its family")
        layout_master = self.layout.master[siblings[0]]
        place = centroid(self.layout.position(n) for n in siblings[:4])
        self.registers.append((name, siblings[0]))
        pins = {}
        self.cells[name] = (layout_master, pins)
        self.places[name] = place
        pins["Q"] = self.resolved[connections["Q"]]
        for pin in ("D", "RESET_B"):
            if pin in connections:
                pins[pin] = self.resolve(connections[pin], place)

    # CHANGES
    def run(self):
        self.registers = []
        changed = []
        for name, (master, connections) in sorted(self.new.cells.items()):
            if not self.new.is_leaf(name):
                continue
            if name not in self.old.cells:
                if REGISTER.match(master):
                    continue   # new registers come with the cones that read them, or below
                raise SystemExit(f"new leaf cell {name} ({master}) is not a register")
            old_connections = self.old.cells[name][1]
            for pin, net in connections.items():
                if self.directions[master][pin] == "output" or pin == "CLK":
                    continue
                old_net = old_connections.get(pin)
                if old_net is not None and self.old_key[old_net] == self.new_key[net]:
                    continue
                if pin not in ("D",) or not REGISTER.match(master):
                    raise SystemExit(f"{name}/{pin} changes function, which this patch does not cover")
                changed.append((name, pin, net))
        for port in sorted(self.new.outputs):
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in self.inserted):
                continue
            if self.new_key.get(port) != self.old_key.get(self.old.outputs.get(port)):
                raise SystemExit(f"output {port} changes function, which this patch does not cover")

        for name, pin, net in changed:
            anchor = self.layout.position(name)
            self.reconnect.append((name, pin, self.resolve(net, anchor)))

        # registers that nothing of the old logic reads still join the patch
        for name, (master, connections) in sorted(self.new.cells.items()):
            if REGISTER.match(master) and name not in self.old.cells and name not in self.cells:
                net = connections["Q"]
                self.resolved[net] = ("new", self.new_net(net))
                self.add_register(name, (0, 0))
        self.changed = changed
        self.spread()

    def spread(self):
        """Starting places: each new gate between the places of the cells that it connects."""
        users = collections.defaultdict(list)
        for cell, (master, pins) in self.cells.items():
            for pin, reference in pins.items():
                users[reference].append(cell)
        for name, pin, reference in self.reconnect:
            users[reference].append(name)

        def spot(cell):
            if cell in self.cells:
                return self.places[cell]
            return self.layout.position(cell)

        gates = [c for c in self.cells if not REGISTER.match(self.cells[c][0])]
        for _ in range(20):
            for cell in gates:
                points = []
                for reference in self.cells[cell][1].values():
                    points += [spot(other) for other in users[reference] if other != cell]
                    if reference[0] == "db":
                        drivers = [c[0] for c in self.layout.nets[reference[1]]
                                   if self.directions.get(self.layout.master.get(c[0]), {}).get(c[1]) == "output"
                                   and c[0] in self.layout.place]
                        points += [self.layout.position(d) for d in drivers]
                if points:
                    self.places[cell] = centroid(points)

    # SCAN
    def stitch(self, chains_path):
        """Each new register goes into the chain of its sibling, right after it, in order of place."""
        successors = {}
        for (instance, pin), net in self.layout.pin_net.items():
            if pin == "SCD":
                successors.setdefault(net, []).append(instance)
        groups = collections.defaultdict(list)
        for name, sibling in self.registers:
            groups[family(name)].append(name)
        self.scan = []
        inserted = collections.Counter()
        for names in groups.values():
            # a sibling that feeds a scan input over a net of its own
            candidates = self.siblings(names[0])
            anchor = None
            for candidate in candidates:
                net = self.layout.pin_net.get((candidate, "Q"))
                if net and len(successors.get(net, [])) == 1:
                    anchor = candidate
                    break
            if anchor is None:
                raise SystemExit(f"no register of {family(names[0])} hands its scan data straight to the next one")
            net = self.layout.pin_net[(anchor, "Q")]
            follower = successors[net][0]
            order = []
            here = self.layout.position(anchor)
            left = list(names)
            while left:
                left.sort(key=lambda n: distance(self.places[n], here))
                order.append(left.pop(0))
                here = self.places[order[-1]]
            previous = ("db", net)
            for name in order:
                self.cells[name][1]["SCD"] = previous
                previous = self.cells[name][1]["Q"]
            self.reconnect.append((follower, "SCD", previous))
            scan_enable = self.layout.pin_net[(anchor, "SCE")]
            for name in order:
                self.cells[name][1]["SCE"] = ("db", self.best_tap(self.old_nets[self.old_key[scan_enable]], self.places[name]))
            self.scan.append((anchor, order, follower))
            inserted[anchor] = len(order)

        # chain report with the new lengths
        chains = [line.split() for line in open(chains_path) if line.strip()]
        members = self.chain_members(chains, successors)
        lines = []
        for words in chains:
            number = words[1]
            added = sum(count for anchor, count in inserted.items() if anchor in members[number])
            words = list(words)
            words[3] = str(int(words[3]) + added)
            lines.append(f"chain {number}  {words[2]}  {words[3]} flops  first {words[6]}  last {words[8]}")
        missing = [a for a in inserted if not any(a in m for m in members.values())]
        if missing:
            raise SystemExit(f"registers {missing} are in no chain of {chains_path}")
        return lines

    def chain_members(self, chains, successors):
        members = {}
        for words in chains:
            first = unescape(words[6])
            found = set()
            instance = first
            while instance and instance not in found:
                found.add(instance)
                net = self.layout.pin_net.get((instance, "Q"))
                following = None
                frontier = [net] if net else []
                seen = set()
                while frontier and following is None:
                    current = frontier.pop()
                    if current in seen:
                        continue
                    seen.add(current)
                    for load, pin in self.layout.nets.get(current, []):
                        if pin == "SCD":
                            following = load
                            break
                        master = self.layout.master.get(load, "")
                        if (BUFFER.match(master) or master.startswith("sg13g2_dlygate")) and pin == "A":
                            out = self.layout.pin_net.get((load, "X"))
                            if out:
                                frontier.append(out)
                        elif master.startswith("sg13g2_inv_") and pin == "A":
                            # inverter pairs from timing repair
                            out = self.layout.pin_net.get((load, "Y"))
                            if out:
                                frontier.append(out)
                        elif master.startswith("sg13g2_dllr") and pin == "D":
                            out = self.layout.pin_net.get((load, "Q"))
                            if out:
                                frontier.append(out)
                instance = following
            members[words[1]] = found
        return members

    # DIODES
    def diodes(self, blocks):
        """A diode beside each input of a new cell that a partition drives."""
        result = []
        for cell, (master, pins) in self.cells.items():
            for pin, reference in pins.items():
                if self.directions[master].get(pin) != "input":
                    continue
                net = reference[1]
                driven = False
                if reference[0] == "db":
                    driven = any(self.layout.master.get(i) in blocks for i, p in self.layout.nets.get(net, [])
                                 if self.directions.get(self.layout.master.get(i), {}).get(p) == "output")
                else:
                    driven = any(name in self.layout.master and self.layout.master[name] in blocks
                                 for name, p, r in self.reconnect if r == reference)
                if driven:
                    result.append((f"{self.prefix}_diode_{len(result)}", cell, reference))
        return result


def quote(name):
    return "{" + name + "}"


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_reference(reference, layout):
    kind, name = reference
    if kind == "db":
        return f"[$block findNet {quote(layout.raw_net[name])}]"
    return f"$eco_net({name})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--layout", required=True, help="the routed level's DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--lef", action="append", default=[], help="macro and partition LEFs")
    parser.add_argument("--block", action="append", default=[], help="hardened partition masters")
    parser.add_argument("--chains", required=True, help="the level's chain report")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports that the layout drives and the RTL ties, such as scan outputs")
    parser.add_argument("--diode", default="sg13g2_antennanp")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    patch = Patch(args)
    patch.run()
    chain_lines = patch.stitch(args.chains)
    diodes = patch.diodes(set(args.block))
    layout = patch.layout

    with open(args.chains_out, "w") as out:
        out.write("\n".join(chain_lines) + "\n")

    # router commands
    lines = ["# NEW NETS"]
    for name in sorted(patch.nets, key=lambda n: int(n.rsplit("_", 1)[1])):
        lines.append(f"set eco_net({name}) [odb::dbNet_create $block {name}]")
    lines.append("")
    lines.append("# NEW CELLS")
    for cell, (master, pins) in patch.cells.items():
        x, y = patch.places[cell]
        lines.append(f"eco_cell {quote(escape(cell))} {master} {x:.3f} {y:.3f}")
        for pin, reference in sorted(pins.items()):
            lines.append(f"eco_connect {quote(escape(cell))} {pin} {tcl_reference(reference, layout)}")
    lines.append("")
    lines.append("# EXISTING PINS ON NEW NETS")
    for name, pin, reference in patch.reconnect:
        lines.append(f"eco_reconnect {quote(layout.raw[name])} {pin} {tcl_reference(reference, layout)}")
    lines.append("")
    lines.append("# DIODES")
    for diode, cell, reference in diodes:
        x, y = patch.places[cell]
        lines.append(f"eco_cell {quote(diode)} {args.diode} {x:.3f} {y:.3f}")
        lines.append(f"eco_connect {quote(diode)} A {tcl_reference(reference, layout)}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    registers = [c for c in patch.cells if REGISTER.match(patch.cells[c][0])]
    gates = [c for c in patch.cells if c not in registers]
    with open(args.summary, "w") as out:
        out.write(f"changed registers {len(patch.changed)}\n")
        for name, pin, net in patch.changed:
            out.write(f"  changed {name}/{pin}\n")
        out.write(f"new registers {len(registers)}\n")
        for name in registers:
            out.write(f"  new {name} ({patch.cells[name][0]})\n")
        out.write(f"new gates {len(gates)}\n")
        out.write(f"new nets {len(patch.nets)}\n")
        out.write(f"diodes {len(diodes)}\n")
        for anchor, order, follower in patch.scan:
            out.write(f"scan after {anchor}: {len(order)} registers, then {follower}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
