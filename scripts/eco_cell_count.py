#!/usr/bin/env python3
"""Counts the top cells that an ECO adds, removes, resizes or moves, from the DEF before and after it."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MASTER = re.compile(r"^(?P<family>.+?)(?P<size>x[0-9p]+[a-z]*)?_ASAP7_75t_(?P<vt>[A-Z]+)$")


class DefError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise DefError(f"{path}: no {name} section")
    return match.group(1)


def statements(body, path, name):
    items = []
    for chunk in body.split(";"):
        chunk = chunk.strip()
        if not chunk:
            continue
        if not chunk.startswith("- "):
            raise DefError(f"{path}: cannot read {name} entry '{chunk[:60]}'")
        items.append(chunk.split())
    return items


def read_def(path):
    if not Path(path).is_file():
        raise DefError(f"{path}: missing")
    text = Path(path).read_text(errors="replace")

    cells = {}
    for tokens in statements(section(text, "COMPONENTS", path), path, "COMPONENTS"):
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        if name in cells:
            raise DefError(f"{path}: component {name} appears twice")
        cells[name] = (master, place)
    if not cells:
        raise DefError(f"{path}: no components")

    pins = defaultdict(dict)
    wires = {}
    for tokens in statements(section(text, "NETS", path), path, "NETS"):
        name = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            owner, pin = tokens[index + 1], tokens[index + 2]
            if owner != "PIN":
                pins[owner][pin] = name
            index += 4
        layers = defaultdict(Counter)
        rest = tokens[index:]
        at = 0
        while at < len(rest):
            if rest[at] == "+" and at + 1 < len(rest) and rest[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                at += 2
                segment = []
                while at < len(rest) and rest[at] != "+":
                    if rest[at] == "NEW":
                        if segment:
                            layers[segment[0]][" ".join(segment[1:])] += 1
                        segment = []
                    else:
                        segment.append(rest[at])
                    at += 1
                if segment:
                    layers[segment[0]][" ".join(segment[1:])] += 1
            else:
                at += 1
        wires[name] = layers
    return cells, pins, wires


def family(master):
    match = MASTER.match(master)
    return match.group("family") if match else master


def change_of_master(old, new):
    before, after = MASTER.match(old), MASTER.match(new)
    if before and after and before.group("family") == after.group("family") \
            and before.group("size") == after.group("size"):
        return "threshold"
    return "size"


def compare(base_path, eco_path):
    base_cells, base_pins, base_wires = read_def(base_path)
    eco_cells, eco_pins, eco_wires = read_def(eco_path)
    logic = {name for name, (master, _) in base_cells.items() if not FILL.match(master)}
    eco_logic = {name for name, (master, _) in eco_cells.items() if not FILL.match(master)}

    added = sorted(eco_logic - logic)
    removed = sorted(logic - eco_logic)

    # A spare that took a new name keeps its function and place; a new master
    # on it counts as a resize.
    renamed = []
    spots = {(family(base_cells[name][0]), base_cells[name][1]): name for name in removed}
    for name in list(added):
        key = (family(eco_cells[name][0]), eco_cells[name][1])
        if key in spots and spots[key] in removed:
            renamed.append((spots[key], name))
            removed.remove(spots[key])
            added.remove(name)

    resized, moved, rewired = [], [], []
    for old, new in renamed:
        if base_cells[old][0] != eco_cells[new][0]:
            resized.append((new, base_cells[old][0], eco_cells[new][0]))
    for name in sorted(logic & eco_logic):
        (old_master, old_place), (new_master, new_place) = base_cells[name], eco_cells[name]
        if old_master != new_master:
            resized.append((name, old_master, new_master))
        if old_place != new_place:
            moved.append((name, old_place, new_place))
        if base_pins.get(name, {}) != eco_pins.get(name, {}):
            rewired.append(name)

    base_fill = Counter((m, p) for m, p in base_cells.values() if FILL.match(m))
    eco_fill = Counter((m, p) for m, p in eco_cells.values() if FILL.match(m))

    layers = Counter()
    rerouted = 0
    for name in set(base_wires) | set(eco_wires):
        old, new = base_wires.get(name, {}), eco_wires.get(name, {})
        changed = [layer for layer in set(old) | set(new) if old.get(layer) != new.get(layer)]
        if changed:
            rerouted += 1
            layers.update(changed)

    return {
        "added": added, "removed": removed, "renamed": renamed, "resized": resized, "moved": moved,
        "rewired": rewired, "fill_removed": sum((base_fill - eco_fill).values()),
        "fill_added": sum((eco_fill - base_fill).values()), "rerouted": rerouted, "layers": layers,
        "base_cells": base_cells, "eco_cells": eco_cells,
    }


def by_kind(masters):
    counts = Counter(family(master) for master in masters)
    return ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) or "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF before the ECO")
    parser.add_argument("eco", help="DEF after the ECO")
    parser.add_argument("--limit", type=int, default=300, help="most cells added, removed, resized and moved")
    parser.add_argument("--names", help="file for the names of the new, renamed, removed and moved cells")
    args = parser.parse_args()
    try:
        result = compare(args.base, args.eco)
    except (DefError, ValueError, IndexError) as error:
        print(f"FAIL eco cell count: {error}")
        return 2

    base, eco = result["base_cells"], result["eco_cells"]
    resized = result["resized"]
    threshold = [item for item in resized if change_of_master(item[1], item[2]) == "threshold"]
    # A cell both resized and moved counts once.
    changed = {name for name, _, _ in resized} | {name for name, _, _ in result["moved"]}
    total = len(result["added"]) + len(result["removed"]) + len(changed)
    spares = sorted({old for old, _ in result["renamed"] if old.startswith("spare_")}
                    | {name for name in result["rewired"] if name.startswith("spare_")})

    print(f"added: {len(result['added'])} ({by_kind(eco[n][0] for n in result['added'])})")
    print(f"removed: {len(result['removed'])} ({by_kind(base[n][0] for n in result['removed'])})")
    print(f"resized: {len(resized)} ({len(threshold)} threshold swaps, {len(resized) - len(threshold)} size changes;"
          f" {by_kind(new for _, _, new in resized)})")
    print(f"moved: {len(result['moved'])} ({by_kind(eco[n][0] for n, _, _ in result['moved'])})")
    print(f"renamed in place: {len(result['renamed'])} "
          f"({', '.join(f'{old} to {new}' for old, new in result['renamed']) or '-'})")
    print(f"rewired in place: {len(result['rewired'])}, of them spares: "
          f"{len([n for n in result['rewired'] if n.startswith('spare_')])}")
    print(f"spares used: {len(spares)} ({by_kind(base[n][0] for n in spares)})")
    print(f"fill and decap cells, not counted: {result['fill_removed']} taken out, {result['fill_added']} put in")
    print(f"nets routed anew: {result['rerouted']}; by layer: "
          + (", ".join(f"{layer} {count}" for layer, count in sorted(result["layers"].items())) or "-"))

    if args.names:
        with open(args.names, "w") as listing:
            for name in result["added"]:
                listing.write(f"added {name}\n")
            for old, new in result["renamed"]:
                listing.write(f"renamed {old} {new}\n")
            for name in result["removed"]:
                listing.write(f"removed {name}\n")
            for name, _, _ in result["moved"]:
                listing.write(f"moved {name}\n")
            for name, old, new in resized:
                listing.write(f"resized {name} {old} {new}\n")

    verdict = "PASS" if total <= args.limit else "FAIL"
    print(f"{verdict} eco cell count: {total} cells added, removed, resized or moved (at most {args.limit})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
