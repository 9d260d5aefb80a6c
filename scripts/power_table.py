#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ("clock gates", "clock buffers", "flops", "hold buffers", "macros", "fill/tap/decap", "other logic")
OUTSIDE = "not in the instance table (power_mw minus instance sum)"
FLATTENED = "top level (flattened synthesis logic)"
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


class Fail(Exception):
    pass


# CLASSES AND UNITS
def cell_class(instance, cell):
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return "fill/tap/decap"
    if not STANDARD_CELL.search(cell):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    # Only the tree builder's names mark the clock tree, because timing repair also puts CKINVDC cells on data nets.
    if re.match(r"(clkbuf_|clkload)", instance):
        return "clock buffers"
    if re.match(r"hold\d+$", instance):
        return "hold buffers"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "flops"
    return "other logic"


def unit_of(instance, kind):
    if match := re.match(r"([^./]+)[./]", instance):
        return match[1]
    if instance.startswith("u_"):
        return instance

    # Synthesis flattens the logic into numbered cells and keeps only register names ($_DFF), so that
    # logic has no unit. Every other name without hierarchy comes from the flow (clock tree, repair, spares, fill).
    if re.match(r"_\d+_(_\d+)?$", instance):
        return f"{FLATTENED}, {kind}"
    if "$" in instance:
        return f"top level (synthesis-named cells), {kind}"
    return f"top level (flow-inserted), {kind}"


def rolled_up(unit):
    return re.sub(r"_\d+$", "_*", re.sub(r"\[\d+\]$", "[*]", unit))


# READING A RUN
def read_run(folder):
    report_path = Path(folder) / "report.json"
    table_path = Path(folder) / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            raise Fail(f"{path} is missing")

    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise Fail(f"{report_path} is not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Fail(f"{report_path} has no figures")
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Fail(f"{report_path} has no number for the figure {name}")

    lines = table_path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Fail(f"{table_path} does not begin with the header {' '.join(COLUMNS)}")
    rows, seen = [], set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Fail(f"{table_path} line {number} has {len(fields)} field(s), not {len(COLUMNS)}")
        instance, cell = fields[0].strip(), fields[1].strip()
        if not instance or not cell:
            raise Fail(f"{table_path} line {number} has an empty instance or cell name")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise Fail(f"{table_path} line {number} has a power that is not a number")
        if not all(map(math.isfinite, watts)):
            raise Fail(f"{table_path} line {number} has a power that is not finite")
        if instance in seen:
            raise Fail(f"{table_path} line {number} repeats the instance {instance}")
        seen.add(instance)
        rows.append((instance, cell, [value * 1e3 for value in watts]))
    if not rows:
        raise Fail(f"{table_path} has no instance rows")

    # The three parts of the table must match the report, or the table is from another run.
    parts = [sum(row[2][column] for row in rows) for column in range(4)]
    for column, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        if abs(parts[column] - figures[name]) > 1e-6 + 1e-4 * abs(figures[name]):
            raise Fail(f"{table_path} sums to {parts[column]:.6g} mW of {name.removesuffix('_mw')}, "
                       f"but {report_path} states {figures[name]:.6g} mW")
    if parts[3] > figures["power_mw"] * (1 + 1e-9) + 1e-9:
        raise Fail(f"{table_path} sums to {parts[3]:.6g} mW, above the power_mw of {figures['power_mw']:.6g} mW")
    return report, figures, rows


# BREAKDOWN
def breakdown(figures, rows):
    def empty():
        return [0, [0.0] * 4]

    views = {kind: defaultdict(empty) for kind in ("class", "unit", "group", "macro")}
    cells = {}
    for instance, cell, milliwatts in rows:
        kind = cell_class(instance, cell)
        unit = unit_of(instance, kind)
        keys = {"class": kind, "unit": unit, "group": rolled_up(unit)}
        if kind == "macros":
            keys["macro"] = instance
            cells[instance] = cell
        for view, key in keys.items():
            views[view][key][0] += 1
            views[view][key][1] = [total + value for total, value in zip(views[view][key][1], milliwatts)]

    outside = figures["power_mw"] - sum(row[2][3] for row in rows)
    result = {"figure": {name: (None, [None, None, None, figures[name]]) for name in FIGURES}}
    for view, entries in views.items():
        order = CLASSES if view == "class" else sorted(entries, key=lambda key: -entries[key][1][3])
        result[view] = {key: tuple(entries[key]) for key in order}
        if view != "macro":
            result[view][OUTSIDE] = (None, [None, None, None, outside])
    return result, cells


# WRITING
def number(value, digits=3):
    if value is None:
        return ""
    text = f"{value:.{digits}f}"
    return text.lstrip("-") if float(text) == 0 else text


def joined(run, base):
    names = list(run) + [name for name in (base or {}) if name not in run]
    for name in names:
        count, parts = run.get(name, (0, [0.0] * 4))
        if base is None:
            yield name, count, parts, None
        else:
            yield name, count, parts, base.get(name, (0, [0.0] * 4))[1][3]


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   {'*' if index == 0 else ' '} - {cell}".rstrip() for index, cell in enumerate(row)]
    return lines + [""]


def comparison(total, base_total):
    if base_total is None:
        return []
    delta = total - base_total
    return [number(base_total), number(delta), number(100 * delta / base_total, 1) if base_total else ""]


def write_rst(folder, report, figures, run, cells, baseline_folder, base):
    top = report.get("top") or Path(folder).name
    title = f"Workload power of {top}"
    lines = [title, "=" * len(title), "", f"Generated by ``scripts/power_table.py`` from the sign-off report of {folder}."]
    if base is not None:
        lines += [f"The baseline is {baseline_folder}."]
    lines += [""]
    extra = ["baseline mW", "delta mW", "delta %"] if base is not None else []
    share = lambda value: number(100 * value / figures["power_mw"], 1)

    def section(heading, view, header, cells_of):
        rows = [cells_of(name, count, parts) + comparison(parts[3], base_total)
                for name, count, parts, base_total in joined(run[view], base and base[view])]
        lines.extend([heading, "-" * len(heading), ""] + list_table(heading, header + extra, rows))

    section("Sign-off figures", "figure", ["figure", "mW"], lambda name, count, parts: [name, number(parts[3])])
    section("By cell class", "class", ["class", "count", "internal mW", "switching mW", "leakage mW", "mW", "share %"],
            lambda name, count, parts: [name, "" if count is None else str(count)]
            + [number(value) for value in parts] + [share(parts[3])])
    beyond = figures["macro_power_mw"] - run["class"]["macros"][1][3]
    lines += [f"Of the {number(run['class'][OUTSIDE][1][3])} mW outside the instance table, "
              f"{number(beyond)} mW is macro power (macro_power_mw minus the macro rows).", ""]
    unit_cells = lambda name, count, parts: [name, "" if count is None else str(count), number(parts[3]), share(parts[3])]
    section("By unit", "unit", ["unit", "count", "mW", "share %"], unit_cells)
    if any(name.startswith(FLATTENED) for name in run["unit"]):
        lines += ["Synthesis flattens the combinational logic into numbered cells without hierarchy, so a unit holds "
                  "only its registers, clock gates and macros, and its logic is counted in the flattened row.", ""]
    section("By unit, numbered copies rolled up", "group", ["unit", "count", "mW", "share %"], unit_cells)
    section("Macros", "macro", ["instance", "cell", "internal mW", "switching mW", "leakage mW", "mW", "internal %"],
            lambda name, count, parts: [name, cells.get(name, "")] + [number(value) for value in parts]
            + [number(100 * parts[0] / parts[3], 1) if parts[3] else ""])
    return "\n".join(lines)


def write_tsv(report, folder, run, base):
    level = report.get("top") or Path(folder).name
    lines = ["level\tkind\tname\tcount\tmw\tbaseline_mw\tdelta_mw"]
    for kind in ("figure", "class", "unit", "group", "macro"):
        for name, count, parts, base_total in joined(run[kind], base and base[kind]):
            delta = None if base_total is None else parts[3] - base_total
            lines.append("\t".join([level, kind, name, "" if count is None else str(count), number(parts[3], 6),
                                    number(base_total, 6), number(delta, 6)]))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run by cell class and by unit.")
    parser.add_argument("folder", help="sign-off output folder (report.json, power/instances.tsv)")
    parser.add_argument("--baseline", help="sign-off output folder to compare against")
    parser.add_argument("--out", help="reStructuredText output (default: stdout)")
    parser.add_argument("--tsv", help="machine-readable rows")
    parser.add_argument("--run", help="name of the run, written in place of its folder")
    parser.add_argument("--baseline-run", help="name of the baseline run")
    arguments = parser.parse_args()

    try:
        report, figures, rows = read_run(arguments.folder)
        run, cells = breakdown(figures, rows)
        base = None
        if arguments.baseline:
            _, base_figures, base_rows = read_run(arguments.baseline)
            base, base_cells = breakdown(base_figures, base_rows)
            cells = base_cells | cells
        text = write_rst(arguments.run or f"``{arguments.folder}``", report, figures, run, cells,
                         arguments.baseline_run or f"``{arguments.baseline}``", base)
        if arguments.out:
            Path(arguments.out).write_text(text)
        else:
            sys.stdout.write(text)
        if arguments.tsv:
            Path(arguments.tsv).write_text(write_tsv(report, arguments.folder, run, base))
    except (Fail, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
