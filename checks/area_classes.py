#!/usr/bin/env python3
"""Standard-cell area of a routed block by class, and its growth over a reference

The classes follow what added the cells: the synthesized flops and logic,
logic that timing repair rebuilt (remap), repair and port buffers, hold
buffers, the clock trees, spare groups, tie cells and antenna diodes. Fill and
macros are left out, as in the sign-off area figure. A cell whose name fits no
class, or a master missing from the views, stops the report.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, read_def_components, read_lef_macros

# Class of an instance by the last part of its name, first match wins
NAME_CLASSES = [
    ("spares", re.compile(r"^spare_")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|core_clk_delay|tx_clk_delay|sram_clock_)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("antenna diodes", re.compile(r"^ANTENNA")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|fanout|split|wire|max_cap|max_length)\d")),
    ("port buffers", re.compile(r"^(input|output)\d|_port_buffer[_0-9]*$")),
    ("rebuilt logic", re.compile(r"^remap\d")),
]
CLASS_ORDER = ["flops", "synthesized logic", "rebuilt logic", "repair buffers", "port buffers", "hold buffers",
               "clock tree", "ties", "antenna diodes", "spares"]


def classify(name, master, macros):
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return None
    width, height, kind = macros[master]
    if kind.startswith("BLOCK"):
        return None
    leaf = name.split(".")[-1].replace("\\", "")
    for label, pattern in NAME_CLASSES:
        if pattern.search(leaf):
            return label
    if master.startswith(("sg13g2_tielo", "sg13g2_tiehi")):
        return "ties"
    if re.match(r"sg13g2_s?df", master) or master.startswith("sg13g2_slgcp"):
        return "flops"
    if leaf.startswith("_") or "$" in leaf or "[" in leaf or re.match(r"^u_cell$|^[a-z_]+$", leaf):
        return "synthesized logic"
    raise CheckError(f"no class for {name} ({master})")


def areas(path, macros):
    totals = {label: [0, 0.0] for label in CLASS_ORDER}
    for name, master in read_def_components(path):
        if master not in macros:
            raise CheckError(f"{path}: {name} is a {master}, which the LEF files do not hold")
        label = classify(name, master, macros)
        if label is None:
            continue
        totals[label][0] += 1
        totals[label][1] += macros[master][0] * macros[master][1]
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--reference", help="routed DEF to compare with")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF")
    args = parser.parse_args()
    macros = read_lef_macros(args.lef)
    new = areas(args.def_file, macros)
    old = areas(args.reference, macros) if args.reference else None
    header = f"{'class':20s} {'cells':>8s} {'area um2':>11s}"
    if old:
        header += f" {'reference':>11s} {'growth um2':>11s}"
    print(header)
    for label in CLASS_ORDER:
        line = f"{label:20s} {new[label][0]:8d} {new[label][1]:11.0f}"
        if old:
            line += f" {old[label][1]:11.0f} {new[label][1] - old[label][1]:+11.0f}"
        print(line)
    total = sum(value[1] for value in new.values())
    line = f"{'total':20s} {sum(value[0] for value in new.values()):8d} {total:11.0f}"
    if old:
        old_total = sum(value[1] for value in old.values())
        line += f" {old_total:11.0f} {total - old_total:+11.0f}"
    print(line)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError) as error:
        print(f"AREA CLASSES ERROR: {error}")
        sys.exit(2)
