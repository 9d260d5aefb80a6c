"""Summarize register clock arrivals written by clock_arrivals.tcl.

Groups the clock pins by the top's module instance (the first level of the name, with a trailing
index dropped: u_bank_3 counts as u_bank) and puts each tile's registers in one group, and prints the
count, earliest, mean and latest arrival of each group. The tile-to-top offset is the mean arrival of
the top's core-clock groups named by --core less the mean arrival of the tiles' registers: a larger
offset means more hold to repair on paths from a tile into those registers.

A missing, empty, cut-short or unparsable file fails (exit 1).
"""
import argparse
import re
import statistics
import sys


def fail(message):
    print(f"FAIL clock-arrivals: {message}")
    sys.exit(1)


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: unreadable ({error.strerror})")
    if not lines or not lines[0].startswith("# clock arrivals "):
        fail(f"{path}: no header")
    end = re.fullmatch(r"# end (\d+) pins", lines[-1]) if lines else None
    if not end:
        fail(f"{path}: cut short before its end line")
    pins = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: unread line: {line}")
        try:
            pins[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: unread arrival: {line}")
    if len(pins) != int(end.group(1)) or not pins:
        fail(f"{path}: {len(pins)} pins read, the end line counts {end.group(1)}")
    return lines[0][len("# clock arrivals "):], pins


def group_of(name):
    if name.startswith("u_tile_"):
        return "tile registers"
    first = re.split(r"[./]", name, maxsplit=1)[0]
    return re.sub(r"_\d+$", "", first) if first.startswith("u_") else "top, other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals")
    parser.add_argument("--core", default="u_arb u_bank u_crossbar u_distributor u_drain u_pass_ctrl",
                        help="groups whose mean gives the top's core-clock arrival")
    args = parser.parse_args()
    title, pins = read(args.arrivals)
    groups = {}
    for name, arrival in pins.items():
        groups.setdefault(group_of(name), []).append(arrival)
    print(f"CLOCK ARRIVALS {title}")
    print(f"{'group':24s} {'pins':>7s} {'earliest':>9s} {'mean':>9s} {'latest':>9s}")
    for name in sorted(groups):
        values = groups[name]
        print(f"{name:24s} {len(values):7d} {min(values):9.1f} {statistics.mean(values):9.1f} {max(values):9.1f}")
    core = [arrival for name in args.core.split() for arrival in groups.get(name, [])]
    missing = [name for name in args.core.split() + ["tile registers"] if name not in groups]
    if missing:
        fail(f"{args.arrivals}: no register in {', '.join(missing)}")
    offset = statistics.mean(core) - statistics.mean(groups["tile registers"])
    print(f"FIGURE core_mean_ps {statistics.mean(core):.1f}")
    print(f"FIGURE tile_mean_ps {statistics.mean(groups['tile registers']):.1f}")
    print(f"FIGURE tile_to_core_offset_ps {offset:.1f}")
    print("END clock_arrivals")


main()
