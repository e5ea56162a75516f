#!/usr/bin/env python3
"""Utilization of standard cells and macros over the core, stage by stage"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, read_def_components, read_lef_macros

DEF_UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
DEF_ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                     r"(?:\s+STEP\s+(\d+)\s+(\d+))?", re.M)


def core_box(path, sites):
    """Bounding box of the rows in microns"""
    with open(path) as handle:
        head = handle.read().split("COMPONENTS", 1)[0]
    units = DEF_UNITS.search(head)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    row_site = re.compile(r"^\s*ROW\s+\S+\s+(\S+)", re.M)
    boxes = []
    for match, site in zip(DEF_ROW.finditer(head), row_site.findall(head)):
        if site not in sites:
            raise CheckError(f"{path}: unknown site {site}")
        width, height = sites[site]
        x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
        columns, rows = int(match.group(3)), int(match.group(4))
        step_x = int(match.group(5)) / scale if match.group(5) else width
        step_y = int(match.group(6)) / scale if match.group(6) else height
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height))
    if not boxes:
        raise CheckError(f"{path}: no ROW, so no core")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


SITE = re.compile(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
SITE_SIZE = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as handle:
            for name, body in SITE.findall(handle.read()):
                size = SITE_SIZE.search(body)
                if size:
                    sites[name] = (float(size.group(1)), float(size.group(2)))
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--stage", nargs="+", required=True, metavar="NAME=DEF",
                        help="stages in flow order, the first being judged")
    parser.add_argument("--target", type=float, default=52.0, help="percent at the judged stage")
    parser.add_argument("--tolerance", type=float, default=1.0, help="percentage points either side")
    args = parser.parse_args()

    try:
        macros = read_lef_macros([path for path in args.lef])
        sites = read_sites(args.lef)
        if not sites:
            raise CheckError("no SITE in the LEF files")
        rows = []
        for entry in args.stage:
            if "=" not in entry:
                raise CheckError(f"'{entry}' is not NAME=DEF")
            stage, path = entry.split("=", 1)
            if rows and not os.path.isfile(path):
                rows.append((stage, path, None, None, None, None, None))
                continue
            left, bottom, right, top = core_box(path, sites)
            core_area = (right - left) * (top - bottom)
            cell_area = 0.0
            macro_area = 0.0
            for name, master in read_def_components(path):
                if master not in macros:
                    raise CheckError(f"{path}: no LEF size for {master} ({name})")
                width, height, lef_class = macros[master]
                if lef_class.startswith("BLOCK"):
                    macro_area += width * height
                elif lef_class != "CORE SPACER":
                    cell_area += width * height
            rows.append((stage, path, right - left, top - bottom, cell_area, macro_area,
                         100.0 * (cell_area + macro_area) / core_area))
    except (CheckError, OSError) as error:
        print(f"utilization: {error}")
        print("UTILIZATION ERROR: a stage could not be read")
        return 2

    print(f"{'stage':<12} {'core um':>16} {'cells um2':>12} {'macros um2':>12} {'utilization':>11}")
    for stage, path, width, height, cell_area, macro_area, percent in rows:
        if percent is None:
            print(f"{stage:<12} {'not built':>16}")
            continue
        print(f"{stage:<12} {f'{width:.1f} x {height:.1f}':>16} {cell_area:>12.0f} {macro_area:>12.0f} {percent:>10.2f}%")
    print("Fill and decap cells (LEF class CORE SPACER) are not counted.")

    stage, _, _, _, _, _, percent = rows[0]
    verdict = "PASS" if abs(percent - args.target) <= args.tolerance else "FAIL"
    later = ", ".join(f"{row[0]} {row[6]:.2f}%" if row[6] is not None else f"{row[0]} not built" for row in rows[1:])
    print(f"UTILIZATION {verdict}: {percent:.2f}% at {stage}, target {args.target:g}% +/- {args.tolerance:g}"
          + (f"; {later}" if later else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
