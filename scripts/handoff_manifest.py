#!/usr/bin/env python3
"""Write MANIFEST.tsv of a hand-off folder, or fail on a missing, empty or mistaken view."""

import argparse
import hashlib
import sys
from pathlib import Path

TOP_VIEWS = [
    "gannet_dpd.gds",
    "gannet_dpd.lef",
    "gannet_dpd.v",
    "gannet_dpd_slow.lib",
    "gannet_dpd_fast.lib",
    "gannet_dpd_typical.lib",
    "gannet_dpd_slow.spef",
    "gannet_dpd_fast.spef",
    "gannet_dpd_typical.spef",
    "gannet_dpd_func.sdc",
    "gannet_dpd_shift.sdc",
    "gannet_dpd_capture.sdc",
]
TILE_VIEWS = [
    "dpd_tile.gds",
    "dpd_tile.lef",
    "dpd_tile.v",
    "dpd_tile_slow.lib",
    "dpd_tile_fast.lib",
    "dpd_tile_typical.lib",
    "dpd_tile.spef",
    "dpd_tile_func.sdc",
    "dpd_tile_shift.sdc",
    "dpd_tile_capture.sdc",
]
VIEWS = TOP_VIEWS + TILE_VIEWS
MANIFEST = "MANIFEST.tsv"

# GDSII opens with a HEADER record: length 6, record type 0x00, data type 0x02.
GDS_HEADER = b"\x00\x06\x00\x02"


def design_of(name):
    return "dpd_tile" if name.startswith("dpd_tile") else "gannet_dpd"


def kind_fault(path):
    """The reason the file is not the kind of view its name says, or None."""
    name = path.name
    design = design_of(name)
    suffix = path.suffix
    if suffix == ".gds":
        with path.open("rb") as stream:
            return None if stream.read(4) == GDS_HEADER else "not a GDS"
    with path.open("r", errors="replace") as stream:
        head = stream.read(65536)
    if suffix == ".lef":
        text = path.read_text(errors="replace")
        if f"MACRO {design}" not in text or "END LIBRARY" not in text:
            return "not a LEF abstract"
    elif suffix == ".lib":
        if "library (" not in head and "library(" not in head:
            return "not a Liberty file"
    elif suffix == ".spef":
        if not head.lstrip().startswith("*SPEF"):
            return "not a SPEF"
    elif suffix == ".v":
        if f"module {design}" not in head:
            return "not a netlist"
    elif suffix == ".sdc":
        if "create_clock" not in path.read_text(errors="replace"):
            return "not an SDC"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    folder = parser.parse_args().folder

    manifest = folder / MANIFEST
    if manifest.exists():
        manifest.unlink()

    faults = []
    rows = []
    for name in VIEWS:
        path = folder / name
        if not path.is_file():
            faults.append(f"missing: {name}")
            continue
        size = path.stat().st_size
        if size == 0:
            faults.append(f"empty: {name}")
            continue
        fault = kind_fault(path)
        if fault:
            faults.append(f"{fault}: {name}")
            continue
        rows.append((name, size, sha256(path)))

    if folder.is_dir():
        for path in sorted(folder.iterdir()):
            if path.name not in VIEWS and path.name != MANIFEST:
                faults.append(f"unexpected: {path.name}")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"hand-off manifest: {len(faults)} faults in {folder}, no manifest written")
        return 1

    with manifest.open("w") as stream:
        stream.write("view\tbytes\tsha256\n")
        for name, size, digest in rows:
            stream.write(f"{name}\t{size}\t{digest}\n")
    print(f"hand-off manifest: {len(rows)} views in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
