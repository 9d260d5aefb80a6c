#!/usr/bin/env python3
"""Scan chains of a gate-level netlist for the shift bench, and the bad netlists of the netlist checks."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\\\S+"                                   # escaped identifier
    r"|[A-Za-z_][A-Za-z0-9_$]*"                 # identifier
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"  # sized constant
    r"|\d+"
    r"|[(){}\[\]:;,.#=]"
)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
PRIMITIVE = re.compile(r"^\s*(and|or|not|buf|nand|nor|xor|xnor|altos_\w+)\b", re.M)
SIMPLE_GATE = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


# CELL MODELS
class Cell:
    def __init__(self, name, outputs, inputs, kind):
        self.name = name
        self.outputs = outputs
        self.inputs = inputs
        self.kind = kind  # buffer, inverter, scan_flop, clock_gate or other


def read_cell_models(paths):
    cells = {}
    for path in paths:
        text = COMMENTS.sub("", Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(2)
            function = body.split("specify")[0]
            outputs, inputs = set(), set()
            for direction, items in re.findall(r"\b(input|output)\b([^;]*);", function):
                words = re.sub(r"\[[^\]]*\]", " ", items)
                names = {w for w in re.findall(r"[A-Za-z_]\w*", words) if w not in ("reg", "wire", "logic", "signed")}
                (outputs if direction == "output" else inputs).update(names)
            gates = PRIMITIVE.findall(function)
            simple = SIMPLE_GATE.findall(function)
            kind = "other"
            if len(gates) == 1 and len(simple) == 1 and len(outputs) == 1 and len(inputs) == 1:
                kind = "buffer" if simple[0][0] == "buf" else "inverter"
            elif {"SI", "SE"} <= inputs and outputs & {"Q", "QN"}:
                kind = "scan_flop"
            elif "GCLK" in outputs and "CLK" in inputs:
                kind = "clock_gate"
            cells[name] = Cell(name, outputs, inputs, kind)
    return cells


# NETLIST READER
def tokens_of(path):
    text = COMMENTS.sub("", Path(path).read_text(errors="replace"))
    return TOKEN.findall(text)


def constant_bits(token):
    size, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{b}" for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []         # names in header order
        self.direction = {}     # port name -> input/output/inout
        self.ranges = {}        # name -> (msb, lsb) for vectors
        self.instances = {}     # instance name -> (type, {pin: [bit nets, MSB first]})
        self.assigns = []       # (lhs bit, rhs bit)

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.pos = 0

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.pos}")
        self.pos += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def name(self):
        token = self.take()
        return token.rstrip() if token.startswith("\\") else token

    def number(self):
        return int(self.take())

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek() == "}":
                    break
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(self.take())
        if token.isdigit():
            return constant_bits(f"32'd{self.take()}")
        name = self.name()
        if self.peek() == "[" and not name.startswith("\\"):
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits_of(name)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            raise NetlistError(f"module {module.name}: parameters are not expected in a netlist")
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token.rstrip())
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DECLARATIONS:
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
                module.assigns += list(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.name()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek() == "=":
                self.skip_to(";")
                return
            if self.take() == ";":
                return

    def instance(self, module):
        cell_type = self.name()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"module {module.name}: instance {name} appears twice")
        module.instances[name] = (cell_type, pins)


# CONNECTIVITY
def first_bit(pins, pin):
    bits = pins.get(pin) or [None]
    return bits[0]


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.chain_cache = {}

    def outputs_of(self, cell_type):
        if cell_type in self.cells:
            return self.cells[cell_type].outputs
        if cell_type in self.modules:
            child = self.modules[cell_type]
            return {p for p in child.ports if child.direction.get(p) == "output"}
        raise NetlistError(f"no model and no netlist for cell {cell_type}")

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def add(net, source):
            if net.startswith("1'b"):
                return
            if net in drivers:
                raise NetlistError(f"module {module.name}: net {net} has two drivers")
            drivers[net] = source

        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.bits_of(port):
                    add(bit, ("port", bit))
        for left, right in module.assigns:
            add(left, ("assign", right))
        for name, (cell_type, pins) in module.instances.items():
            outputs = self.outputs_of(cell_type)
            for pin, bits in pins.items():
                if pin in outputs:
                    for index, bit in enumerate(bits):
                        add(bit, ("cell", name, pin, index))
        self.drivers[module.name] = drivers
        return drivers

    def pin_bit(self, cell_type, pins, pin, bit_index):
        """The net on bit bit_index (a port index, such as 3 of scan_in[3]) of an instance pin."""
        bits = pins.get(pin, [])
        if cell_type in self.modules and pin in self.modules[cell_type].ranges:
            msb, lsb = self.modules[cell_type].ranges[pin]
            position = msb - bit_index if msb >= lsb else bit_index - msb
        else:
            position = 0
        if position >= len(bits):
            return None
        return bits[position]

    def clock_root(self, module, net):
        """The input port that a clock pin's net comes from, through buffers, inverters and clock gates."""
        drivers = self.driver_map(module)
        for _ in range(256):
            source = drivers.get(net)
            if source is None:
                return None
            if source[0] == "port":
                return source[1] if source[1].startswith("\\") else re.sub(r"\[\d+\]$", "", source[1])
            if source[0] == "assign":
                net = source[1]
                continue
            _, name, pin, index = source
            cell_type, pins = module.instances[name]
            cell = self.cells.get(cell_type)
            if cell is None or cell.kind not in ("buffer", "inverter", "clock_gate"):
                return None
            net = first_bit(pins, "CLK" if cell.kind == "clock_gate" else next(iter(cell.inputs)))
            if net is None:
                return None
        return None

    def trace(self, module_name, chain, path):
        """Follow scan_out[chain] back to scan_in[chain] inside one module, entering child modules.

        Returns a dict with the flop names (SI end first), inverting stages, clock roots and the
        child chains passed through."""
        key = (module_name, chain)
        if key in self.chain_cache:
            return self.chain_cache[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        flops, clocks, segments = [], set(), []
        inversions = 0
        start = f"scan_out[{chain}]"
        net = start
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"{path} chain {chain}: loop at net {net}")
            seen.add(net)
            if net.startswith("1'b"):
                raise NetlistError(f"{path} chain {chain}: tied to {net} after {len(flops)} flops from {start}")
            source = drivers.get(net)
            if source is None:
                raise NetlistError(f"{path} chain {chain}: net {net} has no driver, {len(flops)} flops from {start}")
            if source[0] == "port":
                if source[1] != f"scan_in[{chain}]":
                    raise NetlistError(f"{path} chain {chain}: reaches input {source[1]}, not scan_in[{chain}]")
                break
            if source[0] == "assign":
                net = source[1]
                continue
            _, name, pin, index = source
            cell_type, pins = module.instances[name]
            cell = self.cells.get(cell_type)
            if cell is not None and cell.kind in ("buffer", "inverter"):
                inversions += cell.kind == "inverter"
                net = first_bit(pins, next(iter(cell.inputs)))
                if net is None:
                    raise NetlistError(f"{path} chain {chain}: {name} has an open input")
            elif cell is not None and cell.kind == "scan_flop":
                if pin not in ("Q", "QN"):
                    raise NetlistError(f"{path} chain {chain}: reaches {name} pin {pin}")
                flops.append(name)
                inversions += pin == "QN"
                clock = first_bit(pins, "CLK")
                clocks.add(self.clock_root(module, clock) if clock else None)
                net = first_bit(pins, "SI")
                if net is None:
                    raise NetlistError(f"{path} chain {chain}: {name} has no SI connection")
            elif cell_type in self.modules and pin == "scan_out":
                port_index = self.port_index(cell_type, pin, index)
                inner = self.trace(cell_type, port_index, f"{path}/{name}")
                flops += [f"{name}/{flop}" for flop in reversed(inner["flops"])]
                inversions += inner["inversions"]
                for root in inner["clocks"]:
                    outer = self.pin_bit(cell_type, pins, root, 0) if root else None
                    clocks.add(self.clock_root(module, outer) if outer else None)
                segments += [(f"{name}/{n}", c, l) for n, c, l in reversed(inner["segments"])]
                segments.append((name, port_index, len(inner["flops"])))
                net = self.pin_bit(cell_type, pins, "scan_in", port_index)
                if net is None:
                    raise NetlistError(f"{path} chain {chain}: {name} scan_in[{port_index}] is open")
            else:
                raise NetlistError(
                    f"{path} chain {chain}: {len(flops)} flops from {start}, net {net} is driven by "
                    f"{name} ({cell_type}) pin {pin}, which is no buffer, inverter or scan flop")
        flops.reverse()
        result = {"flops": flops, "inversions": inversions, "clocks": clocks, "segments": segments[::-1]}
        self.chain_cache[key] = result
        return result

    def port_index(self, cell_type, pin, position):
        msb, lsb = self.modules[cell_type].ranges.get(pin, (0, 0))
        return msb - position if msb >= lsb else msb + position


# CHAIN REPORT
def read_report(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "flops", "first", "last"]:
        raise NetlistError(f"{path}: not a scan chain report")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
        index, clock, count, first, last = fields
        chains[int(index)] = {"clock": clock, "flops": int(count),
                              "first": first.replace("\\", ""), "last": last.replace("\\", "")}
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


def plain(name):
    return re.sub(r"(^|/)\\", r"\1", name).rstrip()


# COMMANDS
def load(args):
    cells = read_cell_models(args.cells)
    modules = {}
    for path in args.netlist:
        if not Path(path).is_file():
            raise NetlistError(f"{path}: missing")
        for name, module in Parser(tokens_of(path)).modules().items():
            modules.setdefault(name, module)
    if args.top not in modules:
        raise NetlistError(f"top module {args.top} is not in the netlists")
    return Design(modules, cells)


def command_chains(args):
    design = load(args)
    top = design.modules[args.top]
    reports = {}
    for item in args.report:
        module_name, _, path = item.partition("=")
        if not Path(path).is_file():
            raise NetlistError(f"{path}: missing")
        reports[module_name] = read_report(path)
    bases = {}
    for item in args.base:
        instance, _, base = item.partition("=")
        bases[instance] = int(base)
    clock_names = args.clocks.split(",")

    if top.direction.get("scan_in") != "input" or top.direction.get("scan_out") != "output":
        raise NetlistError(f"{args.top} has no scan_in and scan_out ports")
    width = top.ranges.get("scan_in", (0, 0))[0] + 1
    if top.ranges.get("scan_out", (0, 0))[0] + 1 != width:
        raise NetlistError("scan_in and scan_out differ in width")

    rows, problems = [], []
    for chain in range(width):
        try:
            result = design.trace(args.top, chain, args.top)
        except NetlistError as error:
            problems.append(str(error))
            continue
        length = len(result["flops"])
        clocks = result["clocks"]
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {chain}: flops on clocks {sorted(str(c) for c in clocks)}")
            continue
        clock = next(iter(clocks))
        if clock not in clock_names:
            problems.append(f"chain {chain}: clock {clock} is not one of {args.clocks}")
            continue
        if length == 0:
            problems.append(f"chain {chain}: no flops")
            continue

        # The chain's own flops, and each child chain that it passes, against the stitch reports.
        checks = [(args.top, chain, result["flops"], clock)]
        for name, inner_chain, _ in result["segments"]:
            if "/" in name:
                continue
            cell_type = top.instances[name][0]
            checks.append((cell_type, inner_chain, design.trace(cell_type, inner_chain, name)["flops"], None))
            if name in bases and chain - bases[name] != inner_chain:
                problems.append(f"chain {chain}: passes {name} chain {inner_chain}, expected {chain - bases[name]}")
        for module_name, index, flops, domain in checks:
            report = reports.get(module_name)
            own = [f for f in flops if "/" not in f]
            if report is None or (index not in report and not own):
                continue
            if index not in report:
                problems.append(f"chain {chain}: {module_name} chain {index} is not in its stitch report")
                continue
            entry = report[index]
            if entry["flops"] != len(own):
                problems.append(f"chain {chain}: {module_name} chain {index} has {len(own)} flops, "
                                f"the stitch report {entry['flops']}")
            elif plain(own[0]) != entry["first"] or plain(own[-1]) != entry["last"]:
                problems.append(f"chain {chain}: {module_name} chain {index} runs {plain(own[0])} to "
                                f"{plain(own[-1])}, the stitch report {entry['first']} to {entry['last']}")
            if domain is not None and entry["clock"] != domain:
                problems.append(f"chain {chain}: clock {domain}, the stitch report {entry['clock']}")
        inverts = result["inversions"] % 2
        through = " ".join(f"{n}:{c}" for n, c, _ in result["segments"]) or "-"
        rows.append((chain, clock, length, result["inversions"], inverts, through,
                     plain(result["flops"][0]), plain(result["flops"][-1])))

    beyond = [index for index in reports.get(args.top, {}) if index >= width]
    if beyond:
        problems.append(f"the stitch report names chains {beyond} beyond scan_out")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1

    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    with open(args.table, "w") as table:
        table.write("chain\tclock\tflops\tinverting\tinverts\tthrough\tfirst\tlast\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")
    with open(args.svh, "w") as header:
        header.write(f"localparam int CHAINS = {width};\n")
        header.write(f"localparam int LONGEST = {max(r[2] for r in rows)};\n")
        header.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(r[2]) for r in rows) + "};\n")
        header.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(r[4]) for r in rows) + "};\n")
        header.write("localparam int CLOCK [CHAINS] = '{"
                     + ", ".join(str(clock_names.index(r[1])) for r in rows) + "};\n")
    for chain, clock, length, inverting, inverts, through, _, _ in rows:
        print(f"chain {chain}: {clock}, {length} flops, {inverting} inverting stages, "
              f"{'inverts' if inverts else 'true'}, through {through}")
    return 0


def command_cut(args):
    """Ties the SI pin of one flop in a chain to a constant, in a copy of the netlist."""
    design = load(args)
    result = design.trace(args.top, args.chain, args.top)
    flops = [f for f in result["flops"] if "/" not in f]
    if not flops:
        raise NetlistError(f"chain {args.chain} has no flops of its own in {args.top}")
    victim = flops[min(args.position, len(flops) - 1)]
    text = Path(args.netlist[0]).read_text()
    name = re.escape(victim + (" " if victim.startswith("\\") else ""))
    pattern = re.compile(r"(\b\w+\s+" + name + r"\s*\((?:[^;])*?\.SI\()([^)]*)(\))", re.S)
    edited, count = pattern.subn(lambda m: m.group(1) + args.constant + m.group(3), text, count=1)
    if count != 1:
        raise NetlistError(f"could not find the SI pin of {victim}")
    Path(args.out).write_text(edited)
    print(f"chain {args.chain}: SI of flop {min(args.position, len(flops) - 1) + 1} of {len(flops)} "
          f"({plain(victim)}) tied to {args.constant}")
    return 0


def command_float(args):
    """Gives the cell that drives an output port an undriven input, in a copy of the netlist."""
    design = load(args)
    top = design.modules[args.top]
    source = design.driver_map(top).get(args.port)
    if source is None or source[0] != "cell":
        raise NetlistError(f"output {args.port} is not driven by a cell")
    _, name, _, _ = source
    cell_type, pins = top.instances[name]
    inputs = [pin for pin in pins if pin not in design.outputs_of(cell_type) and pins[pin]]
    if len(inputs) != 1:
        raise NetlistError(f"{name} ({cell_type}), the driver of {args.port}, has {len(inputs)} connected inputs")
    text = Path(args.netlist[0]).read_text()
    instance = re.escape(name + (" " if name.startswith("\\") else ""))
    pattern = re.compile(r"(\b\w+\s+" + instance + r"\s*\((?:[^;])*?\." + inputs[0] + r"\()([^)]*)(\))", re.S)
    edited, count = pattern.subn(lambda m: m.group(1) + "netlist_x_floating" + m.group(3), text, count=1)
    header = re.compile(r"(\bmodule\s+" + re.escape(args.top) + r"\b[^;]*;)", re.S)
    edited, declared = header.subn(lambda m: m.group(1) + "\n wire netlist_x_floating;", edited, count=1)
    if count != 1 or declared != 1:
        raise NetlistError(f"could not rewire {name}")
    Path(args.out).write_text(edited)
    print(f"{args.port}: driver {plain(name)} ({cell_type}) pin {inputs[0]} left undriven")
    return 0


# SCAN CAPTURE
STATE_PRIMITIVE = re.compile(r"^\s*altos_dff(?:_r|_s|_sr_0|_sr_1)?\s*\(", re.M)


def state_cell_types(paths):
    """Cell models that hold a flop."""
    found = set()
    for path in paths:
        text = COMMENTS.sub("", Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            if STATE_PRIMITIVE.search(match.group(2)):
                found.add(match.group(1))
    return found


def chain_flops(design, module_name, chain, path):
    """Flops of one chain from the scan_in end, each with the inverting stages from its output pin to
    scan_out, and the chain's inverting stages in all."""
    module = design.modules[module_name]
    drivers = design.driver_map(module)
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net in seen or net.startswith("1'b") or net not in drivers:
            raise NetlistError(f"{path} chain {chain}: cannot follow net {net}")
        seen.add(net)
        source = drivers[net]
        if source[0] == "port":
            if source[1] != f"scan_in[{chain}]":
                raise NetlistError(f"{path} chain {chain}: reaches input {source[1]}")
            break
        if source[0] == "assign":
            net = source[1]
            continue
        _, name, pin, index = source
        cell_type, pins = module.instances[name]
        cell = design.cells.get(cell_type)
        if cell is not None and cell.kind in ("buffer", "inverter"):
            inversions += cell.kind == "inverter"
            net = first_bit(pins, next(iter(cell.inputs)))
        elif cell is not None and cell.kind == "scan_flop" and pin in ("Q", "QN"):
            flops.append((name, inversions))
            inversions += pin == "QN"
            net = first_bit(pins, "SI")
        elif cell_type in design.modules and pin == "scan_out":
            port_index = design.port_index(cell_type, pin, index)
            inner, inner_inversions = chain_flops(design, cell_type, port_index, f"{path}/{name}")
            flops += [(f"{name}/{flop}", after + inversions) for flop, after in reversed(inner)]
            inversions += inner_inversions
            net = design.pin_bit(cell_type, pins, "scan_in", port_index)
        else:
            raise NetlistError(f"{path} chain {chain}: net {net} is driven by {name} ({cell_type}) pin {pin}")
        if net is None:
            raise NetlistError(f"{path} chain {chain}: open input after {len(flops)} flops")
    flops.reverse()
    return flops, inversions


def all_instances(design, module_name, kinds, prefix=""):
    """Hierarchical names of every instance whose cell type is in kinds, entering child modules."""
    found = []
    for name, (cell_type, _) in design.modules[module_name].instances.items():
        if cell_type in kinds:
            found.append(prefix + name)
        elif cell_type in design.modules:
            found += all_instances(design, cell_type, kinds, f"{prefix}{name}/")
    return found


def simulator_path(name):
    """A hierarchical netlist name as the simulator prints it (%m): no escapes, levels joined by dots."""
    return ".".join(part.lstrip("\\").rstrip() for part in name.split("/"))


def command_flops(args):
    """Every flop and macro of the design for the capture bench: chain, position from scan_in and the
    inverting stages from the flop's output pin to scan_out, or chain -1 for a flop on no chain."""
    design = load(args)
    top = design.modules[args.top]
    width = top.ranges.get("scan_in", (0, 0))[0] + 1
    state_types = state_cell_types(args.cells)
    macro_types = set(args.macro)
    rows, problems, scanned = [], [], set()
    for chain in range(width):
        try:
            traced = design.trace(args.top, chain, args.top)
            flops, inversions = chain_flops(design, args.top, chain, args.top)
        except NetlistError as error:
            problems.append(str(error))
            continue
        if [flop for flop, _ in flops] != traced["flops"] or inversions != traced["inversions"]:
            problems.append(f"chain {chain}: the two traces differ")
            continue
        for position, (flop, after) in enumerate(flops):
            if flop in scanned:
                problems.append(f"chain {chain}: {plain(flop)} is on two chains")
            scanned.add(flop)
            rows.append(("flop", chain, position, after, simulator_path(flop)))
    everything = all_instances(design, args.top, state_types)
    unscanned = [flop for flop in everything if flop not in scanned]
    if len(everything) != len(scanned) + len(unscanned):
        problems.append("a chain holds a flop that is not in the netlist")
    rows += [("flop", -1, 0, 0, simulator_path(flop)) for flop in unscanned]
    macros = all_instances(design, args.top, macro_types)
    rows += [("macro", -1, 0, 0, simulator_path(macro)) for macro in macros]
    paths = [row[4] for row in rows]
    if len(set(paths)) != len(paths):
        problems.append("two instances have one simulator path")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    with open(args.out, "w") as table:
        table.write("kind\tchain\tposition\tafter\tpath\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")
    print(f"{len(scanned)} scanned flops on {width} chains, {len(unscanned)} flops on no chain, "
          f"{len(macros)} macros")
    return 0


def command_tie(args):
    """Ties one pin of one flop in a chain to a constant, in a copy of the netlist."""
    design = load(args)
    flops = [f for f in design.trace(args.top, args.chain, args.top)["flops"] if "/" not in f]
    if not flops:
        raise NetlistError(f"chain {args.chain} has no flops of its own in {args.top}")
    position = min(args.position, len(flops) - 1)
    victim = flops[position]
    text = Path(args.netlist[0]).read_text()
    name = re.escape(victim + (" " if victim.startswith("\\") else ""))
    pin = re.escape(args.pin)
    pattern = re.compile(r"(\b\w+\s+" + name + r"\s*\((?:[^;])*?\." + pin + r"\()([^)]*)(\))", re.S)
    edited, count = pattern.subn(lambda m: m.group(1) + args.constant + m.group(3), text, count=1)
    if count != 1:
        raise NetlistError(f"could not find pin {args.pin} of {victim}")
    Path(args.out).write_text(edited)
    print(f"chain {args.chain}: {args.pin} of flop {position + 1} of {len(flops)} ({plain(victim)}) "
          f"tied to {args.constant}")
    return 0


def read_state(path):
    """Patterns of a capture bench's state file: {pattern: {"setting": words, tag: bits, (tag, chain): bits}}."""
    patterns, current = {}, None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "pattern" and len(fields) >= 2 and fields[1].isdigit():
            current = patterns.setdefault(int(fields[1]), {"setting": " ".join(fields[2:])})
        elif current is not None and len(fields) == 2 and set(fields[1]) <= {"0", "1"}:
            current[fields[0]] = fields[1]
        elif current is not None and len(fields) == 3 and fields[1].isdigit() and set(fields[2]) <= {"0", "1"}:
            current[(fields[0], int(fields[1]))] = fields[2]
        else:
            raise NetlistError(f"{path}:{number}: cannot read '{line[:60]}'")
    return patterns


def command_capture_verdict(args):
    """Judges a capture run: the state loaded through the chains, the state unloaded after the capture
    and the state read directly, all against the reference run's state."""
    rows = [line.split("\t") for line in Path(args.map).read_text().splitlines()[1:] if line]
    flops = [(int(chain), int(position), int(after), path) for kind, chain, position, after, path in rows
             if kind == "flop"]
    table = [line.split("\t") for line in Path(args.table).read_text().splitlines()[1:] if line]
    chains = {int(row[0]): {"clock": row[1], "length": int(row[2]), "inversions": int(row[3])} for row in table}
    longest = max(chain["length"] for chain in chains.values())
    scan = read_state(args.scan)
    reference = read_state(args.reference)
    if not scan or sorted(scan) != list(range(len(scan))):
        raise NetlistError(f"{args.scan}: patterns missing")
    if sorted(reference) != sorted(scan):
        raise NetlistError(f"{args.reference}: patterns {sorted(reference)}, the scan run {sorted(scan)}")

    counts = {chain: dict(loaded=0, captured=0, compared=0, mismatches=0, direct=0, changed=0) for chain in chains}
    counts[-1] = dict(loaded=0, captured=0, compared=0, mismatches=0, direct=0, changed=0)
    wrong = []
    for pattern in sorted(scan):
        record = scan[pattern]
        expected = reference[pattern].get("reference")
        for tag, bits in (("loaded", record.get("loaded")), ("direct", record.get("direct")), ("reference", expected)):
            if bits is None or len(bits) != len(flops):
                raise NetlistError(f"pattern {pattern}: {tag} state missing or of the wrong size")
        for index, (chain, position, after, path) in enumerate(flops):
            count = counts[chain]
            loaded, direct, want = record["loaded"][index], record["direct"][index], expected[index]
            count["changed"] += loaded != want
            if direct != want:
                count["direct"] += 1
                wrong.append((pattern, chain, path, "read directly"))
            if chain < 0:
                count["compared"] += 1
                count["mismatches"] += direct != want
                continue
            sent = record.get(("sent", chain))
            unloaded = record.get(("unloaded", chain))
            length = chains[chain]["length"]
            if sent is None or unloaded is None or len(sent) != longest or len(unloaded) < length:
                raise NetlistError(f"pattern {pattern}: chain {chain} stream missing or short")
            intended = int(sent[longest - 1 - position]) ^ ((chains[chain]["inversions"] - after) & 1)
            count["loaded"] += int(loaded) == intended
            captured = int(unloaded[length - 1 - position]) ^ (after & 1)
            count["captured"] += 1
            count["compared"] += 1
            if captured != int(want):
                count["mismatches"] += 1
                wrong.append((pattern, chain, path, "unloaded"))

    lines = [f"two-state simulation, seed {args.seed}, {len(scan)} patterns: "
             + "; ".join(f"{p} {scan[p]['setting']}" for p in sorted(scan))]
    failed = 0
    patterns = len(scan)
    for chain in sorted(chains):
        count = counts[chain]
        length = chains[chain]["length"]
        # A chain whose flops all keep their state at the capture suggests that its clock never rose.
        good = count["loaded"] == count["captured"] == count["compared"] == length * patterns \
            and count["mismatches"] == count["direct"] == 0 and count["changed"] > 0
        failed += not good
        lines.append(f"CHAIN {chain} {'PASS' if good else 'FAIL'} {chains[chain]['clock']} {length} flops: "
                     f"{count['loaded']} loaded, {count['captured']} captured, {count['compared']} compared, "
                     f"{count['mismatches']} mismatches ({count['direct']} read directly), {count['changed']} changed")
    count = counts[-1]
    unscanned = count["compared"] // patterns
    good = count["mismatches"] == 0
    failed += not good
    lines.append(f"NO CHAIN {'PASS' if good else 'FAIL'} {unscanned} flops read directly: {count['compared']} compared, "
                 f"{count['mismatches']} mismatches, {count['changed']} changed")
    for pattern, chain, path, how in wrong[:20]:
        lines.append(f"MISMATCH pattern {pattern} chain {chain} {path} ({how})")
    scanned = sum(chains[chain]["length"] for chain in chains)
    total = {key: sum(counts[chain][key] for chain in chains) for key in counts[-1]}
    summary = (f"{args.name}: {patterns} patterns, {scanned} scanned flops, {total['loaded']} loaded, "
               f"{total['captured']} captured, {total['compared']} compared, {total['mismatches']} mismatches, "
               f"{total['changed']} changed; {unscanned} flops on no chain, {count['mismatches']} mismatches")
    lines.append(f"SCAN CAPTURE {'FAIL' if failed else 'PASS'} {summary}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("chains", "cut", "float", "flops", "tie"):
        sub = commands.add_parser(name)
        sub.add_argument("--netlist", action="append", required=True, help="top netlist first, then child netlists")
        sub.add_argument("--cells", action="append", required=True, help="Verilog models of cells and macros")
        sub.add_argument("--top", required=True)
    chains = commands.choices["chains"]
    chains.add_argument("--report", action="append", default=[], help="MODULE=scan_chains.rpt")
    chains.add_argument("--base", action="append", default=[], help="INSTANCE=first top chain it carries")
    chains.add_argument("--clocks", default="clk", help="clock ports in the order of the bench's clock index")
    chains.add_argument("--table", required=True)
    chains.add_argument("--svh", required=True)
    cut = commands.choices["cut"]
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--position", type=int, required=True, help="flop index from the scan_in end")
    cut.add_argument("--constant", default="1'b0")
    cut.add_argument("--out", required=True)
    floating = commands.choices["float"]
    floating.add_argument("--port", required=True, help="output port bit, such as ctl_done or acc_valid[1]")
    floating.add_argument("--out", required=True)
    flops = commands.choices["flops"]
    flops.add_argument("--macro", action="append", default=[], help="cell type of a macro")
    flops.add_argument("--out", required=True)
    tie = commands.choices["tie"]
    tie.add_argument("--chain", type=int, required=True)
    tie.add_argument("--position", type=int, required=True, help="flop index from the scan_in end")
    tie.add_argument("--pin", default="D")
    tie.add_argument("--constant", default="1'b0")
    tie.add_argument("--out", required=True)
    verdict = commands.add_parser("capture-verdict")
    verdict.add_argument("--name", required=True)
    verdict.add_argument("--map", required=True, help="table of the flops command")
    verdict.add_argument("--table", required=True, help="chains.tsv of the chains command")
    verdict.add_argument("--scan", required=True, help="state file of the scan run")
    verdict.add_argument("--reference", required=True, help="state file of the reference run")
    verdict.add_argument("--seed", default="1")
    verdict.add_argument("--out", required=True)
    args = parser.parse_args()
    run = {"chains": command_chains, "cut": command_cut, "float": command_float, "flops": command_flops,
           "tie": command_tie, "capture-verdict": command_capture_verdict}[args.command]
    try:
        return run(args)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
