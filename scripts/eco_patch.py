#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : logic patch from the patched synthesis
# ============================================================================

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

# Registers are matched by name, and only an RTL name counts. Yosys names a
# register after its RTL signal and appends the kind of flop it inferred.
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
AUTO_NAME   = re.compile(r"^_\d+_$")
FLOP        = re.compile(r"^(DFFHQN|SDFH)(x\d+_ASAP7_75t_\w+)$")
CLOCK_GATE  = re.compile(r"^ICG")
TIE_HIGH    = re.compile(r"^TIEHI")
TIE_LOW     = re.compile(r"^TIELO")
REPEATER    = re.compile(r"^(BUF|HB\d|CKINV|INV)")
INVERTING   = re.compile(r"^(CKINV|INV)")
CLOCK_PINS  = {"clk", "CLK"}
# The flow stitches the scan chains after synthesis, so the synthesized
# scan outputs are tied off and are not compared.
SCAN_OUTPUT = re.compile(r"^scan_out\[")

# Four groups of patterns: two even, one sparse and one dense, so that wide
# AND and OR terms are seen switching as well.
GROUP_BITS  = 1024
BIASES      = ("even", "even", "sparse", "dense")
WIDTH       = GROUP_BITS * len(BIASES)
MASK        = (1 << WIDTH) - 1
# A net is reused only if its signature holds this many ones and zeros.
BALANCE     = 16
# New inputs that a frozen net may take before they get a buffer
FANOUT      = 8
BUFFER      = "BUFx4_ASAP7_75t_R"


class PatchError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    return FLOP_SUFFIX.sub("", plain(name))


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_functions(paths):
    """{cell: {output pin: compiled expression}} from the Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            depth = cell_depth = pin_depth = 0
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
                if match:
                    cell, cell_depth = match.group(1), depth
                    functions.setdefault(cell, {})
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text)
                if match and cell:
                    pin, pin_depth = match.group(1), depth
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and cell and pin:
                    functions[cell][pin] = compile_function(match.group(1))
                depth += text.count("{") - text.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s()~&|^]", expression):
        raise PatchError("unsupported Liberty function: %s" % text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, text, "eval")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, label):
        self.label = label
        self.cells = {}        # name: (master, {pin: net}, {pin: direction})
        self.places = {}       # name: (x, y) in um
        self.inputs = {}       # port: net
        self.outputs = {}      # port: net
        self.names = {}        # net: name written in patches
        self.driver = {}       # net: (cell, pin)
        self.loads = defaultdict(list)

    def add_cell(self, name, master, pins, directions):
        self.cells[name] = (master, pins, directions)
        for pin, net in pins.items():
            if directions[pin] == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def read_database(path):
    """The dump that the lane's ECO file writes from the frozen database."""
    design = Netlist("frozen")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                _, name, direction, net = fields
                (design.inputs if direction == "INPUT" else design.outputs)[name] = net
                design.names[net] = net
            elif fields[0] == "inst":
                name, master, x, y = fields[1:5]
                pins, directions = {}, {}
                for pin, direction, net in zip(fields[5::3], fields[6::3], fields[7::3]):
                    pins[pin] = net
                    directions[pin] = "output" if direction == "OUTPUT" else "input"
                    design.names[net] = net
                design.add_cell(name, master, pins, directions)
                design.places[name] = (float(x), float(y))
    if not design.cells:
        raise PatchError("%s holds no instance" % path)
    return design


def read_synthesis(path, top):
    """A Yosys JSON netlist, with bit numbers as nets."""
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        raise PatchError("%s has no module %s" % (path, top))
    module = modules[top]
    design = Netlist("patched")
    for port, entry in module["ports"].items():
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            name = port if len(bits) == 1 else "%s[%d]" % (port, index)
            (design.inputs if entry["direction"] == "input" else design.outputs)[name] = bit
            design.names[bit] = name
    for name, entry in module["netnames"].items():
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int) and (bit not in design.names or not entry.get("hide_name")):
                design.names.setdefault(bit, name if len(entry["bits"]) == 1 else "%s[%d]" % (name, index))
    for name, entry in module["cells"].items():
        pins, directions = {}, {}
        for pin, bits in entry["connections"].items():
            direction = entry.get("port_directions", {}).get(pin)
            if direction is None:
                raise PatchError("%s: no direction for %s/%s" % (path, name, pin))
            for index, bit in enumerate(bits):
                key = pin if len(bits) == 1 else "%s[%d]" % (pin, index)
                if bit in ("0", "1"):
                    bit = int(bit) - 2  # -2 and -1 stand for the constants
                elif not isinstance(bit, int):
                    raise PatchError("%s: %s/%s is tied to %s" % (path, name, key, bit))
                pins[key] = bit
                directions[key] = direction
        design.add_cell(name, entry["type"], pins, directions)
    return design


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

def leaf_value(key):
    seed = int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=8).digest(), "big")
    generator = random.Random(seed)
    value = 0
    for index, bias in enumerate(BIASES):
        word = generator.getrandbits(GROUP_BITS)
        if bias == "sparse":
            word &= generator.getrandbits(GROUP_BITS) & generator.getrandbits(GROUP_BITS)
        elif bias == "dense":
            word |= generator.getrandbits(GROUP_BITS) | generator.getrandbits(GROUP_BITS)
        value |= word << (index * GROUP_BITS)
    return value


class Simulation:
    """Signatures of every net from random values at the registers, ports
    and macro outputs. Registers with generated names take the values of
    the register that they are matched to."""

    def __init__(self, design, functions, aliases):
        self.design = design
        self.functions = functions
        self.aliases = aliases
        self.values = {-2: 0, -1: MASK}
        self.depth = {-2: 0, -1: 0}
        self.leaves = {}
        self.cache = {}
        for port, net in design.inputs.items():
            self.leaves[net] = ("port", port)

    def kind(self, master):
        if FLOP.match(master):
            return "flop"
        if CLOCK_GATE.match(master):
            return "gate"
        if TIE_HIGH.match(master) or TIE_LOW.match(master):
            return "tie"
        if master in self.functions and self.functions[master]:
            return "logic"
        return "opaque"

    def leaf_key(self, cell, pin):
        master = self.design.cells[cell][0]
        kind = self.kind(master)
        if kind == "flop":
            key = register_key(cell)
            if AUTO_NAME.match(key):
                return self.aliases.get((self.design.label, key), ("auto", self.design.label, key))
            return ("reg", key)
        if kind == "gate":
            return ("clock", plain(cell))
        return ("pin", plain(cell), pin)

    def source(self, net):
        """(leaf value, None) or (None, (cell, pin, master)) for a net."""
        if net in self.leaves:
            return leaf_value(self.leaves[net]), None
        source = self.design.driver.get(net)
        if source is None:
            return leaf_value(("undriven", self.design.label, net)), None
        cell, pin = source
        master = self.design.cells[cell][0]
        kind = self.kind(master)
        if kind == "tie":
            return (MASK if TIE_HIGH.match(master) else 0), None
        if kind != "logic" or pin not in self.functions[master]:
            return leaf_value(self.leaf_key(cell, pin)), None
        return None, (cell, pin, master)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [(net, False)]
        path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            if not expanded:
                leaf, gate = self.source(current)
                if gate is None:
                    self.values[current] = leaf
                    self.depth[current] = 0
                    continue
                cell, pin, master = gate
                pins = self.design.cells[cell][1]
                names, code = self.functions[master][pin]
                for name in names:
                    if name not in pins:
                        raise PatchError("%s (%s) leaves input %s open" % (cell, master, name))
                path.add(current)
                stack.append((current, True))
                for name in names:
                    other = pins[name]
                    if other in path:
                        raise PatchError("combinational loop through %s" % cell)
                    if other not in self.values:
                        stack.append((other, False))
                continue
            cell, pin = self.design.driver[current]
            master, pins, directions = self.design.cells[cell]
            names, code = self.functions[master][pin]
            arguments = {name: self.values[pins[name]] for name in names}
            self.values[current] = eval(code, {}, arguments) & MASK
            self.depth[current] = 1 + max([self.depth[pins[name]] for name in names] or [0])
            path.discard(current)
        return self.values[net]

    def endpoints(self):
        """{endpoint: (net, cell, pin)} for register data, clock gate
        enables, macro inputs and output ports."""
        found = {}
        for cell, (master, pins, directions) in self.design.cells.items():
            kind = self.kind(master)
            if kind == "flop":
                key = self.leaf_key(cell, "QN")
                if "D" in pins:
                    found[("data",) + key[1:] if key[0] == "reg" else ("data-auto",) + key[1:]] = (pins["D"], cell, "D")
            elif kind == "gate":
                found[("enable", plain(cell))] = (pins["ENA"], cell, "ENA")
            elif kind == "opaque":
                for pin, net in pins.items():
                    if directions[pin] != "output" and pin not in CLOCK_PINS:
                        found[("macro", plain(cell), pin)] = (net, cell, pin)
        for port, net in self.design.outputs.items():
            if not SCAN_OUTPUT.match(port):
                found[("output", port)] = (net, None, port)
        return found


def is_balanced(value):
    ones = bin(value).count("1")
    return BALANCE <= ones <= WIDTH - BALANCE


def match_generated_registers(frozen, patched, functions):
    """Pairs registers with generated names by the signature of their data
    input, repeated until no new pair is found."""
    aliases = {}
    for _ in range(6):
        sims = [Simulation(design, functions, aliases) for design in (frozen, patched)]
        unmatched = []
        for sim in sims:
            side = {}
            for key, (net, cell, pin) in sim.endpoints().items():
                if key[0] == "data-auto" and len(key) == 3 and key[1] == sim.design.label:
                    if (sim.design.label, key[2]) not in aliases:
                        side.setdefault(sim.value(net), []).append(key[2])
            unmatched.append(side)
        found = 0
        for value, names in unmatched[1].items():
            others = unmatched[0].get(value, [])
            if len(names) == 1 and len(others) == 1 and is_balanced(value):
                aliases[("frozen", others[0])] = ("auto-pair", others[0])
                aliases[("patched", names[0])] = ("auto-pair", others[0])
                found += 1
        if not found:
            break
    return aliases


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

class Patch:
    def __init__(self, frozen, patched, functions, aliases, prefix):
        self.frozen = frozen
        self.patched = patched
        self.old = Simulation(frozen, functions, aliases)
        self.new = Simulation(patched, functions, aliases)
        self.prefix = prefix
        self.cells = []        # (name, master, {pin: net}, x, y, role)
        self.created = {}      # patched net: database net
        self.count = 0
        self.reused = 0
        self.inverted = 0
        self.flops = {}        # patched register key: (cell name, QN net, master)
        self.registers = {}    # register key: frozen cell
        self.ports = {}        # port: frozen net that feeds the logic
        self.by_value = {}
        self.ties = {}
        self.plain_cells = {plain(name): name for name in frozen.cells}
        for cell, (master, pins, directions) in frozen.cells.items():
            if FLOP.match(master):
                key = self.old.leaf_key(cell, "QN")
                self.registers[key] = cell
        self.index_frozen()

    def index_frozen(self):
        """The shallowest frozen net for each signature, clock nets left out.
        Repeaters and ports come last among equals."""
        clock = self.clock_nets()
        candidates = {}
        for net in set(self.frozen.driver) | set(self.frozen.inputs.values()):
            if net in clock:
                continue
            value = self.old.value(net)
            if not is_balanced(value):
                continue
            source = self.frozen.driver.get(net)
            repeater = bool(source and REPEATER.match(self.frozen.cells[source[0]][0]))
            rank = (self.old.depth[net], net in self.frozen.inputs.values(), repeater, net)
            if value not in candidates or rank < candidates[value][0]:
                candidates[value] = (rank, net)
        self.by_value = {value: net for value, (rank, net) in candidates.items()}
        # Ports feed new logic from their input buffers, so the port pin
        # keeps its load.
        for port, net in self.frozen.inputs.items():
            self.ports[port] = net
            for cell, pin in self.frozen.loads.get(net, []):
                master, pins, directions = self.frozen.cells[cell]
                if re.match(r"^BUF", master) and "Y" in pins:
                    self.ports[port] = pins["Y"]
                    break

    def clock_nets(self):
        nets = set()
        front = [net for port, net in self.frozen.inputs.items() if port in CLOCK_PINS]
        while front:
            net = front.pop()
            if net in nets:
                continue
            nets.add(net)
            for cell, pin in self.frozen.loads.get(net, []):
                master, pins, directions = self.frozen.cells[cell]
                if REPEATER.match(master) or CLOCK_GATE.match(master):
                    front.extend(other for other, direction in
                                 ((pins[p], directions[p]) for p in pins) if direction == "output")
        return nets

    def new_name(self, kind):
        self.count += 1
        return "%s%s_%d" % (self.prefix, kind, self.count)

    def add_cell(self, master, pins, role):
        name = self.new_name("cell")
        self.cells.append([name, master, pins, None, None, role])
        return name

    def constant(self, high):
        """A tie cell of the patch's own, so that no tie net crosses the lane."""
        if high not in self.ties:
            net = self.new_name("net")
            self.add_cell("TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L", {"H" if high else "L": net}, "logic")
            self.ties[high] = net
        return self.ties[high]

    def realize(self, bit):
        """The database net that carries what the patched net carries."""
        if bit in self.created:
            return self.created[bit]
        if bit in (-2, -1):
            return self.constant(bit == -1)
        stack = [(bit, False)]
        path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.created:
                continue
            if not expanded:
                net, inputs = self.map_net(current)
                if net is not None:
                    self.created[current] = net
                    continue
                path.add(current)
                stack.append((current, True))
                for other in inputs:
                    if other in path:
                        raise PatchError("combinational loop in the patched netlist at %s"
                                         % self.patched.names.get(current))
                    if other not in self.created and other not in (-2, -1):
                        stack.append((other, False))
                continue
            cell, pin = self.patched.driver[current]
            master, pins, directions = self.patched.cells[cell]
            net = self.new_name("net")
            connections = {}
            for name, other in pins.items():
                if directions[name] == "output":
                    if name == pin:
                        connections[name] = net
                elif other in (-2, -1):
                    connections[name] = self.constant(other == -1)
                else:
                    connections[name] = self.created[other]
            self.add_cell(master, connections, "logic")
            self.created[current] = net
            path.discard(current)
        return self.created[bit]

    def map_net(self, bit):
        """(database net, None) where the frozen design has the net, or
        (None, inputs) where its driver must be copied."""
        if bit in self.patched.inputs.values():
            port = next(name for name, net in self.patched.inputs.items() if net == bit)
            if port not in self.ports:
                raise PatchError("port %s is not in the frozen database" % port)
            return self.ports[port], None
        source = self.patched.driver.get(bit)
        if source is None:
            raise PatchError("patched net %s has no driver" % self.patched.names.get(bit, bit))
        cell, pin = source
        master, pins, directions = self.patched.cells[cell]
        kind = self.new.kind(master)
        if kind == "flop":
            key = self.new.leaf_key(cell, "QN")
            if key in self.flops:
                return self.flops[key][1], None
            if key not in self.registers:
                raise PatchError("register %s is neither frozen nor new" % plain(cell))
            return self.frozen.cells[self.registers[key]][1]["QN"], None
        if kind == "tie":
            return self.constant(bool(TIE_HIGH.match(master))), None
        if kind != "logic":
            frozen_cell = self.plain_cells.get(plain(cell))
            if frozen_cell is None or pin not in self.frozen.cells[frozen_cell][1]:
                raise PatchError("%s/%s is not in the frozen database" % (plain(cell), pin))
            return self.frozen.cells[frozen_cell][1][pin], None
        value = self.new.value(bit)
        if value in self.by_value:
            self.reused += 1
            return self.by_value[value], None
        if is_balanced(value) and (value ^ MASK) in self.by_value:
            self.inverted += 1
            net = self.new_name("net")
            self.add_cell("INVx1_ASAP7_75t_R", {"A": self.by_value[value ^ MASK], "Y": net}, "logic")
            return net, None
        return None, [other for name, other in pins.items() if directions[name] != "output"]

    # ------------------------------------------------------------------------

    def clock_root(self, design, net):
        """(clock port or gate, inversions) that clock a net, traced back
        through repeaters."""
        inversions = 0
        for _ in range(64):
            for port, other in design.inputs.items():
                if other == net:
                    return ("port", port), inversions
            source = design.driver.get(net)
            if source is None:
                return None, inversions
            cell, pin = source
            master, pins, directions = design.cells[cell]
            if CLOCK_GATE.match(master):
                return ("gate", plain(cell)), inversions
            if not REPEATER.match(master):
                return None, inversions
            inversions += bool(INVERTING.match(master))
            net = pins["A"]
        return None, inversions

    def scan_successor(self, flop):
        """The pin that starts the chain's link out of a scan flop: the
        next flop's SI, or the head of the buffers in front of it that
        serve it alone, or of those in front of the scan output."""
        net = self.frozen.cells[flop][1]["QN"]
        front = [(net, None)]
        seen = set()
        while front:
            net, head = front.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.frozen.outputs.values():
                port = next(name for name, other in self.frozen.outputs.items() if other == net)
                if port.startswith("scan_out"):
                    return head
            for cell, pin in self.frozen.loads.get(net, []):
                master, pins, directions = self.frozen.cells[cell]
                only = len(self.frozen.loads.get(net, [])) == 1 and head is not None
                if FLOP.match(master) and master.startswith("SDFH") and pin == "SI":
                    return head if only else (cell, pin)
                if re.match(r"^(BUF|HB\d)", master) and pin == "A":
                    front.append((pins["Y"], head if only else (cell, pin)))
        raise PatchError("no scan path leaves %s" % plain(flop))

    def add_flop(self, cell):
        """A new register becomes a scan flop, named before the logic that
        reads it is copied."""
        key = self.new.leaf_key(cell, "QN")
        master = self.patched.cells[cell][0]
        name = plain(cell)
        if AUTO_NAME.match(register_key(cell)):
            name = self.new_name("reg")
        name = name.replace("[", "\\[").replace("]", "\\]")
        self.flops[key] = (name, self.new_name("net"), "SDFH" + FLOP.match(master).group(2))
        return key

    def build(self):
        old_ends = self.old.endpoints()
        new_ends = self.new.endpoints()
        changed, added, removed = [], [], []
        for key, (net, cell, pin) in sorted(new_ends.items(), key=lambda item: repr(item[0])):
            if key not in old_ends:
                if key[0] not in ("data", "data-auto"):
                    raise PatchError("endpoint %s is not in the frozen database" % (key,))
                added.append(key)
            elif self.new.value(net) != self.old.value(old_ends[key][0]):
                changed.append(key)
        removed = sorted((key for key in old_ends if key not in new_ends), key=repr)
        flop_keys = [self.add_flop(new_ends[key][1]) for key in added]

        edits = []
        for key in changed:
            net, cell, pin = new_ends[key]
            target = self.realize(net)
            old_net, old_cell, old_pin = old_ends[key]
            if key[0] == "output":
                source = self.frozen.driver.get(old_net)
                if source is None or not re.match(r"^BUF", self.frozen.cells[source[0]][0]):
                    raise PatchError("output %s has no port buffer to rewire" % key[1])
                edits.append((source[0], "A", target))
            else:
                edits.append((old_cell, old_pin, target))
        for key, flop_key in zip(added, flop_keys):
            net, cell, pin = new_ends[key]
            name, output, master = self.flops[flop_key]
            clock, inversions = self.clock_root(self.patched, self.patched.cells[cell][1]["CLK"])
            self.cells.append([name, master, {"D": self.realize(net), "QN": output}, None, None,
                               ("flop", clock, inversions)])
        self.buffer_shared()
        self.place()
        edits += self.stitch()
        return changed, added, removed, edits

    def buffer_shared(self):
        """A frozen net that feeds more than FANOUT new inputs gives them a
        buffer of their own, so that its frozen loads keep their slew."""
        inputs = defaultdict(list)
        for entry in self.cells:
            if entry[5] != "logic":
                continue
            for pin, net in entry[2].items():
                if not net.startswith(self.prefix):
                    inputs[net].append((entry, pin))
        for net, users in sorted(inputs.items()):
            if len(users) <= FANOUT:
                continue
            output = self.new_name("net")
            self.add_cell(BUFFER, {"A": net, "Y": output}, "logic")
            for entry, pin in users:
                entry[2][pin] = output

    # ------------------------------------------------------------------------

    def place(self):
        """A first place for each new cell, at the mean of the placed cells
        that it connects to, refined over the new cells."""
        users = defaultdict(list)
        for cell, (master, pins, directions) in self.frozen.cells.items():
            for net in pins.values():
                users[net].append(self.frozen.places[cell])
        spots = {entry[0]: None for entry in self.cells}
        for _ in range(20):
            for entry in self.cells:
                points = []
                for net in entry[2].values():
                    points.extend(users.get(net, []))
                    points.extend(spots[other[0]] for other in self.cells
                                  if other is not entry and spots[other[0]] and net in other[2].values())
                if points:
                    spots[entry[0]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for entry in self.cells:
            entry[3], entry[4] = spots[entry[0]] or (None, None)

    def stitch(self):
        """Each new flop joins the chain after the nearest scan flop of its
        clock, and takes that flop's clock net and scan enable."""
        roots = defaultdict(list)
        for cell, (master, pins, directions) in self.frozen.cells.items():
            if master.startswith("SDFH"):
                roots[self.clock_root(self.frozen, pins["CLK"])].append(cell)
        tails, successors = {}, {}
        for entry in self.cells:
            role = entry[5]
            if not (isinstance(role, tuple) and role[0] == "flop"):
                continue
            clock, inversions = role[1], role[2]
            candidates = [cell for (root, turns), cells in roots.items()
                          if root == clock and turns % 2 == inversions % 2 for cell in cells]
            if not candidates:
                raise PatchError("no scan flop of the frozen lane is clocked like %s" % entry[0])
            if entry[3] is None:
                raise PatchError("new flop %s connects to no placed cell" % entry[0])
            x, y = entry[3], entry[4]
            anchor = min(candidates, key=lambda cell: (abs(self.frozen.places[cell][0] - x) +
                                                       abs(self.frozen.places[cell][1] - y), cell))
            pins = self.frozen.cells[anchor][1]
            entry[2]["CLK"] = pins["CLK"]
            entry[2]["SE"] = pins["SE"]
            if anchor not in tails:
                successors[anchor] = self.scan_successor(anchor)
                tails[anchor] = pins["QN"]
            entry[2]["SI"] = tails[anchor]
            tails[anchor] = entry[2]["QN"]
        return [(successors[anchor][0], successors[anchor][1], net) for anchor, net in sorted(tails.items())]

    # ------------------------------------------------------------------------

    def write(self, path, edits):
        with open(path, "w") as out:
            out.write("# Generated by scripts/eco_patch.py: the logic patch of the lane's ECO\n")
            nets = set()
            for entry in self.cells:
                for net in entry[2].values():
                    if net.startswith(self.prefix) and net not in nets:
                        nets.add(net)
                        out.write("eco_net {%s}\n" % net)
            for name, master, pins, x, y, role in self.cells:
                connections = " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))
                out.write("eco_cell {%s} %s %s %s {%s}\n" % (name, master,
                                                           "%.3f" % x if x is not None else "{}",
                                                           "%.3f" % y if y is not None else "{}", connections))
            for cell, pin, net in edits:
                out.write("eco_connect {%s} %s {%s}\n" % (cell, pin, net))


def main():
    parser = argparse.ArgumentParser(description="Logic patch of the lane ECO from the patched synthesis")
    parser.add_argument("--frozen", required=True, help="netlist dump of the frozen database")
    parser.add_argument("--patched", required=True, help="Yosys JSON of the patched synthesis")
    parser.add_argument("--top", default="dde_lane")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    functions = read_functions(args.liberty)
    frozen = read_database(args.frozen)
    patched = read_synthesis(args.patched, args.top)
    aliases = match_generated_registers(frozen, patched, functions)
    patch = Patch(frozen, patched, functions, aliases, args.prefix)
    changed, added, removed, edits = patch.build()
    patch.write(args.patch, edits)

    logic = sum(1 for entry in patch.cells if entry[5] == "logic")
    with open(args.report, "w") as out:
        out.write("# Generated by scripts/eco_patch.py: patched synthesis against the frozen database\n")
        out.write("changed endpoints %d\n" % len(changed))
        out.write("new registers     %d\n" % len(added))
        out.write("removed endpoints %d\n" % len(removed))
        out.write("new cells         %d (logic %d, flops %d)\n" % (len(patch.cells), logic, len(added)))
        out.write("reused nets       %d (%d through a new inverter)\n" % (patch.reused, patch.inverted))
        out.write("generated names   %d pairs\n" % (len(aliases) // 2))
        for title, keys in (("changed", changed), ("new", added), ("removed", removed)):
            for key in keys:
                out.write("%-8s %s\n" % (title, " ".join(str(part) for part in key)))
    print("eco_patch: %d changed endpoints, %d new registers, %d removed, %d new cells, %d nets reused"
          % (len(changed), len(added), len(removed), len(patch.cells), patch.reused))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print("eco_patch: error: %s" % error, file=sys.stderr)
        sys.exit(1)
