#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ANONYMOUS = re.compile(r"^_\d+_$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
CONSTANT = re.compile(r"^1'b[01]$")

# Patterns for the comparison. Each leaf is drawn on its own at five shares of ones. Two more rounds
# draw the bits of each vector (a port, a register or a macro pin) as a small or a nearly full value, so
# that decodes of an address against a constant come true often; their single bits are even.
SHARES = ("1/8", "1/4", "1/2", "3/4", "7/8")
SHARE_BITS = 4096
VECTORS = ("low", "high")
VECTOR_BITS = 16384
ALL = (1 << (SHARE_BITS * len(SHARES) + VECTOR_BITS * len(VECTORS))) - 1


class SpliceError(Exception):
    pass


def bare(name):
    return name.rstrip(" ")


def instance_key(name):
    return REGISTER_SUFFIX.sub("", bare(name))


# LIBERTY
class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.bus = False

    @property
    def combinational(self):
        return (not self.sequential and not self.bus and bool(self.outputs)
                and all(function is not None for function in self.outputs.values()))

    @property
    def buffer(self):
        return (self.combinational and len(self.inputs) == 1 and len(self.outputs) == 1
                and next(iter(self.outputs.values())).strip("() ") == self.inputs[0])

    @property
    def tie(self):
        return self.combinational and not self.inputs


LIBERTY_ITEM = re.compile(
    r'^\s*(?:cell\s*\(\s*"?(?P<cell>\w+)"?\s*\)'
    r'|pin\s*\(\s*"?(?P<pin>\w+)"?\s*\)'
    r'|direction\s*:\s*"?(?P<direction>\w+)"?'
    r'|function\s*:\s*"(?P<function>[^"]*)"'
    r'|(?P<group>ff|ff_bank|latch|latch_bank|statetable|bus|test_cell)\s*\()', re.M)


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise SpliceError(f"{path}: unreadable ({error})")
        cell = pin = None
        in_test_cell = False
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("cell"):
                cell = masters[match.group("cell")] = Master(match.group("cell"))
                pin = None
                in_test_cell = False
            elif cell is None or in_test_cell:
                continue
            elif match.group("pin"):
                pin = match.group("pin")
            elif match.group("direction") and pin:
                if match.group("direction") == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif match.group("direction") == "output":
                    cell.outputs.setdefault(pin, None)
            elif match.group("function") is not None and pin in cell.outputs:
                cell.outputs[pin] = match.group("function")
            elif match.group("group") == "bus":
                cell.bus = True
            elif match.group("group") == "test_cell":
                in_test_cell = True
            elif match.group("group"):
                cell.sequential = True
    if not masters:
        raise SpliceError("no cell in the Liberty files")
    return masters


# Liberty functions become Python over integers that carry one pattern a bit.
def compile_function(text, inputs, master):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def fail(reason):
        raise SpliceError(f"{master}: cannot read the function '{text}' ({reason})")

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def starts_primary(token):
        return token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token))

    def primary():
        token = peek()
        if token is None:
            fail("it ends early")
        take()
        if token == "!":
            result = f"(ALL ^ {primary()})"
        elif token == "(":
            result = expression()
            if peek() != ")":
                fail("unbalanced")
            take()
        elif token in ("0", "1"):
            result = "ALL" if token == "1" else "0"
        elif re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                fail(f"no input pin {token}")
            result = f"v[{token!r}]"
        else:
            fail(f"unexpected '{token}'")
        while peek() == "'":
            take()
            result = f"(ALL ^ {result})"
        return result

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or starts_primary(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")"

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    body = expression()
    if peek() is not None:
        fail(f"unexpected '{peek()}'")
    return eval(f"lambda v, ALL: {body}")


# NETLIST
# Names are kept as written: an escaped name carries its closing space, and a bit of a vector its index.
class Cell:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.items = []
        self.ports = {}
        self.wires = {}
        self.cells = {}
        self.top = None


def split_bits(expression, where):
    if expression.startswith("{ ") and expression.endswith(" }"):
        parts = expression[2:-2].split(", ")
    else:
        parts = [expression]
    bits = []
    for part in parts:
        match = re.match(r"^(?:1'b[01]|\\\S+ (?:\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?)$", part)
        if not match:
            raise SpliceError(f"{where}: cannot read the net '{part[:60]}'")
        bits.append(part)
    return bits


def bits_text(bits):
    if len(bits) == 1:
        return bits[0]
    return "{ " + ", ".join(bits) + " }"


def read_netlist(path, text=None):
    netlist = Netlist(path)
    if text is None:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise SpliceError(f"{path}: unreadable ({error})")
    lines = text.split("\n")
    if lines[-1] == "":
        lines.pop()
    index = 0

    def where():
        return f"{path}:{index + 1}"

    while index < len(lines):
        line = lines[index]
        if re.match(r"^/\*.*\*/$", line) or line == "endmodule":
            netlist.items.append(("text", line))
            index += 1
            continue

        if line.startswith("module "):
            if netlist.top is not None:
                raise SpliceError(f"{where()}: a second module; the netlist must be flat")
            header = [line]
            while not header[-1].endswith(");"):
                index += 1
                if index >= len(lines):
                    raise SpliceError(f"{path}: the module header does not end")
                header.append(lines[index])
            match = re.match(r"^module\s+(\S+?)\s*\((.*)\);$", " ".join(header), re.S)
            if not match:
                raise SpliceError(f"{where()}: cannot read the module header")
            netlist.top = match.group(1)
            netlist.items.append(("header", header))
            index += 1
            continue

        match = re.match(rf"^  (input|output|wire) (\[\d+:\d+\] )?({IDENTIFIER})( ?);$", line)
        if match:
            kind, width, name, space = match.groups()
            name += space
            if kind == "wire":
                netlist.wires[name] = width
            else:
                bounds = [int(value) for value in re.findall(r"\d+", width or "")]
                netlist.ports[name] = (kind, bounds)
            netlist.items.append((kind, name, width))
            index += 1
            continue

        match = re.match(r"^  assign (.+) = (.+);$", line)
        if match:
            left = split_bits(match.group(1), where())
            right = split_bits(match.group(2), where())
            if len(left) != 1 or len(right) != 1:
                raise SpliceError(f"{where()}: an assignment of more than one bit")
            name = f"assign {left[0]}"
            netlist.cells[name] = Cell("assign", name, {"Y": left, "A": right})
            netlist.items.append(("cell", name))
            index += 1
            continue

        match = re.match(rf"^  (\w+) ({IDENTIFIER}) +\($", line)
        if match:
            master, name = match.groups()
            if name.startswith("\\"):
                name += " "
            start = index
            pins = {}
            index += 1
            while index < len(lines) and lines[index] != "  );":
                pin = re.match(r"^    \.(\w+)\((.+)\),?$", lines[index])
                if not pin:
                    raise SpliceError(f"{where()}: cannot read the pin line '{lines[index][:60]}'")
                if pin.group(1) in pins:
                    raise SpliceError(f"{where()}: pin {pin.group(1)} of {bare(name)} given twice")
                pins[pin.group(1)] = split_bits(pin.group(2), where())
                index += 1
            if index >= len(lines):
                raise SpliceError(f"{path}:{start + 1}: the cell {bare(name)} does not end")
            if name in netlist.cells:
                raise SpliceError(f"{path}:{start + 1}: the cell {bare(name)} appears twice")
            netlist.cells[name] = Cell(master, name, pins)
            netlist.items.append(("cell", name))
            index += 1
            continue

        raise SpliceError(f"{where()}: cannot read '{line[:80]}'")
    if netlist.top is None:
        raise SpliceError(f"{path}: no module")
    return netlist


def cell_text(cell):
    if cell.master == "assign":
        return f"  assign {cell.pins['Y'][0]} = {cell.pins['A'][0]};"
    lines = [f"  {cell.master} {cell.name} ("]
    for number, (pin, bits) in enumerate(cell.pins.items()):
        comma = "," if number < len(cell.pins) - 1 else ""
        lines.append(f"    .{pin}({bits_text(bits)}){comma}")
    lines.append("  );")
    return "\n".join(lines)


# New wires follow the last wire, and new cells come before endmodule.
def write_netlist(netlist, new_wires=(), new_cells=()):
    last_wire = max((number for number, item in enumerate(netlist.items) if item[0] == "wire"), default=None)
    out = []
    for number, item in enumerate(netlist.items):
        kind = item[0]
        if kind == "text":
            if item[1] == "endmodule":
                out.extend(cell_text(cell) for cell in new_cells)
            out.append(item[1])
        elif kind == "header":
            out.extend(item[1])
        elif kind in ("input", "output", "wire"):
            if kind != "wire" or item[1] in netlist.wires:
                out.append(f"  {kind} {item[2] or ''}{item[1]};")
            if number == last_wire:
                out.extend(f"  wire {name};" for name in new_wires)
        elif kind == "cell" and item[1] in netlist.cells:
            out.append(cell_text(netlist.cells[item[1]]))
    return "\n".join(out) + "\n"


# CONNECTIVITY
# Cells are logic (combinational, with a Liberty function on every output), state (registers, clock
# gates) or boxes (macros and blocks, whose pin directions follow from the nets).
class Graph:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = set()
        self.kind = {}
        self.output_pins = {}

        inputs = []
        for name, (direction, bounds) in netlist.ports.items():
            bits = [name] if not bounds else [f"{name}[{bit}]" for bit in range(min(bounds), max(bounds) + 1)]
            if direction == "input":
                inputs.extend(bits)
            else:
                self.outputs.update(bits)

        boxes = []
        for cell in netlist.cells.values():
            if cell.master == "assign":
                self.kind[cell.name] = "logic"
                self.output_pins[cell.name] = ("Y",)
                continue
            master = masters.get(cell.master)
            if master is None or master.bus:
                self.kind[cell.name] = "box"
                boxes.append(cell)
                continue
            self.kind[cell.name] = "logic" if master.combinational else "state"
            self.output_pins[cell.name] = tuple(master.outputs)
            unknown = [pin for pin in cell.pins if pin not in master.inputs and pin not in master.outputs]
            if unknown:
                raise SpliceError(f"{netlist.path}: {bare(cell.name)} ({cell.master}) has no pin {' '.join(unknown)}")

        for cell in netlist.cells.values():
            if self.kind[cell.name] == "box":
                continue
            for pin, bits in cell.pins.items():
                for position, bit in enumerate(reversed(bits)):
                    if pin in self.output_pins[cell.name]:
                        self.drive(bit, (cell.name, pin, position))
                    elif not CONSTANT.match(bit):
                        self.loads[bit].append((cell.name, pin, position))
        for bit in inputs:
            self.drive(bit, ("port", bit, 0))

        # A box pin reads its net where another cell or a port drives it, and drives it otherwise.
        for cell in boxes:
            driven = set()
            for pin, bits in cell.pins.items():
                for position, bit in enumerate(reversed(bits)):
                    if CONSTANT.match(bit):
                        continue
                    if bit in self.driver and self.driver[bit][0] != cell.name:
                        self.loads[bit].append((cell.name, pin, position))
                    else:
                        self.drive(bit, (cell.name, pin, position))
                        driven.add(pin)
            self.output_pins[cell.name] = tuple(driven)

        for bit in list(self.loads) + sorted(self.outputs):
            if bit not in self.driver:
                raise SpliceError(f"{netlist.path}: net {bare(bit)} has no driver")

    def drive(self, bit, source):
        if bit in self.driver:
            raise SpliceError(f"{self.netlist.path}: net {bare(bit)} has two drivers, "
                              f"{bare(self.driver[bit][0])} and {bare(source[0])}")
        self.driver[bit] = source

    # Cones stop at ports, registers, clock gates, boxes and tie cells. An anonymous tie is its constant;
    # a named one is a leaf of its own, since a metal change may turn it.
    def leaf_key(self, bit):
        if CONSTANT.match(bit):
            return f"const:{bit[-1]}"
        cell, pin, position = self.driver[bit]
        if cell == "port":
            return f"port:{bit}"
        record = self.netlist.cells[cell]
        if self.kind[cell] == "logic":
            if record.master == "assign" or not self.masters[record.master].tie:
                return None
            if ANONYMOUS.match(cell):
                return f"const:{self.masters[record.master].outputs[pin].strip()}"
            return f"tie:{bare(cell)}/{pin}"
        return f"cell:{instance_key(cell)}/{pin}[{position}]"

    def sinks(self):
        found = {}
        for bit, readers in self.loads.items():
            for cell, pin, position in readers:
                if self.kind[cell] != "logic":
                    found[f"cell:{instance_key(cell)}/{pin}[{position}]"] = bit
        for bit in self.outputs:
            found[f"port:{bit}"] = bit
        return found

    def inputs_of(self, cell):
        outputs = self.output_pins[cell]
        return [bit for pin, bits in self.netlist.cells[cell].pins.items() if pin not in outputs for bit in bits]

    def cone(self, bits):
        cells = set()
        leaves = set()
        stack = list(bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            key = self.leaf_key(bit)
            if key is not None:
                leaves.add(key)
                continue
            cell = self.driver[bit][0]
            if cell not in cells:
                cells.add(cell)
                stack.extend(self.inputs_of(cell))
        return cells, leaves

    def topological(self, cells):
        order = []
        state = {}
        for start in sorted(cells):
            stack = [(start, False)]
            while stack:
                cell, done = stack.pop()
                if done:
                    state[cell] = 2
                    order.append(cell)
                    continue
                if state.get(cell) == 2:
                    continue
                if state.get(cell) == 1:
                    raise SpliceError(f"{self.netlist.path}: a loop of logic through {bare(cell)}")
                state[cell] = 1
                stack.append((cell, True))
                for bit in self.inputs_of(cell):
                    if self.leaf_key(bit) is None:
                        source = self.driver[bit][0]
                        if state.get(source) == 1:
                            raise SpliceError(f"{self.netlist.path}: a loop of logic through {bare(source)}")
                        if state.get(source) != 2:
                            stack.append((source, False))
        return order


# SIMULATION
def seeded(text):
    return random.Random(int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "little"))


def vector_of(key):
    match = re.match(r"^port:(.+)\[(\d+)\]$", key)
    if match:
        return "port:" + match.group(1), int(match.group(2))
    match = re.match(r"^cell:(.+)/(\w+)\[(\d+)\]$", key)
    if match:
        instance, pin, position = match.groups()
        element = re.match(r"^(.+)\[(\d+)\]$", instance)
        if element:
            return f"{element.group(1)}/{pin}", int(element.group(2))
        return f"{instance}/{pin}", int(position)
    return None, None


# Bit i of a vector is free while all of its bits below i are, each with a chance of three in four.
FREE = {}


def free_bits(base, index, kind):
    chain = FREE.setdefault((base, kind), [(1 << VECTOR_BITS) - 1])
    if len(chain) <= index:
        draw = seeded(f"{kind}:{base}:{len(chain)}")
        while len(chain) <= index:
            chain.append(chain[-1] & (draw.getrandbits(VECTOR_BITS) | draw.getrandbits(VECTOR_BITS)))
    return chain[index]


def leaf_value(key):
    if key.startswith("const:"):
        return ALL if key.endswith("1") else 0
    draw = seeded(key)
    value = 0
    shift = 0
    for share in SHARES:
        one, two, three = (draw.getrandbits(SHARE_BITS) for _ in range(3))
        word = {"1/8": one & two & three, "1/4": one & two, "1/2": one,
                "3/4": one | two, "7/8": one | two | three}[share]
        value |= word << shift
        shift += SHARE_BITS
    base, index = vector_of(key)
    full = (1 << VECTOR_BITS) - 1
    for kind in VECTORS:
        word = draw.getrandbits(VECTOR_BITS)
        if base is not None:
            free = free_bits(base, index, kind)
            word = word & free if kind == "low" else word | (full ^ free)
        value |= word << shift
        shift += VECTOR_BITS
    return value


def simulate(graph, functions):
    values = {}

    def value(bit):
        if bit not in values:
            key = graph.leaf_key(bit)
            if key is None:
                raise SpliceError(f"{graph.netlist.path}: net {bare(bit)} read before it is computed")
            values[bit] = leaf_value(key)
        return values[bit]

    for name in graph.topological([name for name, kind in graph.kind.items() if kind == "logic"]):
        cell = graph.netlist.cells[name]
        if cell.master == "assign":
            values[cell.pins["Y"][0]] = value(cell.pins["A"][0])
            continue
        master = graph.masters[cell.master]
        inputs = {}
        for pin in master.inputs:
            if not cell.pins.get(pin):
                raise SpliceError(f"{graph.netlist.path}: input {pin} of {bare(name)} is open")
            inputs[pin] = value(cell.pins[pin][0])
        for pin in master.outputs:
            if cell.pins.get(pin):
                values[cell.pins[pin][0]] = functions[cell.master][pin](inputs, ALL)
    return {key: value(bit) for key, bit in graph.sinks().items()}


def functions_of(masters, netlists):
    functions = {}
    for name in {cell.master for netlist in netlists for cell in netlist.cells.values()}:
        master = masters.get(name)
        if master is not None and master.combinational:
            functions[name] = {pin: compile_function(text, master.inputs, name) for pin, text in master.outputs.items()}
    return functions


# PAIRING
def family(master):
    return re.sub(r"x\d+\w*$", "", master.split("_ASAP7")[0])


# A listed name covers the register and every bit of a vector register.
def listed(key, pattern):
    name = key.lstrip("\\")
    return fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern)


def pair_state(frozen_graph, new_graph, added_patterns=None):
    tables = []
    for graph in (frozen_graph, new_graph):
        table = {}
        for name, kind in graph.kind.items():
            if kind == "logic":
                continue
            key = instance_key(name)
            if key in table:
                raise SpliceError(f"{graph.netlist.path}: {bare(table[key])} and {bare(name)} share the name {key}")
            table[key] = name
        tables.append(table)
    frozen_state, new_state = tables
    missing = sorted(set(new_state) - set(frozen_state))
    added = [key for key in missing if any(listed(key, pattern) for pattern in added_patterns or ())]
    unlisted = [key for key in missing if key not in added]
    if unlisted:
        raise SpliceError(f"registers of the new netlist not in the frozen one: {', '.join(unlisted[:8])}")
    for pattern in added_patterns or ():
        if not any(listed(key, pattern) for key in added):
            raise SpliceError(f"--add-register {pattern}: no register that the new netlist adds")
    gone = sorted(set(frozen_state) - set(new_state))
    if gone:
        raise SpliceError(f"registers of the frozen netlist not in the new one: {', '.join(gone[:8])}")
    for key, name in new_state.items():
        if key in added:
            continue
        frozen_master = frozen_graph.netlist.cells[frozen_state[key]].master
        new_master = new_graph.netlist.cells[name].master
        if family(frozen_master) != family(new_master):
            raise SpliceError(f"{key}: {frozen_master} in the frozen netlist, {new_master} in the new one")
    return {key: new_state[key] for key in added}


# SPLICE
class Splice:
    def __init__(self, frozen, frozen_graph, new, new_graph, prefix):
        self.frozen = frozen
        self.frozen_graph = frozen_graph
        self.new = new
        self.new_graph = new_graph
        self.masters = frozen_graph.masters
        self.prefix = prefix
        self.taken = set(frozen.cells) | set(frozen.wires) | set(frozen_graph.driver) | set(frozen_graph.loads)
        self.net_map = {}
        self.added_cells = []
        self.added_wires = []
        self.reused = Counter()

    def fresh(self, name):
        if not ANONYMOUS.match(name) and name not in self.taken:
            self.taken.add(name)
            return name
        if name.startswith("\\"):
            candidate = "\\" + self.prefix + name[1:]
        elif ANONYMOUS.match(name):
            candidate = self.prefix + name[1:]
        else:
            candidate = self.prefix + re.sub(r"\W", "_", name)
        if candidate in self.taken:
            raise SpliceError(f"the name {bare(candidate)} is taken in the frozen netlist")
        self.taken.add(candidate)
        return candidate

    def new_net(self, bit):
        self.net_map[bit] = self.fresh(bit)
        self.added_wires.append(self.net_map[bit])
        return self.net_map[bit]

    def add(self, cell):
        self.added_cells.append(cell)
        self.frozen.cells[cell.name] = cell

    def run(self, changed, added):
        frozen, new = self.frozen, self.new
        frozen_graph, new_graph = self.frozen_graph, self.new_graph
        masters = self.masters

        # An added register comes in with new output nets. Its inputs are changed pins, which the
        # cones below connect.
        added_copies = {}
        for key, name in sorted(added.items()):
            cell = new.cells[name]
            outputs = new_graph.output_pins[name]
            pins = {pin: [self.new_net(bit) for bit in bits] if pin in outputs else list(bits)
                    for pin, bits in cell.pins.items()}
            added_copies[key] = Cell(cell.master, self.fresh(name), pins)
            self.add(added_copies[key])

        leaf_net = {}
        for bit in frozen_graph.driver:
            key = frozen_graph.leaf_key(bit)
            if key is not None:
                leaf_net.setdefault(key, bit)

        # Named ties of the new netlist come in whole, read or not.
        for name, cell in new.cells.items():
            if new_graph.kind[name] == "logic" and cell.master != "assign" and masters[cell.master].tie \
                    and not ANONYMOUS.match(name) and name not in frozen.cells:
                self.add(Cell(cell.master, self.fresh(name), {pin: [self.new_net(bit) for bit in bits]
                                                                for pin, bits in cell.pins.items()}))
                for pin, bits in cell.pins.items():
                    for bit in bits:
                        leaf_net[new_graph.leaf_key(bit)] = self.net_map[bit]

        def mapped(bit):
            if bit in self.net_map:
                return self.net_map[bit]
            key = new_graph.leaf_key(bit)
            if key is None:
                raise SpliceError(f"net {bare(bit)} of the new netlist mapped before its driver")
            if key.startswith("const:") and CONSTANT.match(bit):
                return bit
            if key in leaf_net:
                return leaf_net[key]
            if key.startswith("const:"):
                source = new.cells[new_graph.driver[bit][0]]
                pins = {pin: [self.new_net(bit)] for pin in source.pins}
                self.add(Cell(source.master, self.fresh(source.name), pins))
                leaf_net[key] = self.net_map[bit]
                return self.net_map[bit]
            raise SpliceError(f"leaf {key} of the new netlist has no net in the frozen one")

        # A new cell whose master and input nets equal a frozen cell's is that cell.
        structure = {}
        for name, cell in frozen.cells.items():
            if frozen_graph.kind.get(name) == "logic" and cell.master != "assign" and not masters[cell.master].tie:
                structure.setdefault(self.signature(cell), name)

        new_cells, _ = new_graph.cone([new_graph.sinks()[key] for key in changed])
        for name in new_graph.topological(new_cells):
            cell = new.cells[name]
            outputs = new_graph.output_pins[name]
            pins = {pin: [mapped(bit) for bit in bits] for pin, bits in cell.pins.items() if pin not in outputs}
            probe = Cell(cell.master, name, pins)
            twin = structure.get(self.signature(probe)) if cell.master != "assign" else None
            if twin is not None and all(frozen.cells[twin].pins.get(pin) for pin in outputs if cell.pins.get(pin)):
                for pin in outputs:
                    for bit, target in zip(cell.pins.get(pin, ()), frozen.cells[twin].pins[pin]):
                        self.net_map[bit] = target
                self.reused[cell.master] += 1
                continue
            for pin, bits in cell.pins.items():
                if pin in outputs:
                    pins[pin] = [self.new_net(bit) for bit in bits]
            copy = Cell(cell.master, f"assign {pins['Y'][0]}" if cell.master == "assign" else self.fresh(name),
                        {pin: pins[pin] for pin in cell.pins})
            self.add(copy)
            if cell.master != "assign":
                structure.setdefault(self.signature(copy), copy.name)

        # Each changed pin reads its new cone. An output port is driven by the new cone's last cell,
        # and the frozen cells that read the port keep reading its old driver.
        sinks = new_graph.sinks()
        frozen_state = {instance_key(name): name for name, kind in frozen_graph.kind.items() if kind != "logic"}
        for key in changed:
            source = mapped(sinks[key])
            if key.startswith("port:"):
                port = key[5:]
                if source not in self.added_wires:
                    raise SpliceError(f"{key}: the new cone ends in a net of the frozen netlist, "
                                      f"which would need a buffer")
                old_cell, old_pin, old_position = frozen_graph.driver[port]
                if old_cell == "port":
                    raise SpliceError(f"{key}: the frozen netlist drives it from an input port")
                detached = self.fresh(self.prefix + "old_" + re.sub(r"\W", "_", port))
                self.added_wires.append(detached)
                replace_bit(frozen.cells[old_cell], old_pin, old_position, detached)
                for cell, pin, position in frozen_graph.loads.get(port, ()):
                    replace_bit(frozen.cells[cell], pin, position, detached)
                self.added_wires.remove(source)
                for cell in self.added_cells:
                    for pin, bits in cell.pins.items():
                        cell.pins[pin] = [port if bit == source else bit for bit in bits]
                continue
            instance, pin, position = re.match(r"^cell:(.+)/(\w+)\[(\d+)\]$", key).groups()
            if instance in added_copies:
                replace_bit(added_copies[instance], pin, int(position), source)
                continue
            replace_bit(frozen.cells[frozen_state[instance]], pin, int(position), source)

    def signature(self, cell):
        master = self.masters[cell.master]
        return cell.master, tuple((pin, tuple(cell.pins.get(pin, ()))) for pin in master.inputs)

    # Old cells of the changed cones go once nothing reads them.
    def sweep(self, candidates):
        frozen = self.frozen
        graph = self.frozen_graph

        def outputs(cell):
            if cell.name in graph.output_pins:
                return graph.output_pins[cell.name]
            return ("Y",) if cell.master == "assign" else tuple(self.masters[cell.master].outputs)

        readers = Counter()
        for cell in frozen.cells.values():
            for pin, bits in cell.pins.items():
                if pin not in outputs(cell) or graph.kind.get(cell.name) == "box":
                    readers.update(bits)
        removed = Counter()
        freed = set()
        pending = set(candidates)
        progress = True
        while progress:
            progress = False
            for name in sorted(pending):
                cell = frozen.cells[name]
                driven = [bit for pin in outputs(cell) for bit in cell.pins.get(pin, ())]
                if any(readers[bit] or bit in graph.outputs for bit in driven):
                    continue
                for pin, bits in cell.pins.items():
                    if pin not in outputs(cell):
                        readers.subtract(bits)
                removed[cell.master] += 1
                freed.update(driven)
                del frozen.cells[name]
                pending.discard(name)
                progress = True
        for name in freed:
            frozen.wires.pop(name, None)
        return removed


def frozen_state_name(graph, key):
    instance = re.match(r"^cell:(.+)/\w+\[\d+\]$", key).group(1)
    return next(name for name, kind in graph.kind.items() if kind != "logic" and instance_key(name) == instance)


def replace_bit(cell, pin, position, net):
    bits = list(cell.pins[pin])
    bits[len(bits) - 1 - position] = net
    cell.pins[pin] = bits


# COUNTS
# As the synthesis counts them: cells without macros and blocks, then without buffers and ties, flops
# and SLVT cells.
def counts(netlist, masters):
    total = logic = flops = slvt = boxed = 0
    for cell in netlist.cells.values():
        if cell.master == "assign":
            continue
        master = masters.get(cell.master)
        if master is None or master.bus:
            boxed += 1
            continue
        total += 1
        if not master.buffer and not cell.master.startswith("TIE"):
            logic += 1
        if cell.master.startswith("DFF"):
            flops += 1
        if cell.master.endswith("_SL"):
            slvt += 1
    return [total, logic, flops, slvt, f"{100.0 * slvt / max(total, 1):.1f}", boxed]


def main():
    parser = argparse.ArgumentParser(description="Splice the changed cones of a new synthesis into a frozen netlist.")
    parser.add_argument("--frozen", required=True, help="the frozen netlist")
    parser.add_argument("--frozen-counts", required=True, help="its counts.tsv, which a recount must match")
    parser.add_argument("--new", required=True, help="the new RTL synthesized whole, with the same script")
    parser.add_argument("--lib-list", required=True, help="the synthesis run's Liberty files, one a line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--counts", required=True, help="counts.tsv of the spliced netlist")
    parser.add_argument("--prefix", default="splice_")
    parser.add_argument("--add-register", action="append", default=[], metavar="PATTERN",
                        help="registers that the new netlist may add, by instance name")
    parser.add_argument("--keep-old", action="append", default=[],
                        help="a changed pin that keeps its frozen cone, to make a bad splice")
    args = parser.parse_args()

    try:
        masters = read_liberty(Path(args.lib_list).read_text().split())
        texts = {}
        for path in (args.frozen, args.new):
            try:
                texts[path] = Path(path).read_text()
            except OSError as error:
                raise SpliceError(f"{path}: unreadable ({error})")
        frozen = read_netlist(args.frozen, texts[args.frozen])
        new = read_netlist(args.new, texts[args.new])
        for netlist in (frozen, new):
            if write_netlist(netlist) != texts[netlist.path]:
                raise SpliceError(f"{netlist.path}: not written back as read")
        if frozen.ports != new.ports:
            raise SpliceError("the ports of the two netlists differ")

        rows = Path(args.frozen_counts).read_text().splitlines()
        if len(rows) != 2 or len(rows[1].split("\t")) != 8:
            raise SpliceError(f"{args.frozen_counts}: not a header and one row of eight fields")
        header, expected = rows[0], rows[1].split("\t")
        if [str(value) for value in counts(frozen, masters)] != expected[2:]:
            raise SpliceError(f"the recount of {args.frozen} ({' '.join(map(str, counts(frozen, masters)))}) "
                              f"differs from {args.frozen_counts} ({' '.join(expected[2:])})")

        frozen_graph = Graph(frozen, masters)
        new_graph = Graph(new, masters)
        added_registers = pair_state(frozen_graph, new_graph, args.add_register)
        functions = functions_of(masters, (frozen, new))

        # CHANGED PINS
        # A pin changed where its patterns differ, where its new cone reads a leaf that the frozen
        # netlist lacks (the revision code's ties, an added register) or where it belongs to an added
        # register.
        frozen_sinks = frozen_graph.sinks()
        new_sinks = new_graph.sinks()

        def added_pin(key):
            match = re.match(r"^cell:(.+)/\w+\[\d+\]$", key)
            return match is not None and match.group(1) in added_registers

        odd = sorted((set(frozen_sinks) ^ set(new_sinks)) - {key for key in new_sinks if added_pin(key)})
        if odd:
            raise SpliceError(f"the netlists read different pins: {', '.join(odd[:8])}")
        frozen_values = simulate(frozen_graph, functions)
        new_values = simulate(new_graph, functions)
        frozen_leaves = {frozen_graph.leaf_key(bit) for bit in frozen_graph.driver} - {None}
        changed = []
        for key in sorted(new_sinks):
            _, leaves = new_graph.cone([new_sinks[key]])
            unmatched = sorted(leaf for leaf in leaves if leaf not in frozen_leaves and not leaf.startswith("const:"))
            for leaf in unmatched:
                if not leaf.startswith("tie:") and not added_pin(leaf):
                    raise SpliceError(f"{key}: the new cone reads {leaf}, which the frozen netlist lacks")
            if unmatched or key not in frozen_sinks or frozen_values[key] != new_values[key]:
                changed.append(key)
        for key in args.keep_old:
            if key not in changed:
                raise SpliceError(f"--keep-old {key}: not a changed pin")
        cut = [key for key in changed if key not in args.keep_old]

        # SPLICE
        old_cells, _ = frozen_graph.cone([frozen_sinks[key] for key in cut if key in frozen_sinks])
        work = Splice(frozen, frozen_graph, new, new_graph, args.prefix)
        work.run(cut, added_registers)
        removed = work.sweep(old_cells)
        added_cells = [cell for cell in work.added_cells if cell.name in frozen.cells]
        for cell in added_cells:
            del frozen.cells[cell.name]
        used = {bit for cell in list(frozen.cells.values()) + added_cells
                for bits in cell.pins.values() for bit in bits}
        kept_wires = [name for name in work.added_wires if name in used]
        text = write_netlist(frozen, kept_wires, added_cells)

        # CHECK
        # The spliced netlist is read again and must compute what the new one does at every pin but
        # those kept old.
        spliced = read_netlist(args.output, text)
        spliced_graph = Graph(spliced, masters)
        pair_state(spliced_graph, new_graph)
        spliced_values = simulate(spliced_graph, functions)
        differ = sorted(key for key in new_values
                        if spliced_values.get(key) != new_values[key] and key not in args.keep_old)
        if differ:
            raise SpliceError(f"the spliced netlist differs from the new one at {', '.join(differ[:8])}")
        figures = counts(spliced, masters)

        # Every frozen cell that stays keeps its master and nets, but for the changed pins.
        original = read_netlist(args.frozen, texts[args.frozen])
        rewired = sorted(name for name, cell in original.cells.items() if name in spliced.cells
                         and (spliced.cells[name].master, spliced.cells[name].pins) != (cell.master, cell.pins))
        expected_rewired = sorted({frozen_state_name(frozen_graph, key) for key in cut
                                   if key.startswith("cell:") and not added_pin(key)})
        if rewired != expected_rewired:
            raise SpliceError(f"frozen cells changed beyond the changed pins: "
                              f"{', '.join(bare(name) for name in sorted(set(rewired) ^ set(expected_rewired))[:8])}")
    except SpliceError as error:
        print(f"FAIL netlist splice: {error}")
        return 1

    Path(args.output).write_text(text)
    row = "\t".join([spliced.top, ""] + [str(value) for value in figures])
    Path(args.counts).write_text(f"{header}\n{row}\n")

    added = Counter(cell.master for cell in added_cells if cell.master != "assign")
    print(f"registers added: {len(added_registers)}")
    for key in sorted(added_registers):
        print(f"  {bare(key)}")
    print(f"pins re-coned: {len(cut)}")
    for key in changed:
        print(f"  {key}{'  kept old (bad case)' if key in args.keep_old else ''}")
    print(f"cells frozen: {expected[2]}")
    print(f"cells removed: {sum(removed.values())}")
    for master, count in sorted(removed.items()):
        print(f"  {master} {count}")
    print(f"cells added: {sum(added.values())}")
    for master, count in sorted(added.items()):
        print(f"  {master} {count}")
    print(f"frozen cells that the new cones share: {sum(work.reused.values())}")
    print(f"frozen cells rewired: {len(rewired)}, at the changed pins alone")
    print(f"cells spliced: {figures[0]}")
    if figures[0] != int(expected[2]) - sum(removed.values()) + sum(added.values()):
        print("FAIL netlist splice: the cell counts do not add up")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
