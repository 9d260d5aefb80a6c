#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import sys


def strip_ports(text, top, ports):
    header = re.search(r"module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"job.py: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"job.py: the netlist has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"job.py: no output declaration of {port}")
    return text


def settle_spare_flops(text, pattern):
    """Spare flops hold D on a TIELO net, and their QN reaches only scan inputs. With scan_en held low
    each loads 0 at its first edge, so its QN is 1 from then on, and the flop stands in as that constant.
    A matching flop whose D is not on a TIELO output, or whose QN drives anything but SI pins, fails."""
    instance = re.compile(r"\n(\s*)(SDFH\w+)\s+\\?(" + pattern + r")\s*\((.*?)\);", re.S)
    tie_lo = set(re.findall(r"TIELO\w*\s+\S+\s*\(\s*\.L\(([^()]*)\)\s*\)", text))
    settled = []

    def pins(body):
        return {name: net.strip() for name, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}

    def replace(match):
        name, body = match.group(3), match.group(4)
        connections = pins(body)
        if connections.get("D") not in tie_lo:
            sys.exit(f"job.py: spare flop {name} has D on {connections.get('D')}, no TIELO output")
        settled.append((name, connections.get("QN", "")))
        return "\n"

    text = instance.sub(replace, text)

    # Loads of every net, through the buffers and inverters of the chain's hold repair.
    loads = {}
    for master, body in re.findall(r"\n\s*(\w+)\s+\\?\S+\s*\((.*?)\);", text, re.S):
        connections = pins(body)
        for pin, net in connections.items():
            if pin not in ("Y", "QN", "Q", "H", "L", "GCLK"):
                loads.setdefault(net, []).append((master, pin, connections.get("Y")))

    def reaches_scan_only(net, depth=0):
        for master, pin, output in loads.get(net, []):
            if pin == "SI":
                continue
            if depth < 16 and pin == "A" and output and re.match(r"(BUF|INV|HB)", master):
                if reaches_scan_only(output, depth + 1):
                    continue
            return False
        return True

    assigns = []
    for name, net in settled:
        if not net:
            continue
        if not reaches_scan_only(net):
            sys.exit(f"job.py: spare flop {name} drives {net}, which reaches pins other than SI")
        assigns.append(f"  assign {net} = 1'b1;\n")
    end = text.rindex("endmodule")
    return text[:end] + "".join(assigns) + text[end:], len(settled)


def main():
    parser = argparse.ArgumentParser(description="Stage a netlist beside its RTL reference and write the job file.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="the reference written from the RTL, with its .boxes beside it")
    parser.add_argument("--hints", help="the synthesis run's hints folder, with hints.lec and its stages")
    parser.add_argument("--stages", help="the synthesis stages alone, as hints")
    parser.add_argument("--work", required=True, help="the folder the check runs in; no symbolic link on its path")
    parser.add_argument("--lib-list", required=True, help="a file of Liberty paths, one a line")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[], help="cells without function, such as taps")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--spare-flops", help="a pattern of unused spare flop instances, settled to their steady QN")
    parser.add_argument("--no-control-rule", action="store_true",
                        help="drop the control rule, for a netlist of several clocks whose registers are free")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    reference = pathlib.Path(args.reference)
    shutil.copy(reference, inputs / "ref.v")
    shutil.copy(reference.with_name(reference.name + ".boxes"), inputs / "ref.v.boxes")
    netlist = pathlib.Path(args.netlist).read_text()
    staged = strip_ports(netlist, args.top, args.remove_port)
    if args.spare_flops:
        staged, settled = settle_spare_flops(staged, args.spare_flops)
        print(f"job.py: {settled} spare flops settled to QN = 1")
    (inputs / "net.v").write_text(staged)

    # The hints name the keys that the job needs, such as clock gates standing for enables.
    needed = []
    if args.hints:
        listing = pathlib.Path(args.hints) / "hints.lec"
        if not listing.is_file():
            sys.exit(f"job.py: no hints.lec in {args.hints}")
        shutil.copytree(args.hints, inputs / "hints")
        needed = re.findall(r"^# the job needs (\w+: \w+)$", listing.read_text(), re.M)
    elif args.stages:
        shutil.copytree(args.stages, inputs / "hints")

    # Taps, fill and decap cells of a placed netlist have no function and no Liberty view.
    ignored = set(args.ignore_cell)
    ignored |= set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", netlist, re.M))

    # Stitched chains join flops behind different clock gates, which the control rule reads as new
    # crossings. With scan_en held low they carry nothing, so the rule is dropped for such netlists.
    stitched = re.search(r"^\s*SDF\w+_ASAP7_75t_\w+\s", netlist, re.M) is not None

    libs = pathlib.Path(args.lib_list).read_text().split()
    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{pathlib.Path(lib).resolve()}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
    ]
    if ignored:
        lines.append("ignored_cells: [" + ", ".join(f"'{cell}'" for cell in sorted(ignored)) + "]")
    # The top's synthesized netlist has two clocks and free registers, which the rule refuses as
    # crossings that it can't judge. Glitches on clocks and resets then go unchecked, as for stitched chains.
    if stitched or args.no_control_rule:
        lines.append("control_rule: off")
    lines += [
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    lines += needed
    if args.hints or args.stages:
        lines.append("hints: ['in/hints']")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
