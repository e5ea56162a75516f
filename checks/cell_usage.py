#!/usr/bin/env python3
"""Cell-usage report of a netlist or DEF against the restricted cell list"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, flat_instances, read_def_components, read_lef_macros, read_verilog, top_module

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)")
ANTENNA = re.compile(r"^sg13g2_antenna")
TIE = re.compile(r"^sg13g2_tie")
HOLD = re.compile(r"^hold[_0-9]")

DEF_NETS = re.compile(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", re.M | re.S)
DEF_NET = re.compile(r"^\s*-\s+(\S+)(.*?);", re.M | re.S)
DEF_CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def cell_class(master, lef_class):
    if lef_class.startswith("BLOCK"):
        return "macro"
    for pattern, name in ((SCAN_FLOP, "scan flop"), (PLAIN_FLOP, "flop"), (CLOCK_GATE, "clock gate"),
                          (BUFFER, "buffer"), (PHYSICAL, "physical"), (ANTENNA, "antenna"), (TIE, "tie")):
        if pattern.match(master):
            return name
    return "logic"


def clock_instances(path):
    """Instances with a pin on a net that the DEF marks USE CLOCK"""
    with open(path) as handle:
        text = handle.read()
    section = DEF_NETS.search(text)
    if not section:
        raise CheckError(f"{path}: no NETS section")
    found = set()
    clock_nets = 0
    for _, body in DEF_NET.findall(section.group(2)):
        if not re.search(r"\+\s*USE\s+CLOCK\b", body):
            continue
        clock_nets += 1
        for instance, _ in DEF_CONNECTION.findall(body):
            if instance != "PIN":
                found.add(instance.replace("\\", ""))
    if clock_nets == 0:
        raise CheckError(f"{path}: no net marked USE CLOCK")
    return found


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.lstrip().startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--verilog", help="gate-level netlist")
    source.add_argument("--def", dest="def_file", help="DEF of a layout")
    parser.add_argument("--top", help="top module of the netlist")
    parser.add_argument("--kit-lef", nargs="+", required=True, help="unrestricted cell and macro LEF, for areas")
    parser.add_argument("--allowed-lef", nargs="+", required=True, help="restricted cell LEF and macro LEF")
    parser.add_argument("--removed", required=True, help="list of removed cells")
    parser.add_argument("--scan", action="store_true", help="every flop must be a scan flop")
    parser.add_argument("--output", help="write the report here too")
    args = parser.parse_args()

    source_path = args.verilog or args.def_file
    on_clock = set()
    try:
        removed = set(read_list(args.removed))
        if not removed:
            raise CheckError(f"{args.removed}: empty")
        sizes = read_lef_macros(args.kit_lef)
        allowed = set(read_lef_macros(args.allowed_lef))
        if args.verilog:
            modules = read_verilog(args.verilog)
            instances = list(flat_instances(modules, top_module(modules, args.top)))
        else:
            instances = read_def_components(args.def_file)
            on_clock = clock_instances(args.def_file)
    except (CheckError, OSError) as error:
        print(f"cell usage: {error}")
        print("CELL USAGE ERROR: the inputs could not be read")
        return 2
    if not instances:
        print("CELL USAGE ERROR: no instances in " + source_path)
        return 2

    # Count by master, with the clock tree and hold buffers apart
    counts = {}
    tree = {}
    hold = {}
    for name, master in instances:
        counts[master] = counts.get(master, 0) + 1
        if BUFFER.match(master) and name in on_clock:
            tree[master] = tree.get(master, 0) + 1
        elif BUFFER.match(master) and HOLD.match(name):
            hold[master] = hold.get(master, 0) + 1
    unknown = sorted(master for master in counts if master not in sizes)
    if unknown:
        print(f"cell usage: no LEF size for {', '.join(unknown)}")
        print("CELL USAGE ERROR: cells without a size")
        return 2

    rows = []
    for master, count in counts.items():
        width, height, lef_class = sizes[master]
        rows.append((cell_class(master, lef_class), master, count, count * width * height))
    rows.sort(key=lambda row: (row[0] == "macro", -row[3], row[1]))

    # Totals by class
    totals = {}
    for kind, _, count, area in rows:
        total = totals.setdefault(kind, [0, 0.0])
        total[0] += count
        total[1] += area
    cell_area = sum(area for kind, _, _, area in rows if kind not in ("macro", "physical"))
    macro_area = totals.get("macro", [0, 0.0])[1]

    banned = [(master, count) for _, master, count, _ in rows if master in removed]
    outside = [(master, count) for kind, master, count, _ in rows
               if master not in removed and master not in allowed]
    scan_flops = totals.get("scan flop", [0])[0]
    plain_flops = totals.get("flop", [0])[0]

    lines = [f"Cell usage of {source_path}", ""]
    lines.append(f"{'class':<11} {'master':<34} {'count':>7} {'tree':>6} {'hold':>6} {'area um2':>12}")
    for kind, master, count, area in rows:
        mark = "  REMOVED" if master in removed else ("  NOT IN LIST" if master not in allowed else "")
        lines.append(f"{kind:<11} {master:<34} {count:>7} {tree.get(master, 0):>6} {hold.get(master, 0):>6} "
                     f"{area:>12.1f}{mark}")
    lines.append("")
    lines.append("Removed cells")
    lines.append(f"{'master':<34} {'count':>7}")
    for master in sorted(removed):
        lines.append(f"{master:<34} {counts.get(master, 0):>7}")
    lines.append("")
    lines.append(f"{'class':<11} {'instances':>9} {'area um2':>12}")
    for kind in sorted(totals):
        lines.append(f"{kind:<11} {totals[kind][0]:>9} {totals[kind][1]:>12.1f}")
    lines.append("")
    lines.append(f"instances              {len(instances)}")
    lines.append(f"standard-cell area     {cell_area:.1f} um2 (fill and decap excluded)")
    lines.append(f"macro area             {macro_area:.1f} um2")
    lines.append(f"scan flops             {scan_flops}")
    lines.append(f"non-scan flops         {plain_flops}")
    if args.def_file:
        lines.append(f"clock tree buffers     {sum(tree.values())}")
        lines.append(f"hold buffers           {sum(hold.values())}")
    lines.append(f"removed-cell instances {sum(count for _, count in banned)}")
    lines.append(f"cells outside the list {sum(count for _, count in outside)}")

    failures = []
    if banned:
        failures.append("removed cells used: " + ", ".join(f"{master} x{count}" for master, count in banned))
    if outside:
        failures.append("cells outside the restricted views: " + ", ".join(f"{master} x{count}" for master, count in outside))
    if scan_flops + plain_flops == 0:
        failures.append("no flops at all")
    if args.scan and scan_flops == 0:
        failures.append("no scan flops")
    if args.def_file and not tree:
        failures.append("no clock tree buffer found")
    if args.scan and plain_flops:
        failures.append(f"{plain_flops} flops are not scan flops")
    lines.append("")
    lines.extend("FAIL: " + failure for failure in failures)
    verdict = "CELL USAGE FAIL" if failures else "CELL USAGE PASS"
    lines.append(f"{verdict}: {sum(count for _, count in banned)} removed-cell instances, "
                 f"{scan_flops} scan flops, {len(instances)} instances")

    report = "\n".join(lines) + "\n"
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
