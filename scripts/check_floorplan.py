#!/usr/bin/env python3
"""Hold a placed level, its abstract and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PLATFORM_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + [
    PLATFORM / "lef" / f"{name}.lef" for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")
]

# FLOORPLAN TARGETS
# The tile counts cells and macros over its core. The top counts its own cells over the rows of its spine.
UTILIZATION = {"dpd_tile": (60.0, 70.0), "gannet_dpd": (10.0, 60.0)}

# The placed tile still lacks its clock tree, the gates' subtrees and the hold buffers, which took the
# gated tile from 59.2% placed to 60.4% routed (r12). The routed levels are held to UTILIZATION.
PLACED_UTILIZATION = {"dpd_tile": (59.0, 70.0), "gannet_dpd": (10.0, 60.0)}
ASPECT = {"dpd_tile": (1.2, 1.4)}
SCAN_CHAIN_COUNT = {"dpd_tile": 8, "gannet_dpd": 8}
CHAIN_SPREAD = 1.10  # longest chain of a domain over its shortest
PIN_SPACING_UM = 0.48  # ten M5 tracks between tile pins
BANK_PIN_REACH = 24  # nm, the width of the fakeregfile's pin strip
CLOCK_OFFSET_UM = 2.0  # clock pin from the middle of its edge
SCAN_ENABLE_FANOUT = 48  # largest load count of any net in the scan_en tree, as the flow bounds it

# SPARE CELLS
# Every register has an island within about 30 um, to the mean place of the island's cells. The
# register island near u_apb_regs rewrites one 32-bit register; families stand for their drives and
# thresholds, and some may stand in for each other.
SPARE_REACH_UM = 32.0
REGISTER_ISLAND_RADIUS_UM = 20.0
REGISTER_ISLAND = {("AOI21", "OAI21"): 34, ("NAND2",): 38, ("NAND2", "OR2"): 46, ("INV",): 8, ("BUF",): 2,
                   ("TIEHI",): 1, ("TIELO",): 1, ("SDFH",): 2}
APB_CHAIN_SPARES = 2
M5_HALF_WIDTH_UM = 0.012  # half of M5's 24 nm width in the kit's technology LEF
SPARE_ISLAND = re.compile(r"^(spare_(?:island_\d+|regs|core|\d+))_")
MIRROR = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


class Failures:
    def __init__(self):
        self.items = []
        self.passed = []

    def check(self, condition, name, detail):
        if condition:
            self.passed.append(name)
        else:
            self.items.append(f"{name}: {detail}")
        return condition


# READERS
def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = layer = None
        in_obs = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, pin, layer, in_obs = words[1], None, None, False
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "obs": [], "pin_shapes": []}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None and not in_obs:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin, layer = words[1], None
                masters[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "OBS":
                in_obs, pin, layer = True, None, None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and (pin or in_obs):
                rect = tuple(float(value) for value in words[1:5])
                if in_obs:
                    masters[name]["obs"].append((layer, rect))
                else:
                    masters[name]["pin_shapes"].append((pin, layer, rect))
            elif words[0] == "END":
                if len(words) > 1 and words[1] == name:
                    name = None
                elif len(words) > 1 and words[1] == pin:
                    pin = None
                elif len(words) == 1:
                    in_obs = False
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "supply_nets": {}, "special": [], "vias": {},
              "tracks": {}, "blockages": []}
    section = None
    statement = []
    for raw in Path(path).read_text().splitlines():
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        if line.startswith("END "):
            if statement:
                store_statement(design, section, " ".join(statement))
                statement = []
            section = None
            continue
        words = line.split()
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                design["row_area"] = design.get("row_area", 0.0) + int(words[7]) * 0.054 * 0.27
            elif words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "TRACKS":
                design["tracks"][(words[8], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
            continue
        statement.append(line)
        if line.endswith(";"):
            store_statement(design, section, " ".join(statement))
            statement = []
    return design


def wiring(text, special):
    """Wire rectangles (layer, rect, None) and via points ("VIA", point, via name) of one net."""
    shapes = []
    for segment in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        match = re.match(r"\s*(\w+)\s*(\d*)(.*)", segment)
        if not match:
            continue
        layer, rest = match.group(1), match.group(3)
        width = int(match.group(2)) if special and match.group(2) else 32
        points = []
        last = [0, 0]
        for xs, ys in re.findall(r"\( (\S+) (\S+)(?: -?\d+)? \)", rest):
            x = last[0] if xs == "*" else int(xs)
            y = last[1] if ys == "*" else int(ys)
            points.append((x, y))
            last = [x, y]
        tail = rest[rest.rfind(")") + 1:].split() if ")" in rest else []
        if tail and tail[0] not in (";",) and not tail[0].startswith("+") and points:
            x, y = points[-1]
            shapes.append(("VIA", (x, y, x, y), tail[0]))
        if len(points) >= 2:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            half = width // 2
            if min(ys) == max(ys):
                shapes.append((layer, (min(xs), ys[0] - half, max(xs), ys[0] + half), None))
            else:
                shapes.append((layer, (xs[0] - half, min(ys), xs[0] + half, max(ys)), None))
    return shapes


def store_statement(design, section, text):
    if not text.startswith("-"):
        return
    words = text.split()
    name = unescape(words[1])
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        placement = None
        if match:
            placement = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
        design["components"][name] = {"master": words[2], "placement": placement}
    elif section == "PINS":
        pin = {"net": None, "direction": None, "shapes": [], "special": "+ SPECIAL" in text}
        match = re.search(r"\+ NET (\S+)", text)
        pin["net"] = unescape(match.group(1)) if match else None
        match = re.search(r"\+ DIRECTION (\w+)", text)
        pin["direction"] = match.group(1) if match else None
        for port in text.split("+ PORT")[1:] if "+ PORT" in text else [text]:
            rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            where = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not where:
                continue
            x0, y0, orient = int(where.group(2)), int(where.group(3)), where.group(4)
            for layer, a, b, c, d in rects:
                a, b, c, d = (int(value) for value in (a, b, c, d))
                if orient in ("S", "FS"):
                    b, d = -d, -b
                if orient in ("S", "FN"):
                    a, c = -c, -a
                pin["shapes"].append((layer, (x0 + a, y0 + b, x0 + c, y0 + d)))
        design["pins"][name] = pin
    elif section in ("NETS", "SPECIALNETS"):
        connections = text.split("+")[0]
        design["nets" if section == "NETS" else "supply_nets"][name] = [
            (unescape(inst), unescape(term)) for inst, term in re.findall(r"\( (\S+) (\S+) \)", connections)]
        for layer, rect, via in wiring(text, section == "SPECIALNETS"):
            design["special"].append((layer, rect, via, name))
    elif section == "VIAS":
        layers = set(re.findall(r"\+ RECT (\w+)", text))
        match = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", text)
        if match:
            layers.update(match.groups())
        design["vias"][name] = layers
    elif section == "BLOCKAGES":
        match = re.search(r"- LAYER (\w+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            design["blockages"].append((match.group(1), tuple(int(match.group(i)) for i in range(2, 6))))


# CHECKS
def check_utilization(failures, level, design, masters, settings):
    dbu = design["dbu"]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if level == "gannet_dpd":
        core_area = design["row_area"]
    used = 0.0
    unknown = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if "SPACER" in master["class"] or component["master"].startswith(("FILLER", "DECAP")):
            continue
        if level == "gannet_dpd" and master["class"].startswith("BLOCK"):
            continue
        used += master["size"][0] * master["size"][1]
    failures.check(not unknown, "masters", f"no LEF for {sorted(unknown)[:5]}")
    utilization = 100.0 * used / core_area
    low, high = PLACED_UTILIZATION[level]
    failures.check(low <= utilization <= high, "utilization",
                   f"{utilization:.1f}%, target {low:.0f} to {high:.0f}%")
    die = [value / dbu for value in design["die"]]
    expected_die = [float(value) for value in settings["DIE_AREA"].split()]
    failures.check(all(abs(a - b) < 0.001 for a, b in zip(die, expected_die)), "die",
                   f"die {die} differs from DIE_AREA {expected_die}")
    if level in ASPECT:
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        low, high = ASPECT[level]
        failures.check(low <= aspect <= high, "aspect", f"{aspect:.2f}:1, target {low} to {high}")
    return utilization


def macro_boxes(design, masters, classes=("BLOCK",)):
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or not master["class"].startswith(classes) or component["placement"] is None:
            continue
        _, x, y, orient = component["placement"]
        width, height = (round(size * design["dbu"]) for size in master["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (component["master"], MIRROR.get(orient, orient), (x, y, x + width, y + height))
    return boxes


def check_keepouts(failures, design, masters, boxes, settings):
    dbu = design["dbu"]
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * dbu)
    intruders = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("BLOCK") or component["placement"] is None:
            continue
        _, x, y, _ = component["placement"]
        width, height = (round(size * dbu) for size in master["size"])
        for macro, (_, _, (mx0, my0, mx1, my1)) in boxes.items():
            if x < mx1 + halo_x and x + width > mx0 - halo_x and y < my1 + halo_y and y + height > my0 - halo_y:
                intruders.append(f"{name} by {macro}")
    failures.check(not intruders, "keep-outs",
                   f"{len(intruders)} cells inside a macro keep-out, such as {intruders[:3]}")
    overlaps = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first][2], boxes[second][2]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append((first, second))
    failures.check(not overlaps, "macro overlap", f"{overlaps[:3]}")


def pin_edge(design, pin):
    x0, y0, x1, y1 = design["die"]
    edges = set()
    for _, (a, b, c, d) in pin["shapes"]:
        if b <= y0:
            edges.add("bottom")
        if d >= y1:
            edges.add("top")
        if a <= x0:
            edges.add("left")
        if c >= x1:
            edges.add("right")
    return edges


def check_pins(failures, design, rules, clock_edge):
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        for pattern, edge, layers in rules:
            if fnmatch.fnmatchcase(name, pattern):
                edges = pin_edge(design, pin)
                shape_layers = {layer for layer, _ in pin["shapes"]}
                if edge not in edges or not shape_layers or not shape_layers <= set(layers):
                    misplaced.append(f"{name} on {sorted(edges) or 'no edge'} {sorted(shape_layers)}")
                break
        else:
            misplaced.append(f"{name} has no edge in the plan")
    failures.check(not misplaced, "pin sides", f"{len(misplaced)} pins off their edge, such as {misplaced[:4]}")
    clock = design["pins"].get("clk")
    if failures.check(clock is not None and clock["shapes"], "clock pin", "clk is not placed"):
        x0, _, x1, _ = design["die"]
        _, (a, _, c, _) = clock["shapes"][0]
        offset = abs((a + c) / 2 - (x0 + x1) / 2) / design["dbu"]
        failures.check(offset <= CLOCK_OFFSET_UM, "clock at middle",
                       f"clk is {offset:.1f} um from the middle of the {clock_edge} edge")


def check_pin_spacing(failures, design):
    # The top lands on every tile pin from the one M6 track across the pin row, so neighbours closer
    # than ten M5 tracks break the M6 end-of-line rules (t9); the clock pin counts too.
    dbu = design["dbu"]
    centres = sorted(((shape[0] + shape[2]) / 2, name) for name, pin in design["pins"].items()
                     if not pin["special"] for _, shape in pin["shapes"][:1])
    close = [f"{a} and {b} {(xb - xa) / dbu:.3f} um" for (xa, a), (xb, b) in zip(centres, centres[1:])
             if xb - xa < PIN_SPACING_UM * dbu - 1]
    failures.check(len(centres) > 1 and not close, "pin spacing",
                   f"{len(close)} neighbours closer than {PIN_SPACING_UM} um, such as {close[:3]}")


def check_tile_macros(failures, design, boxes, settings):
    dbu = design["dbu"]
    core = [round(float(value) * dbu) for value in settings["CORE_AREA"].split()]
    records = sorted((box for box in boxes.values() if box[0] == "fakeram_256x128"), key=lambda box: box[2][0])
    lists = [box for box in boxes.values() if box[0] == "fakeram_256x64"]
    if not failures.check(len(records) == 2 and len(lists) == 1, "macro count",
                          f"{len(records)} record and {len(lists)} list macros"):
        return
    west, east = records
    failures.check(west[1] == "MY" and west[2][0] == core[0], "west record macro",
                   f"{west[1]} at x {west[2][0] / dbu}, wanted MY flush with the core at {core[0] / dbu}")
    failures.check(east[1] == "R0" and east[2][2] == core[2], "east record macro",
                   f"{east[1]} ending at x {east[2][2] / dbu}, wanted R0 flush with the core at {core[2] / dbu}")
    listing = lists[0]
    middle = (listing[2][0] + listing[2][2]) / 2
    failures.check(listing[1] == "R0" and abs(listing[2][1] - core[1]) <= 0.05 * dbu
                   and abs(middle - (core[0] + core[2]) / 2) <= dbu, "list macro",
                   f"{listing[1]} at {[value / dbu for value in listing[2]]}, wanted R0 flush south at the centre")


def check_top_macros(failures, design, boxes):
    dbu = design["dbu"]
    tiles = [box for box in boxes.values() if box[0] == "dpd_tile"]
    banks = sorted((box for box in boxes.values() if box[0] == "fakeregfile_128x64"), key=lambda box: box[2][0])
    if not failures.check(len(tiles) == 4 and len(banks) == 8, "macro count",
                          f"{len(tiles)} tiles and {len(banks)} banks"):
        return
    middle_y = (design["die"][1] + design["die"][3]) / 2
    wrong = [f"{box[1]} at y {box[2][1] / dbu}" for box in tiles
             if box[1] != ("R0" if box[2][3] < middle_y else "MX")]
    failures.check(not wrong, "tile orientation", f"south row R0, north row MX: {wrong}")
    south = sorted((box for box in tiles if box[2][3] < middle_y), key=lambda box: box[2][0])
    north = sorted((box for box in tiles if box[2][1] > middle_y), key=lambda box: box[2][0])
    for row, name in ((south, "south"), (north, "north")):
        if len(row) == 2:
            channel = (row[1][2][0] - row[0][2][2]) / dbu
            failures.check(channel <= 12.0 + 1e-6, f"{name} channel", f"{channel:.2f} um between tiles")
    bottom = min(box[2][3] for box in south) if south else 0
    top = max(box[2][1] for box in north) if north else 0
    outside = [box for box in banks if not (bottom <= box[2][1] and box[2][3] <= top)]
    failures.check(not outside, "banks in spine", f"{len(outside)} bank macros outside the spine")
    wrong = []
    for index in range(0, len(banks) - 1, 2):
        left, right = banks[index], banks[index + 1]
        if left[1] != "MY" or right[1] != "R0":
            wrong.append(f"pair {index // 2}: {left[1]} {right[1]}")
    failures.check(not wrong, "bank pairs face", f"each pair MY then R0: {wrong}")

    # The router took pins up on an M5 track that runs through a bank's pin strip and left hundreds of
    # violations there (t24), and a track whose wire lapped 10 nm over the strip left 28 (t38), so no M5
    # track's wire may overlap the strip on the bank's channel side.
    offset, count, step = design["tracks"].get(("M5", "X"), (0, 0, 0))
    half = round(M5_HALF_WIDTH_UM * dbu)
    crossed = []
    for name, box in sorted(box_item for box_item in boxes.items() if box_item[1][0] == "fakeregfile_128x64"):
        x0, x1 = box[2][0], box[2][2]
        low, high = (x1 - BANK_PIN_REACH, x1) if box[1] == "MY" else (x0, x0 + BANK_PIN_REACH)
        first = offset + ((low - half - offset) // step + 1) * step if step else None
        if first is not None and first < high + half:
            crossed.append(f"{name} at x {first / dbu:.3f}")
    failures.check(count > 0 and not crossed, "bank pins off M5 tracks",
                   f"{len(crossed)} banks with an M5 track's wire over their pins: {crossed}" if crossed
                   else "no M5 tracks in the DEF")


def check_band(failures, design, settings):
    dbu = design["dbu"]
    band = round(float(settings["TILE_M6_BAND"]) * dbu)
    x0, y0, x1, y1 = design["die"]
    in_band = []
    for layer, rect, via, net in design["special"]:
        layers = design["vias"].get(via, set()) if layer == "VIA" else {layer}
        if "M6" in layers and rect[3] > band:
            in_band.append(f"{net} {via or layer} at {[value / dbu for value in rect]}")
    for name, pin in design["pins"].items():
        for layer, rect in pin["shapes"]:
            if layer == "M6" and rect[3] > band:
                in_band.append(f"pin {name}")
    failures.check(not in_band, "M6 band", f"{len(in_band)} tile shapes in the band, such as {in_band[:3]}")
    blocked = any(layer == "M6" and rect[1] <= band and rect[3] >= y1 and rect[0] <= x0 and rect[2] >= x1
                  for layer, rect in design["blockages"])
    failures.check(blocked, "M6 band blockage", "no M6 routing blockage covers the band")
    offset, count, step = design["tracks"].get(("M6", "Y"), (0, 0, 1))
    # A track is free for the top when its wire keeps one spacing (0.032 um) clear of the band's edge.
    clearance = round(0.048 * dbu)
    free = sum(1 for index in range(count) if offset + index * step >= band + clearance)
    failures.check(count > 0 and 3 * free >= count, "M6 band tracks",
                   f"{free} free M6 tracks of {count}, a third is {count / 3:.0f}")


def check_abstract(failures, lef_path, settings):
    masters = read_lef([lef_path])
    tile = masters.get("dpd_tile")
    if not failures.check(tile is not None, "abstract", f"no dpd_tile in {lef_path}"):
        return
    width, height = tile["size"]
    band = float(settings["TILE_M6_BAND"])
    pitch, offset = 0.064, 0.016
    count = int((height - offset) / pitch) + 1
    blocked = set()
    shapes = [(layer, rect) for layer, rect in tile["obs"]] + [(layer, rect) for _, layer, rect in tile["pin_shapes"]]
    for layer, (a, b, c, d) in shapes:
        if layer != "M6":
            continue
        for index in range(count):
            y = offset + index * pitch
            if b - 0.032 < y < d + 0.032:
                blocked.add(index)
    free = count - len(blocked)
    failures.check(3 * free >= count, "abstract M6 tracks",
                   f"{free} free M6 tracks of {count}, a third is {count / 3:.0f}")
    in_band = [(layer, rect) for layer, rect in shapes if layer == "M6" and rect[3] > band + 0.001]
    failures.check(not in_band, "abstract M6 band", f"M6 shapes in the band: {in_band[:3]}")
    low_layers = {layer for layer, _ in tile["obs"]}
    failures.check({"M1", "M2", "M3", "M4", "M5"} <= low_layers, "abstract obstructions",
                   f"obstructions only on {sorted(low_layers)}")
    supply = {pin for pin, layer, _ in tile["pin_shapes"] if pin in ("VDD", "VSS") and layer == "M6"}
    failures.check(supply == {"VDD", "VSS"}, "abstract supply pins", f"M6 supply pins {sorted(supply)}")


def clock_root(design, masters, drivers, net):
    for _ in range(32):
        if net is None:
            return None
        for inst, term in design["nets"].get(net, []):
            if inst == "PIN":
                pin = design["pins"].get(term)
                if pin and pin["direction"] == "INPUT":
                    return term
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, _ = driver
        master = design["components"][inst]["master"]
        inputs = [term for term, direction in masters[master]["pins"].items()
                  if direction == "INPUT" and term not in ("VDD", "VSS")]
        if master.startswith("ICG"):
            inputs = ["CLK"]
        if len(inputs) != 1:
            return None
        net = design["pin_nets"].get((inst, inputs[0]))
    return None


def check_chains(failures, level, design, masters, settings):
    pin_nets = {}
    drivers = {}
    for net, members in design["nets"].items():
        for inst, term in members:
            pin_nets[(inst, term)] = net
            if inst != "PIN":
                master = masters.get(design["components"].get(inst, {}).get("master"))
                if master and master["pins"].get(term) == "OUTPUT":
                    drivers[net] = (inst, term)
    design["pin_nets"] = pin_nets
    design["drivers"] = drivers
    design["chain_of"] = {}
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    plain_flops = {name for name, component in design["components"].items()
                   if component["master"].startswith(("DFFHQN", "DFFHQx", "DFFLQ"))}
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    stray = sorted(name for name in plain_flops if not any(fnmatch.fnmatchcase(name, p) for p in excluded))
    failures.check(not stray, "flops scanned", f"{len(stray)} plain flops outside the synchronizers: {stray[:3]}")
    synchronizers = sorted(name for name in scan_flops if any(fnmatch.fnmatchcase(name, p) for p in excluded))
    failures.check(not synchronizers, "synchronizers unscanned", f"{synchronizers[:3]}")

    chains = {}
    for item in settings.get("SCAN_CHAINS", "").split():
        root, span = item.split(":")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            chains[index] = root
    design["chains"] = chains
    failures.check(len(chains) == SCAN_CHAIN_COUNT[level], "chain count",
                   f"{len(chains)} chains in SCAN_CHAINS, the plan has {SCAN_CHAIN_COUNT[level]}")
    def reach(net, index):
        """Scan flops whose SI the net reaches through buffers and inverters, and whether scan_out is reached."""
        loads, reached, pending, seen = [], False, [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, term in design["nets"].get(current, []):
                if inst == "PIN":
                    reached |= term == f"scan_out[{index}]"
                elif inst in scan_flops and term == "SI":
                    loads.append(inst)
                elif design["components"][inst]["master"].startswith(("BUF", "INV", "HB")):
                    master = masters[design["components"][inst]["master"]]
                    if master["pins"].get(term) == "INPUT":
                        outputs = [pin for pin, way in master["pins"].items() if way == "OUTPUT"]
                        pending.extend(pin_nets.get((inst, pin)) for pin in outputs)
        return loads, reached

    visited = set()
    lengths = defaultdict(list)
    problems = []
    for index, root in sorted(chains.items()):
        net = pin_nets.get(("PIN", f"scan_in[{index}]"))
        length = 0
        while True:
            loads, reached = reach(net, index)
            if reached and not loads:
                break
            if len(loads) != 1 or reached:
                problems.append(f"chain {index} breaks after {length} flops ({len(loads)} next flops)")
                break
            flop = loads[0]
            if flop in visited:
                problems.append(f"chain {index} meets {flop} twice")
                break
            visited.add(flop)
            design["chain_of"][flop] = index
            length += 1
            domain = clock_root(design, masters, drivers, pin_nets.get((flop, "CLK")))
            if domain != root:
                problems.append(f"chain {index} holds {flop} clocked from {domain}, not {root}")
            net = pin_nets.get((flop, "QN"))
        lengths[root].append(length)
    failures.check(not problems, "chains traced", f"{problems[:4]}")
    missing = len(scan_flops - visited)
    failures.check(missing == 0, "chains complete", f"{missing} scan flops on no chain")
    clock_gates = {name for name, component in design["components"].items() if component["master"].startswith("ICG")}
    enable_loads, enable_fanout, pending, seen = set(), 0, [pin_nets.get(("PIN", "scan_en"))], set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        enable_fanout = max(enable_fanout, len(design["nets"][net]) - 1)
        for inst, term in design["nets"][net]:
            if term == "SE" and (inst in scan_flops or inst in clock_gates):
                enable_loads.add(inst)
            elif inst != "PIN" and design["components"][inst]["master"].startswith(("BUF", "HB", "INV", "CKINV")):
                pending.append(pin_nets.get((inst, "Y")))
    unreached = len(scan_flops - enable_loads)
    failures.check(unreached == 0 and enable_fanout <= SCAN_ENABLE_FANOUT, "scan_en tree",
                   f"{unreached} scan flops off the scan_en tree, largest fanout {enable_fanout}")
    # A gate whose test enable is elsewhere stays shut in shift behind flops full of shifted data.
    stray_gates = sorted(clock_gates - enable_loads)
    failures.check(not stray_gates, "clock gate test enables",
                   f"{len(stray_gates)} of {len(clock_gates)} clock gates with SE off the scan_en tree: {stray_gates[:3]}")
    if level == "gannet_dpd":
        check_spare_clocks(failures, design, masters, drivers)
    for root, values in lengths.items():
        if values and min(values) > 0:
            failures.check(max(values) <= CHAIN_SPREAD * min(values) + 1, f"chain balance {root}",
                           f"lengths {values}")
    return lengths


def check_spare_clocks(failures, design, masters, drivers):
    """The ECO's new registers take spare flops, which must clock in every cycle: clk through buffers alone,
    or apb_pclk in the register island."""
    spares = sorted(name for name, component in design["components"].items()
                    if name.startswith("spare_") and component["master"].startswith(("SDF", "DFF")))
    gated = []
    for flop in spares:
        net, reached = design["pin_nets"].get((flop, "CLK")), False
        port = "apb_pclk" if flop.startswith("spare_regs_") else "clk"
        for _ in range(32):
            if net is None:
                break
            if ("PIN", port) in design["nets"].get(net, []):
                reached = True
                break
            driver = drivers.get(net)
            if driver is None or not design["components"][driver[0]]["master"].startswith(("BUF", "CKINV", "INV", "HB")):
                break
            net = design["pin_nets"].get((driver[0], "A"))
        if not reached:
            gated.append(flop)
    failures.check(spares and not gated, "spare flop clocks",
                   f"{len(spares)} spare flops, {len(gated)} not on their port's clock through buffers alone: {gated[:3]}")


def family(master):
    match = re.match(r"([A-Z]+[0-9]*)x", master)
    return match.group(1) if match else master


def centre(design, masters, name):
    component = design["components"][name]
    _, x, y, orient = component["placement"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / design["dbu"] + width / 2, y / design["dbu"] + height / 2


def check_spares(failures, level, design, masters, settings):
    """Spare flops scanned with D tied low, an island near every register, and at the top the register island."""
    placed = {name: component for name, component in design["components"].items()
              if component["placement"] is not None and component["master"] in masters}
    spares = sorted(name for name in placed if name.startswith("spare_"))
    spare_flops = [name for name in spares if placed[name]["master"].startswith("SDF")]
    failures.check(spare_flops, "spare flops", "no spare flops in the layout")
    unchained = [name for name in spare_flops if name not in design["chain_of"]]
    failures.check(spare_flops and not unchained, "spare flops in chains",
                   f"{len(unchained)} of {len(spare_flops)} spare flops on no scan chain: {unchained[:3]}")
    drivers = design["drivers"]
    loose = []
    for name in spare_flops:
        driver = drivers.get(design["pin_nets"].get((name, "D")))
        if driver is None or not design["components"][driver[0]]["master"].startswith("TIELO"):
            loose.append(name)
    failures.check(spare_flops and not loose, "spare flop D tied low",
                   f"{len(loose)} of {len(spare_flops)} spare flops with D not on a TIELO: {loose[:3]}")

    islands = defaultdict(list)
    for name in spares:
        match = SPARE_ISLAND.match(name)
        if match:
            islands[match.group(1)].append(centre(design, masters, name))
    middles = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
               for places in islands.values()]
    registers = [name for name in placed if placed[name]["master"].startswith(("SDF", "DFF"))
                 and not name.startswith("spare_")]
    worst, worst_name = 0.0, None
    for name in registers:
        x, y = centre(design, masters, name)
        nearest = min((((x - mx) ** 2 + (y - my) ** 2) ** 0.5 for mx, my in middles), default=float("inf"))
        if nearest > worst:
            worst, worst_name = nearest, name
    failures.check(middles and registers and worst <= SPARE_REACH_UM, "spare reach",
                   f"{len(middles)} islands, largest register-to-island distance {worst:.1f} um ({worst_name}), "
                   f"limit {SPARE_REACH_UM} um")
    print(f"spare islands {len(middles)}, largest register-to-island distance {worst:.1f} um ({worst_name})")
    if level != "gannet_dpd":
        return

    apb = [centre(design, masters, name) for name in placed if name.startswith("u_apb_regs.")]
    counts = defaultdict(int)
    if apb:
        ax, ay = sum(x for x, _ in apb) / len(apb), sum(y for _, y in apb) / len(apb)
        for name in spares:
            x, y = centre(design, masters, name)
            if ((x - ax) ** 2 + (y - ay) ** 2) ** 0.5 > REGISTER_ISLAND_RADIUS_UM:
                continue
            kind = family(placed[name]["master"])
            if kind == "SDFH" and clock_root(design, masters, drivers,
                                              design["pin_nets"].get((name, "CLK"))) != "apb_pclk":
                continue
            counts[kind] += 1
    short = [f"{'/'.join(kinds)} {sum(counts[kind] for kind in kinds)} of {need}"
             for kinds, need in REGISTER_ISLAND.items() if sum(counts[kind] for kind in kinds) < need]
    failures.check(apb and not short, "register island",
                   f"spares within {REGISTER_ISLAND_RADIUS_UM} um of u_apb_regs short: {short}" if apb
                   else "no u_apb_regs cells")

    apb_chains = {index for index, root in design["chains"].items() if root == "apb_pclk"}
    in_chain = [name for name in spare_flops if design["chain_of"].get(name) in apb_chains
                and clock_root(design, masters, drivers, design["pin_nets"].get((name, "CLK"))) == "apb_pclk"]
    failures.check(apb_chains and len(in_chain) >= APB_CHAIN_SPARES, "APB spare flops in chain",
                   f"{len(in_chain)} apb_pclk spare flops in chain {sorted(apb_chains)}, "
                   f"the register island has {APB_CHAIN_SPARES}")


def check_layers(failures, level, settings):
    limits = tomllib.loads((PROJECT / "signoff" / f"{level}.limits.toml").read_text())
    top_layer = limits.get("routing", {}).get("top_layer")
    failures.check(settings.get("MAX_ROUTING_LAYER") == top_layer, "routing layers",
                   f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, limits say {top_layer}")
    failures.check(settings.get("MIN_ROUTING_LAYER") == "M2", "lowest routing layer",
                   f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["dpd_tile", "gannet_dpd"])
    parser.add_argument("def_file", nargs="?", help="placed DEF of the level")
    parser.add_argument("--config", help="the level's config.mk (default flow/LEVEL/config.mk)")
    parser.add_argument("--abstract", help="the tile's abstract LEF")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the tile's abstract")
    arguments = parser.parse_args()
    settings = read_config(arguments.config or PROJECT / "flow" / arguments.level / "config.mk")
    failures = Failures()

    check_layers(failures, arguments.level, settings)
    if arguments.abstract:
        check_abstract(failures, arguments.abstract, settings)
    if arguments.def_file:
        masters = read_lef(PLATFORM_LEFS + arguments.lef)
        design = read_def(arguments.def_file)
        utilization = check_utilization(failures, arguments.level, design, masters, settings)
        boxes = macro_boxes(design, masters)
        check_keepouts(failures, design, masters, boxes, settings)
        if arguments.level == "dpd_tile":
            check_pins(failures, design, [("*", "top", ["M5"])], "top")
            check_pin_spacing(failures, design)
            check_tile_macros(failures, design, boxes, settings)
            check_band(failures, design, settings)
        else:
            rules = [("in_*", "left", ["M4", "M6"]), ("out_*", "right", ["M4", "M6"]),
                     ("scan_in*", "left", ["M4", "M6"]), ("scan_en", "left", ["M4", "M6"]),
                     ("test_mode", "left", ["M4", "M6"]), ("scan_out*", "right", ["M4", "M6"]),
                     ("*", "bottom", ["M5"])]
            check_pins(failures, design, rules, "bottom")
            check_top_macros(failures, design, boxes)
        lengths = check_chains(failures, arguments.level, design, masters, settings)
        check_spares(failures, arguments.level, design, masters, settings)
        print(f"utilization {utilization:.1f}%  chains " +
              "  ".join(f"{root}: {values}" for root, values in lengths.items()))

    for name in failures.passed:
        print(f"PASS {name}")
    for item in failures.items:
        print(f"FAIL {item}")
    if not failures.passed and not failures.items:
        print("FAIL nothing was checked")
        return 1
    print(f"{len(failures.passed)} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
