#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PLATFORM_LEFS, read_lef  # noqa: E402

# PORT GROUPS BY LEVEL
PORTS = {
    "gannet_dpd": {"particle": ("in_",), "reset": ("rst_n", "apb_presetn"), "scan control": ("scan_en", "test_mode")},
    "dpd_tile": {"particle": ("rec_",), "reset": ("rst_n",), "scan control": ("scan_en", "test_mode")},
}
TILE_MASTER = "dpd_tile"
RESET_NAME = re.compile(r"(?<![a-z])(rst|reset)", re.IGNORECASE)
HOLD_NAME = re.compile(r"hold(\d+)")
BUFFER_MASTER = re.compile(r"(BUF|HB)")
REGISTER_MASTER = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_PASS_MASTER = re.compile(r"(BUF|HB|INV|CKINV)")
SUPPLY_PINS = ("VDD", "VSS")

# A pass of the repair numbers its buffers from a counter that the other repairs share, so a gap of more
# than this many numbers starts a new run.
RUN_GAP = 100

# A path takes the first class whose test it meets, in this order.
CLASSES = ["scan shift", "particle inputs", "resets", "scan enable / test mode", "tile boundary", "macros", "others"]


class Failure(Exception):
    pass


# READERS
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components, ports, nets = {}, {}, {}
    design = dbu = None
    found = set()
    section = port = net = None
    connecting = False
    try:
        with open(path, encoding="ascii") as stream:
            lines = stream.readlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"{path}: unreadable ({error})")
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if section is None:
            word = line.split(" ", 1)[0]
            if word in ("COMPONENTS", "PINS", "NETS"):
                section = word
                found.add(word)
            elif word == "DESIGN":
                design = line.split()[1] if len(line.split()) > 1 else None
            elif word == "UNITS":
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if not match:
                    raise Failure(f"{path} line {number}: unreadable UNITS")
                dbu = int(match.group(1))
            continue
        if line == "END " + section:
            section = None
            continue
        if section == "COMPONENTS":
            if not line.startswith("- "):
                continue
            words = line.split()
            if len(words) < 3:
                raise Failure(f"{path} line {number}: component without a master")
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
            location = (int(match.group(1)), int(match.group(2))) if match else None
            components[unescape(words[1])] = (words[2], location)
        elif section == "PINS":
            if line.startswith("- "):
                port = unescape(line.split()[1])
                ports[port] = {"net": None, "direction": None}
            for key, pattern in (("net", r"\+ NET (\S+)"), ("direction", r"\+ DIRECTION (\w+)")):
                match = re.search(pattern, line)
                if match and port:
                    ports[port][key] = unescape(match.group(1))
        elif section == "NETS":
            if line.startswith("- "):
                name, _, line = line[2:].partition(" ")
                net = unescape(name)
                nets[net] = []
                connecting = True
            if connecting:
                head = line.split("+", 1)[0]
                pairs = re.findall(r"\( (\S+) (\S+) \)", head)
                nets[net].extend((unescape(inst), unescape(pin)) for inst, pin in pairs)
                if "+" in line or line.endswith(";"):
                    connecting = False
    if section is not None:
        raise Failure(f"{path}: {section} section cut short")
    missing = [name for name in ("COMPONENTS", "PINS", "NETS") if name not in found]
    missing += [name for name, value in (("DESIGN", design), ("UNITS", dbu)) if not value]
    if missing:
        raise Failure(f"{path}: no {' or '.join(missing)} statement")
    return design, components, ports, nets, dbu


# NETLIST
class Netlist:
    def __init__(self, level, components, ports, nets, masters):
        unknown = sorted({master for master, _ in components.values() if master not in masters})
        if unknown:
            raise Failure(f"{len(unknown)} unknown masters, such as {', '.join(unknown[:4])}")
        self.level = level
        self.components = components
        self.ports = ports
        self.masters = masters
        self.pin_net = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.kinds = {}
        for net, connections in nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    if pin not in ports:
                        raise Failure(f"net {net} names port {pin}, which PINS lacks")
                    if ports[pin]["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
                        raise Failure(f"port {pin} has no direction")
                    side = self.drivers if ports[pin]["direction"] == "INPUT" else self.loads
                    side[net].append(("PIN", pin))
                    self.pin_net[("PIN", pin)] = net
                    continue
                if inst not in components:
                    raise Failure(f"net {net} names instance {inst}, which COMPONENTS lacks")
                master = components[inst][0]
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    raise Failure(f"net {net}: {master} has no pin {pin}")
                self.pin_net[(inst, pin)] = net
                if direction == "OUTPUT":
                    self.drivers[net].append((inst, pin))
                    self.outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append(net)

    def kind(self, inst):
        if inst == "PIN":
            return "port"
        if inst not in self.kinds:
            master = self.components[inst][0]
            if self.masters[master]["class"].startswith("BLOCK"):
                kind = "tile" if master == TILE_MASTER else "memory"
            elif BUFFER_MASTER.match(master):
                kind = "buffer"
            elif master.startswith("ICG"):
                kind = "clock gate"
            elif REGISTER_MASTER.match(master):
                kind = "register"
            elif master.startswith("TIE"):
                kind = "tie"
            else:
                kind = "logic"
            self.kinds[inst] = kind
        return self.kinds[inst]

    def area(self, inst):
        width, height = self.masters[self.components[inst][0]]["size"]
        return width * height

    def driver(self, net, context):
        drivers = self.drivers.get(net, [])
        if not drivers:
            raise Failure(f"{context}: net {net} has no driver")
        if len(drivers) > 1:
            raise Failure(f"{context}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def buffer_net(self, buffer, output):
        master = self.masters[self.components[buffer][0]]
        pins = [pin for pin, way in master["pins"].items() if pin not in SUPPLY_PINS and (way == "OUTPUT") == output]
        if len(pins) != 1:
            raise Failure(f"{buffer}: {self.components[buffer][0]} is not a buffer")
        return self.pin_net.get((buffer, pins[0]))

    # BUFFER CHAINS
    def chain_source(self, buffer):
        seen = {buffer}
        inst = buffer
        while True:
            net = self.buffer_net(inst, False)
            if net is None:
                raise Failure(f"hold buffer {buffer}: {inst} has no input net, so the chain has no driver")
            inst, pin = self.driver(net, f"hold buffer {buffer}")
            if self.kind(inst) != "buffer":
                return inst, pin
            if inst in seen:
                raise Failure(f"hold buffer {buffer}: the chain loops through {inst}")
            seen.add(inst)

    def chain_sinks(self, buffer):
        sinks = []
        seen = {buffer}
        pending = [buffer]
        while pending:
            inst = pending.pop()
            net = self.buffer_net(inst, True)
            for load, pin in self.loads.get(net, []) if net else []:
                if load != "PIN" and self.kind(load) == "buffer":
                    if load in seen:
                        raise Failure(f"hold buffer {buffer}: the chain loops through {load}")
                    seen.add(load)
                    pending.append(load)
                else:
                    sinks.append((load, pin))
        if not sinks:
            raise Failure(f"hold buffer {buffer}: the chain drives no pin")
        return sinks

    # NEAREST TIMING POINTS
    # Hold paths are the short ones, so the search stops at the first depth in logic cells that holds a
    # register, port, macro or tile pin, and returns every such pin at that depth.
    def nearest(self, start, backward):
        inst, pin = start
        if inst == "PIN" or self.kind(inst) not in ("logic", "buffer", "tie"):
            return [start]
        frontier = list(self.inputs[inst] if backward else self.outputs[inst])
        seen = set(frontier)
        while frontier:
            found, following = [], []
            for net in frontier:
                if backward:
                    members = self.drivers.get(net, [])
                    if not members:
                        raise Failure(f"net {net} has no driver")
                else:
                    members = self.loads.get(net, [])
                for member in members:
                    other = member[0]
                    kind = self.kind(other)
                    if kind == "tie":
                        continue
                    if kind in ("logic", "buffer"):
                        for step in self.inputs[other] if backward else self.outputs[other]:
                            if step not in seen:
                                seen.add(step)
                                following.append(step)
                    else:
                        found.append(member)
            if found:
                return sorted(set(found))
            frontier = following
        return []

    # CLOCKS
    def clock_net(self, inst):
        return self.pin_net.get((inst, "CLK"))

    def clock_gate(self, net):
        for _ in range(64):
            if net is None or not self.drivers.get(net):
                return "root"
            inst, _ = self.drivers[net][0]
            if inst == "PIN":
                return "root"
            if self.kind(inst) == "clock gate":
                return inst
            if not CLOCK_PASS_MASTER.match(self.components[inst][0]):
                return "root"
            net = self.buffer_net(inst, False)
        raise Failure(f"clock net {net}: no root within 64 cells")


# CLASSES
class Classifier:
    def __init__(self, netlist):
        self.netlist = netlist
        self.groups = PORTS[netlist.level]

    def port_group(self, port):
        for group, prefixes in self.groups.items():
            if any(port == prefix or (prefix.endswith("_") and port.startswith(prefix)) for prefix in prefixes):
                return group
        return None

    def is_reset(self, point):
        inst, pin = point
        if inst == "PIN":
            return self.port_group(pin) == "reset"
        return self.netlist.kind(inst) == "register" and bool(RESET_NAME.search(inst))

    def path_class(self, sources, endpoint, source_net):
        inst, pin = endpoint
        kind = self.netlist.kind(inst)
        source_ports = {self.port_group(port) for owner, port in sources if owner == "PIN"}
        source_kinds = {self.netlist.kind(owner) for owner, _ in sources}
        if kind == "register" and pin == "SI":
            return "scan shift"
        if "particle" in source_ports:
            return "particle inputs"
        if any(self.is_reset(point) for point in sources) or RESET_NAME.search(source_net) \
                or (kind == "tile" and self.port_group(pin) == "reset"):
            return "resets"
        if "scan control" in source_ports or (pin == "SE" and kind in ("register", "clock gate")) \
                or (kind == "tile" and self.port_group(pin) == "scan control"):
            return "scan enable / test mode"
        if kind == "tile" or "tile" in source_kinds:
            return "tile boundary"
        if kind == "memory" or "memory" in source_kinds:
            return "macros"
        return "others"


def unit(netlist, point):
    inst, pin = point
    if inst == "PIN":
        return "port " + re.sub(r"\[\d+\]", "[*]", pin)
    if "." not in inst and netlist.kind(inst) not in ("tile", "memory"):
        return "level registers"
    head = inst.split(".", 1)[0]
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"_\d+$", "_*", head))


def pin_name(point):
    inst, pin = point
    return pin if inst == "PIN" else f"{inst}/{pin}"


def pin_type(netlist, point):
    inst, pin = point
    if inst == "PIN":
        return "output port"
    kind = netlist.kind(inst)
    if kind in ("register", "clock gate"):
        return f"{kind} {pin}"
    return kind


def runs(numbers):
    groups = []
    for number in sorted(numbers):
        if groups and number - groups[-1][-1] <= RUN_GAP:
            groups[-1].append(number)
        else:
            groups.append([number])
    return groups


# ANALYSIS
def analyse(netlist, dbu):
    classifier = Classifier(netlist)
    holds = {}
    for inst, (master, _) in netlist.components.items():
        match = HOLD_NAME.fullmatch(inst)
        if match:
            if not BUFFER_MASTER.match(master):
                raise Failure(f"{inst}: master {master} is not a buffer")
            holds[inst] = int(match.group(1))
    if not holds:
        raise Failure("no hold buffer in the layout")

    records = []
    for buffer in sorted(holds, key=holds.get):
        source = netlist.chain_source(buffer)
        source_net = netlist.pin_net[source]
        sources = netlist.nearest(source, True)
        sinks = netlist.chain_sinks(buffer)
        endpoints = sorted({end for sink in sinks for end in netlist.nearest(sink, False)})
        classes = sorted({classifier.path_class(sources, end, source_net) for end in endpoints} or {"others"},
                         key=CLASSES.index)
        records.append({"buffer": buffer, "number": holds[buffer], "master": netlist.components[buffer][0],
                        "area": netlist.area(buffer), "source": source, "sources": sources, "sinks": sinks,
                        "endpoints": endpoints, "classes": classes,
                        "class": classes[0] if len(classes) == 1 else "mixed: " + " + ".join(classes)})
    hops = scan_hops(netlist, records, dbu)
    return records, hops


def scan_hops(netlist, records, dbu):
    hops = {}
    for record in records:
        if record["class"] != "scan shift":
            continue
        for sink in record["endpoints"]:
            for source in record["sources"]:
                hops.setdefault((source, sink), {"buffers": set()})["buffers"].add(record["buffer"])
    for (source, sink), hop in hops.items():
        hop["source kind"] = netlist.kind(source[0])
        hop["leaf"] = hop["gate"] = hop["gates"] = hop["distance"] = None
        if hop["source kind"] == "register":
            driving, receiving = netlist.clock_net(source[0]), netlist.clock_net(sink[0])
            hop["leaf"] = "same leaf" if driving == receiving else "different leaves"
            hop["gates"] = (netlist.clock_gate(driving), netlist.clock_gate(receiving))
            hop["gate"] = "same gate" if hop["gates"][0] == hop["gates"][1] else "different gates"
        first, second = netlist.components.get(source[0]), netlist.components.get(sink[0])
        if first and second and first[1] and second[1]:
            hop["distance"] = (abs(first[1][0] - second[1][0]) + abs(first[1][1] - second[1][1])) / dbu
    return hops


# REPORT
def point_group(netlist, point):
    inst, pin = point
    bus = re.sub(r"\[\d+\]", "[*]", pin)
    if inst == "PIN":
        return "port " + bus
    kind = netlist.kind(inst)
    if kind in ("tile", "memory"):
        return f"{unit(netlist, point)} {bus}"
    if kind in ("register", "clock gate"):
        return f"{unit(netlist, point)} {kind} {pin}"
    return f"{unit(netlist, point)} {kind}"


def statistics_line(values):
    if not values:
        return "none"
    ordered = sorted(values)
    ninetieth = ordered[int(0.9 * (len(ordered) - 1))]
    return (f"median {statistics.median(ordered):.1f}, mean {statistics.fmean(ordered):.1f}, "
            f"90th percentile {ninetieth:.1f}, max {ordered[-1]:.1f}")


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def report(level, path, netlist, records, hops):
    lines = [f"HOLD BUFFERS {level} {path}"]
    total_area = sum(record["area"] for record in records)
    lines.append(f"hold buffers {len(records)}, area {total_area:.2f} um2")
    lines.append("A buffer's chain of buffers is followed back to its driver and on to its sinks, and through logic")
    lines.append("to the nearest registers, ports, macro and tile pins. A path takes the first class that fits, in")
    lines.append("the order below; a buffer whose paths fall in several classes is mixed.")

    # CLASS TABLE
    lines += ["", "SECTION classes"]
    by_class = defaultdict(list)
    for record in records:
        by_class[record["class"]].append(record)
    order = CLASSES + sorted(name for name in by_class if name not in CLASSES)
    rows = []
    for name in order:
        members = by_class.get(name, [])
        endpoints = {end for record in members for end in record["endpoints"]}
        area = sum(record["area"] for record in members)
        rows.append([name, len(members), f"{area:.2f}", len(endpoints), f"{100.0 * len(members) / len(records):.1f}"])
    rows.append(["total", len(records), f"{total_area:.2f}",
                 len({end for record in records for end in record["endpoints"]}), "100.0"])
    lines += table(rows, ["class", "buffers", "area_um2", "endpoints", "share_%"])

    # NUMBERING RUNS
    lines += ["", "SECTION runs"]
    lines.append("The repair numbers its buffers in sequence: a run is one repair step, or steps close together.")
    numbered = {record["number"]: record for record in records}
    rows = []
    for group in runs(numbered):
        counts = Counter(numbered[number]["class"] for number in group)
        mixed = sum(value for name, value in counts.items() if name not in CLASSES)
        counted = [counts.get(name, 0) for name in CLASSES]
        rows.append([f"hold{group[0]}..hold{group[-1]}", len(group)] + counted + [mixed])
    lines += table(rows, ["run", "buffers"] + [name.replace(" ", "_") for name in CLASSES] + ["mixed"])

    # SCAN SHIFT
    lines += ["", "SECTION scan shift"]
    area = {record["buffer"]: record["area"] for record in records}
    lines.append("A hop joins a register or port to the next register's SI. Its leaf is the clock net at the CLK")
    lines.append("pins, its gate the first clock gate up the tree (root for none), its distance between the origins.")
    lines.append(f"buffers {len(by_class.get('scan shift', []))}, scan hops affected {len(hops)}")
    rows = []
    for label, test in (("same leaf", lambda hop: hop["leaf"] == "same leaf"),
                        ("different leaves", lambda hop: hop["leaf"] == "different leaves"),
                        ("different leaves, different gates", lambda hop: hop["gate"] == "different gates"),
                        ("from a scan_in port", lambda hop: hop["source kind"] == "port"),
                        ("from a tile pin", lambda hop: hop["source kind"] == "tile"),
                        ("from other drivers", lambda hop: hop["source kind"] not in ("register", "port", "tile"))):
        chosen = [hop for hop in hops.values() if test(hop)]
        buffers = set().union(*(hop["buffers"] for hop in chosen))
        distances = [hop["distance"] for hop in chosen if hop["distance"] is not None]
        rows.append([label, len(chosen), len(buffers), f"{sum(area[name] for name in buffers):.2f}",
                     f"{statistics.median(distances):.1f}" if distances else "-"])
    lines += table(rows, ["hops", "count", "buffers", "area_um2", "median_um"])
    distances = [hop["distance"] for hop in hops.values() if hop["distance"] is not None]
    lines.append(f"hop distance um: {statistics_line(distances)}")
    lines.append(f"buffers per hop: {statistics_line([len(hop['buffers']) for hop in hops.values()])}")
    crossings = Counter(hop["gates"] for hop in hops.values() if hop["gate"] == "different gates").most_common()
    for (first, second), count in crossings[:12]:
        lines.append(f"gate crossing {first} -> {second}: {count} hops")
    if len(crossings) > 12:
        rest = sum(count for _, count in crossings[12:])
        lines.append(f"gate crossing, {len(crossings) - 12} more pairs: {rest} hops")

    # PATH GROUPS BY CLASS
    for name in order:
        members = by_class.get(name, [])
        if not members:
            continue
        lines += ["", f"SECTION paths {name}"]
        pairs = defaultdict(lambda: [0, 0.0])
        for record in members:
            source = " | ".join(sorted({point_group(netlist, point) for point in record["sources"]})) or "constant"
            ends = " | ".join(sorted({point_group(netlist, point) for point in record["endpoints"]})) or "no endpoint"
            pairs[(source, ends)][0] += 1
            pairs[(source, ends)][1] += record["area"]
        ranked = sorted(pairs.items(), key=lambda item: -item[1][0])
        rows = [[source, ends, count, f"{area:.2f}"] for (source, ends), (count, area) in ranked[:15]]
        if len(ranked) > 15:
            rest = ranked[15:]
            rows.append([f"{len(rest)} more groups", "", sum(item[1][0] for item in rest),
                         f"{sum(item[1][1] for item in rest):.2f}"])
        lines += table(rows, ["from", "to", "buffers", "area_um2"])

    # OTHERS BY UNIT
    lines += ["", "SECTION others by unit"]
    units = defaultdict(lambda: [0, 0.0, Counter()])
    for record in by_class.get("others", []):
        names = sorted({unit(netlist, point) for point in record["endpoints"]}) or ["no endpoint"]
        key = " + ".join(names)
        units[key][0] += 1
        units[key][1] += record["area"]
        units[key][2].update(pin_type(netlist, point) for point in record["endpoints"])
    rows = [[key, count, f"{area:.2f}", ", ".join(f"{pin} {value}" for pin, value in types.most_common(3))]
            for key, (count, area, types) in sorted(units.items(), key=lambda item: -item[1][0])]
    lines += table(rows, ["unit", "buffers", "area_um2", "endpoint pins"])
    lines += ["", "END hold_buffers"]
    return lines


def write_tsv(path, records):
    try:
        stream = open(path, "w")
    except OSError as error:
        raise Failure(f"{path}: not writable ({error})")
    with stream:
        stream.write("buffer\tmaster\tarea_um2\tclass\tdriver\tsources\tsinks\tendpoints\n")
        for record in records:
            fields = [record["buffer"], record["master"], f"{record['area']:.4f}", record["class"],
                      pin_name(record["source"]), " ".join(pin_name(point) for point in record["sources"]),
                      str(len(record["sinks"])), " ".join(pin_name(point) for point in record["endpoints"])]
            stream.write("\t".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Class a routed layout's hold buffers by the cause of their paths.")
    parser.add_argument("level", choices=sorted(PORTS))
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the platform's cells and macros")
    parser.add_argument("--tsv", help="one row a hold buffer")
    arguments = parser.parse_args()
    try:
        lefs = [Path(path) for path in PLATFORM_LEFS] + [Path(path) for path in arguments.lef]
        missing = [str(path) for path in lefs if not path.is_file()]
        if missing:
            raise Failure(f"missing LEF {', '.join(missing)}")
        masters = read_lef(lefs)
        design, components, ports, nets, dbu = read_def(arguments.def_path)
        if design != arguments.level:
            raise Failure(f"{arguments.def_path} holds {design}, not {arguments.level}")
        netlist = Netlist(arguments.level, components, ports, nets, masters)
        records, hops = analyse(netlist, dbu)
        if arguments.tsv:
            write_tsv(arguments.tsv, records)
    except Failure as failure:
        print(f"FAIL hold_buffers: {failure}")
        return 1
    print("\n".join(report(arguments.level, arguments.def_path, netlist, records, hops)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
