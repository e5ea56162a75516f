#!/usr/bin/env python3
"""Spare cells of a layout: where each one is placed, their area and the two reach rules"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_check import (CONFIG_AND2, CONFIG_REACH, ROW_REACH, describe_reach, index_terms, reach_passes,
                             read_def, read_lef, spare_cells, spare_inventory, spare_reach)

# CORE cells that hold no logic, left out of the standard-cell area
LEFT_OUT = {"SPACER": "fill and decap", "ANTENNACELL": "antenna diodes", "WELLTAP": "tap cells"}


def cell_area(masters, master):
    width, height = masters[master]["size"]
    return width * height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF views")
    parser.add_argument("--output", help="write the report here too")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        print(f"spare report: {error}")
        print(f"SPARES ERROR: {args.def_file} could not be read")
        return 2
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        print(f"spare report: no LEF for {', '.join(unknown[:5])}")
        print("SPARES ERROR: cells without a LEF view")
        return 2
    index_terms(design)

    groups, stray = spare_cells(design)
    numbers = sorted(groups, key=int)
    lines = [f"Spare cells of {args.def_file}", "", "x and y give the lower-left corner of each cell as placed.", "",
             f"{'instance':<28} {'cell':<18} {'x um':>9} {'y um':>9}  {'orient':<6}  group"]
    for number in numbers:
        for name in sorted(groups[number]):
            component = design["components"][name]
            if component["place"] is None:
                lines.append(f"{name:<28} {component['master']:<18} {'unplaced':>9} {'':>9}  {'':<6}  {number}")
                continue
            _, x, y, orient = component["place"]
            lines.append(f"{name:<28} {component['master']:<18} {x:>9.3f} {y:>9.3f}  {orient:<6}  {number}")

    # Cells by type
    counts = {}
    for names in groups.values():
        for name in names:
            master = design["components"][name]["master"]
            counts[master] = counts.get(master, 0) + 1
    spare_count = sum(counts.values())
    spare_area = sum(count * cell_area(masters, master) for master, count in counts.items())
    lines += ["", f"{'cell':<18} {'count':>7} {'area um2':>10}"]
    for master in sorted(counts, key=lambda master: (-counts[master], master)):
        lines.append(f"{master:<18} {counts[master]:>7} {counts[master] * cell_area(masters, master):>10.1f}")
    lines.append(f"{'spare cells':<18} {spare_count:>7} {spare_area:>10.1f}")

    # Share of the standard-cell area
    core_area = 0.0
    core_count = 0
    left_out = {}
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] != "CORE":
            continue
        if master["subclass"] in LEFT_OUT:
            entry = left_out.setdefault((master["subclass"], component["master"]), [0, 0.0])
            entry[0] += 1
            entry[1] += cell_area(masters, component["master"])
            continue
        core_area += cell_area(masters, component["master"])
        core_count += 1
    share = 100.0 * spare_area / core_area if core_area else 0.0
    lines += ["", f"standard-cell area: {core_area:.1f} um2 in {core_count} CORE cells, spares included"]
    lines.append("left out of it:")
    for subclass, description in LEFT_OUT.items():
        found = sorted((master, entry) for (kind, master), entry in left_out.items() if kind == subclass)
        listed = ", ".join(f"{master} x{entry[0]}" for master, entry in found) or "none in the layout"
        lines.append(f"  {description} (CORE {subclass}): {listed}")
    lines.append(f"spare share: {share:.2f}% of the standard-cell area")

    # Reach
    reach = spare_reach(design, masters, groups)
    passes = reach_passes(reach)
    lines += ["", f"groups: {len(groups)}" + (f" (g{numbers[0]} to g{numbers[-1]})" if numbers else "")]
    lines.extend(describe_reach(reach))

    failures = []
    if not groups:
        failures.append("no spare cells")
    if stray:
        failures.append(f"{len(stray)} spare names without a group, such as {stray[0]}")
    for number, differences in sorted(spare_inventory(design, groups).items(), key=lambda item: int(item[0])):
        failures.append(f"group g{number} is incomplete: {', '.join(differences)}")
    if not passes["config"]:
        failures.append(f"configuration registers without two groups within {CONFIG_REACH:g} um")
    if not passes["and2"]:
        failures.append(f"configuration registers with fewer than {CONFIG_AND2} spare AND2 within {CONFIG_REACH:g} um")
    if not passes["rows"]:
        failures.append(f"row points farther than {ROW_REACH:g} um from every group")
    lines.append("")
    lines.extend("FAIL: " + failure for failure in failures)
    verdict = "SPARES FAIL" if failures else "SPARES PASS"
    lines.append(f"{verdict}: {len(groups)} groups, {spare_count} cells, {spare_area:.1f} um2, "
                 f"{share:.2f}% of the standard-cell area")

    report = "\n".join(lines) + "\n"
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
