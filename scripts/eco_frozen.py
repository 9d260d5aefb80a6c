#!/usr/bin/env python3
"""Write the ECO revision's [frozen] table from the ECO's own cell listing."""
import argparse
import sys

# Always excepted: the spare flops that become the arbiters' total_won registers, and the spares used.
FIXED = ["u_arb_*.total_won*", "spare_*"]


def read_listing(path):
    moved, resized = set(), set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "moved" and len(words) == 2:
                moved.add(words[1])
            elif kind == "resized" and len(words) == 4:
                resized.add(words[1])
            elif kind in ("added", "removed") and len(words) == 2 or kind == "renamed" and len(words) == 3:
                continue
            else:
                raise ValueError(f"{path}:{number}: unread line: {line.strip()}")
    return moved, resized


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="the cell count's listing of added, renamed, removed, moved and resized cells")
    parser.add_argument("start", help="the base's DEF that the ECO started from")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        moved, resized = read_listing(args.listing)
    except (OSError, ValueError) as error:
        print(f"FAIL eco frozen: {error}")
        return 2

    # A base cell that the ECO resized may be moved by legalization beside the new cells. A base cell
    # that moved without a resize is no part of the ECO, so it gets no exception and frozen fails on it.
    excepted = sorted(moved & resized)
    unexplained = sorted(moved - resized)
    names = ", ".join(f'"{name}"' for name in FIXED + excepted)
    with open(args.output, "w") as table:
        table.write("# Written by scripts/eco_frozen.py from the ECO's cell listing; not to be edited.\n")
        table.write("[frozen]\n")
        table.write(f'start = "{args.start}"\n')
        table.write('keep = ["ports", "pins", "outline", "clock_tree", "placement"]\n')
        table.write('layers = ["V7", "M8", "V8", "M9"]\n')
        table.write(f"except = [{names}]\n")
        table.write('reason = "the spare flops that become the arbiters\' total_won registers on their clock leaves, '
                    f'and the {len(excepted)} base cells that the ECO resized and legalization moved beside the '
                    'new cells, from this run\'s own cell listing"\n')
    print(f"eco frozen: {len(excepted)} resized and moved base cells excepted"
          + (f"; {len(unexplained)} moved without a resize, not excepted: {', '.join(unexplained[:5])}"
             if unexplained else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
