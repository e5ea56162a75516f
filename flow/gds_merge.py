#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell and SRAM layouts."""

import argparse
import os
import sys

import klayout.db as db


def read_def(path, map_file, lefs):
    # The reader looks for relative LEF paths beside the DEF
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(map_file)
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    # Cells come in empty and take their layout from the kit's GDS below
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(path, options)
    return layout


def fill_cells(layout, wanted, gds_files):
    filled = set()
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - layout.dbu) > 1e-9:
            sys.exit(f"gds merge: {path} has a database unit of {library.dbu}, the design {layout.dbu}")
        for source in library.each_cell():
            # Only the placed masters: refilling a cell that an SRAM's own tree
            # brought in would leave that tree's first copy behind as a top cell
            if source.name in filled or source.name not in wanted:
                continue
            target = layout.cell(source.name)
            target.clear()
            target.copy_tree(source)
            filled.add(source.name)
    return filled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file, arguments.map, arguments.lef)
    top = layout.top_cell()
    wanted = {layout.cell(index).name for index in top.each_child_cell()}
    filled = fill_cells(layout, wanted, arguments.gds)

    # Every placed master must have a layout, or the GDS would hold holes.
    # Vias are drawn by the DEF reader itself, so only empty cells count.
    missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                     if layout.cell(index).name not in filled and layout.cell(index).is_empty())
    if missing:
        sys.exit(f"gds merge: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    extra = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if extra:
        sys.exit(f"gds merge: {len(extra)} top cells besides {top.name}: {' '.join(extra[:10])}")

    layout.write(arguments.output)
    print(f"gds merge: {arguments.output}, top {top.name}, {len(filled)} cell layouts from {len(arguments.gds)} files")


if __name__ == "__main__":
    main()
