#!/usr/bin/env python3
"""Hold the routed levels together to the SLVT share, each level to its utilization, and the bench to the pass time."""

import argparse
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PLATFORM_LEFS, UTILIZATION, read_config, read_lef  # noqa: E402

PROJECT = Path(__file__).resolve().parent.parent
PNR = Path("build/pnr")
FINAL = {level: PNR / level / "results/asap7" / level / "base" for level in ("dpd_tile", "gannet_dpd")}

SLVT_LIMIT_PCT = 35.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "reg", "parameter",
            "localparam", "defparam"}


class Figures:
    def __init__(self):
        self.rows = []
        self.failures = []

    def fail(self, name, detail):
        self.failures.append(f"{name}: {detail}")

    def judge(self, name, value, low, high, unit):
        ok = (low is None or value >= low) and value <= high
        bound = f"at most {high:,g}" if low is None else f"{low:,g} to {high:,g}"
        measured = f"{value:,}" if isinstance(value, int) else f"{value:.1f}"
        self.rows.append((name, f"{measured} {unit}", bound, "PASS" if ok else "FAIL"))
        if not ok:
            self.fail(name, f"{measured} {unit}, limit {bound}")


# NETLISTS
def read_modules(path):
    """{module: Counter of master names} for every module of a structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, flags=re.S):
        masters = Counter()
        body = match.group(2)
        for statement in re.split(r";", body[body.find(";") + 1:]):
            words = statement.split()
            if len(words) >= 2 and words[0] not in KEYWORDS and "(" in statement:
                masters[words[0]] += 1
        modules[match.group(1)] = masters
    if not modules:
        raise ValueError(f"no module in {path}")
    return modules


def flatten(modules, name, counts, copies=1, path=()):
    if name in path:
        raise ValueError(f"module {name} instantiates itself")
    for master, number in modules[name].items():
        if master in modules:
            flatten(modules, master, counts, copies * number, path + (name,))
        else:
            counts[master] += copies * number


def check_flavours(figures, netlists, masters, tile_copies):
    modules = {}
    for path in netlists:
        for name, content in read_modules(path).items():
            modules.setdefault(name, content)
    used = {master for content in modules.values() for master in content}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        figures.fail("slvt_share", f"expected one top module, found {tops or 'none'}")
        return
    copies = sum(count for content in modules.values() for master, count in content.items()
                 if master == "dpd_tile")
    if copies != tile_copies:
        figures.fail("slvt_share", f"{copies} copies of dpd_tile, expected {tile_copies}")
        return
    counts = Counter()
    flatten(modules, tops[0], counts)

    flavours = Counter()
    macros = Counter()
    unknown = set()
    for master, number in counts.items():
        if master.startswith(PHYSICAL_ONLY):
            continue
        if masters.get(master, {}).get("class", "").startswith("BLOCK"):
            macros[master] += number
            continue
        match = re.fullmatch(r"\S+_ASAP7_75t_(SL|L|R)", master)
        if not match or master not in masters:
            unknown.add(master)
            continue
        flavours[FLAVOURS[match.group(1)]] += number
    if unknown:
        figures.fail("slvt_share", f"masters of no known flavour or LEF: {sorted(unknown)[:5]}")
        return
    total = sum(flavours.values())
    if total == 0:
        figures.fail("slvt_share", "no standard cells counted")
        return
    print(f"cells of both levels ({tops[0]} with {copies} copies of dpd_tile): {total:,}, "
          + ", ".join(f"{name} {flavours[name]:,}" for name in ("SLVT", "LVT", "RVT"))
          + "; macros " + ", ".join(f"{name} {number}" for name, number in sorted(macros.items())))
    figures.judge("slvt_share", 100.0 * flavours["SLVT"] / total, None, SLVT_LIMIT_PCT, "%")


# LAYOUTS
def read_sites(paths):
    sites = {}
    for path in paths:
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", Path(path).read_text(), flags=re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_layout(path):
    """Component masters and rows of a DEF; nets and wiring are skipped."""
    layout = {"components": Counter(), "rows": []}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "END":
                    section = None
                    continue
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    fields = statement.split()
                    if fields[0] == "-":
                        layout["components"][fields[2]] += 1
                    statement = ""
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "ROW":
                layout["rows"].append((words[2], int(words[7]) * int(words[9])))
            elif words[0] == "NETS":
                break
    if not layout["components"]:
        raise ValueError(f"no components in {path}")
    return layout


def check_utilization(figures, level, path, masters, sites, block):
    try:
        layout = read_layout(path)
    except (OSError, ValueError, IndexError) as error:
        figures.fail(f"utilization_{level}", f"unreadable layout: {error}")
        return
    used = 0.0
    unknown = set()
    for master, number in layout["components"].items():
        if master == block:
            continue
        lef = masters.get(master)
        if lef is None:
            unknown.add(master)
            continue
        if "SPACER" in lef["class"] or master.startswith(("FILLER", "DECAP")):
            continue
        if level == "gannet_dpd" and lef["class"].startswith("BLOCK"):
            continue
        used += lef["size"][0] * lef["size"][1] * number
    if unknown:
        figures.fail(f"utilization_{level}", f"no LEF for {sorted(unknown)[:5]}")
        return

    # The tile counts cells and macros over its core, the top its own cells over the rows of its spine.
    if level == "gannet_dpd":
        missing = {site for site, _ in layout["rows"] if site not in sites}
        if missing or not layout["rows"]:
            figures.fail(f"utilization_{level}", f"rows of unknown sites {sorted(missing)}" if missing else "no rows")
            return
        core = sum(sites[site][0] * sites[site][1] * count for site, count in layout["rows"])
    else:
        box = [float(value) for value in read_config(PROJECT / "flow" / level / "config.mk")["CORE_AREA"].split()]
        core = (box[2] - box[0]) * (box[3] - box[1])
    low, high = UTILIZATION[level]
    figures.judge(f"utilization_{level}", 100.0 * used / core, low, high, "%")


# BENCH
def pass_limit():
    limits = tomllib.loads((PROJECT / "signoff" / "gannet_dpd.limits.toml").read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_pass_cycles":
            return goal["max"]
    raise ValueError("no bench_pass_cycles goal in the top's limits")


def check_pass_time(figures, path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        figures.fail("pass_cycles", f"missing input {path} ({error.strerror}); run make sim")
        return
    figure_lines = [line for line in lines if line.startswith("FIGURE pass_cycles")]
    verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]
    if len(figure_lines) != 1:
        figures.fail("pass_cycles", f"{len(figure_lines)} 'FIGURE pass_cycles' lines in {path}, expected one")
        return
    match = re.fullmatch(r"FIGURE pass_cycles (\d+)\s*", figure_lines[0])
    if not match:
        figures.fail("pass_cycles", f"unparsable line '{figure_lines[0]}' in {path}")
        return
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        figures.fail("pass_cycles", f"the workload run did not pass ({verdicts[-1] if verdicts else 'no verdict'})")
    figures.judge("pass_cycles", int(match.group(1)), None, pass_limit(), "cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", default=FINAL["dpd_tile"] / "6_final.v")
    parser.add_argument("--top-netlist", default=FINAL["gannet_dpd"] / "6_final.v")
    parser.add_argument("--tile-def", default=FINAL["dpd_tile"] / "6_final.def")
    parser.add_argument("--top-def", default=FINAL["gannet_dpd"] / "6_final.def")
    parser.add_argument("--workload-log", default=Path("build/sim/logs/test=workload.log"))
    parser.add_argument("--tile-copies", type=int, default=4)
    arguments = parser.parse_args()
    figures = Figures()

    masters = read_lef(PLATFORM_LEFS)
    sites = read_sites(PLATFORM_LEFS)

    netlists = [arguments.top_netlist, arguments.tile_netlist]
    missing = [str(path) for path in netlists if not Path(path).is_file()]
    if missing:
        figures.fail("slvt_share", f"missing input {', '.join(missing)}")
    else:
        try:
            check_flavours(figures, netlists, masters, arguments.tile_copies)
        except (OSError, ValueError) as error:
            figures.fail("slvt_share", f"unreadable netlist: {error}")

    for level, path in (("dpd_tile", arguments.tile_def), ("gannet_dpd", arguments.top_def)):
        if not Path(path).is_file():
            figures.fail(f"utilization_{level}", f"missing input {path}")
            continue
        check_utilization(figures, level, path, masters, sites, "dpd_tile")

    check_pass_time(figures, arguments.workload_log)

    print(f"{'figure':24} {'measured':>14}  {'limit':14} verdict")
    for name, value, bound, verdict in figures.rows:
        print(f"{name:24} {value:>14}  {bound:14} {verdict}")
    for item in figures.failures:
        print(f"FAIL {item}")
    if not figures.rows and not figures.failures:
        print("FAIL nothing was checked")
        return 1
    return 1 if figures.failures else 0


if __name__ == "__main__":
    sys.exit(main())
