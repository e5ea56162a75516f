#!/usr/bin/env python3
"""Read the GDS view back and hold it to the routed DEF."""

import argparse
import collections
import hashlib
import re
import sys
import tomllib

import klayout.db as db

TOP = "grundy_xpic"
# Pin text layers of the kit, and TopMetal2
SIGNAL_PIN_TEXT = {(30, 25): "Metal3", (50, 25): "Metal4"}
TOPMETAL2 = 134


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"views gds: {path} lacks UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        sys.exit(f"views gds: {path} declares {section.group(1)} components, read {sum(masters.values())}")
    return [int(value) / scale for value in die.groups()], masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS view")
    parser.add_argument("--signoff", required=True, help="sign-off configuration, whose files.gds DRC and LVS read")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--pins", required=True, help="pin list written with the abstract")
    args = parser.parse_args()

    failures = []
    with open(args.signoff, "rb") as handle:
        judged = tomllib.load(handle).get("files", {}).get("gds")
    if not judged:
        sys.exit(f"views gds: {args.signoff} names no files.gds")
    if sha256(args.gds) != sha256(judged):
        failures.append(f"{args.gds} differs from {judged}, which sign-off judges")

    die, masters = read_def(args.def_file)
    ports = set()
    with open(args.pins) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "pin":
                ports.add(fields[1])
    if not ports:
        sys.exit(f"views gds: no pins in {args.pins}")

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(TOP):
        sys.exit(f"views gds: no cell {TOP} in {args.gds}")
    top = layout.cell(TOP)
    spare_tops = [cell.name for cell in layout.top_cells() if cell.name != TOP]
    if top.parent_cells() != 0:
        failures.append(f"{TOP} is placed inside another cell")

    # Outline
    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    if any(abs(a - b) > 0.001 for a, b in zip(outline, die)):
        failures.append(f"outline {outline} um, the DEF's die is {die} um")

    # Every DEF instance placed, each cell with a layout
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.cell_inst.size()
    for master, count in sorted(masters.items()):
        if placed.get(master, 0) != count:
            failures.append(f"{master}: {placed.get(master, 0)} placed, {count} in the DEF")
        elif layout.cell(master).is_empty() or layout.cell(master).bbox().empty():
            failures.append(f"{master} has no layout")

    # Signal pin labels, and nothing on TopMetal2
    labels = collections.defaultdict(set)
    for (number, datatype), layer in SIGNAL_PIN_TEXT.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels[shape.text.string].add(layer)
    missing = sorted(ports - set(labels))
    extra = sorted(set(labels) - ports)
    if missing:
        failures.append(f"{len(missing)} ports without a pin label, {', '.join(missing[:5])}")
    if extra:
        failures.append(f"{len(extra)} pin labels that are no port, {', '.join(extra[:5])}")
    on_topmetal2 = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == TOPMETAL2:
            on_topmetal2 += sum(1 for _ in top.begin_shapes_rec(index).each())
    if on_topmetal2:
        failures.append(f"{on_topmetal2} shapes on TopMetal2")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"gds: {box.width():.2f} x {box.height():.2f} um, {sum(placed[master] for master in masters)} instances "
          f"of {len(masters)} cells, {len(labels)} pin labels, {len(spare_tops)} unplaced library cells beside {TOP}")
    if failures:
        print(f"gds: {len(failures)} failures")
        return 1
    print("gds: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
