#!/usr/bin/env python3
"""Picture of an ECO's nets and spare cells over the routed layout, as a PNG"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
BRIGHT = {"Metal1": "#4f8cff", "Metal2": "#ff4f6a", "Metal3": "#3fdc5a", "Metal4": "#ffb020",
          "Metal5": "#c070ff", "TopMetal1": "#30e0e0"}
DIM = {"Metal1": "#2c3440", "Metal2": "#3a2c32", "Metal3": "#2c3a2e", "Metal4": "#3a352a",
       "Metal5": "#342c3c", "TopMetal1": "#2a3a3a"}
BACKGROUND = "#101018"
CELLS = "#3c3c48"
SPARES = "#ffffff"
OTHERS = "#a0b4d0"
CUT_COLOUR = "#f0f0f0"
# Datatype offset of the layers that carry the named nets, beside the DEF's own
BRIGHT_DATATYPE = 1000
SPARE_OUTLINES = 2000
OTHER_OUTLINES = 2001
LABELS = 2002
CELL_FRAMES = 2003
LEGEND = 3000
LABEL_PIXELS = 13


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def plain(name):
    return name.replace("\\", "")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\s*$", text, re.M | re.S)
    if match is None:
        raise ValueError(f"no {name} section")
    return match


def placed_cells(text, names, sizes, scale):
    """Outline in um of each named component."""
    cells = {}
    body = section(text, "COMPONENTS").group(2)
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or plain(words[1]) not in names:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place is None or words[2] not in sizes:
            continue
        width, height = sizes[words[2]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        cells[plain(words[1])] = (words[2], db.DBox(x, y, x + width, y + height))
    return cells


def nets_only(text, nets):
    """The DEF with only the named nets left in NETS, and no special nets or pins."""
    match = section(text, "NETS")
    kept = []
    found = set()
    for statement in match.group(2).split(";")[:-1]:
        name = re.match(r"\s*- (\S+)", statement)
        if name and plain(name.group(1)) in nets:
            kept.append(statement + ";")
            found.add(plain(name.group(1)))
    reduced = text[:match.start()] + f"NETS {len(kept)} ;" + "".join(kept) + "\nEND NETS\n" + text[match.end():]
    for name in ("SPECIALNETS", "PINS"):
        other = section(reduced, name)
        reduced = reduced[:other.start()] + f"{name} 0 ;\nEND {name}\n" + reduced[other.end():]
    return reduced, found


def read_def(path, lefs, map_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(map_file)
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def layer_name(layout, index):
    info = layout.get_info(index)
    return (info.name or "").split(".")[0]


def add_layer(view, source, colour, dither=1, width=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--nets", required=True, help="nets to show bright, one a line")
    parser.add_argument("--instances", help="cells to outline and label, one a line; by default the spares on the nets")
    parser.add_argument("--margin", type=float, default=12.0, help="um around the named cells")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--title", help="line at the top of the picture")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = set(read_names(args.nets))
    if not nets:
        sys.exit(f"eco picture: no nets in {args.nets}")
    reduced, found = nets_only(text, nets)
    missing = sorted(nets - found)
    if missing:
        sys.exit(f"eco picture: {len(missing)} nets not in {args.def_file}: {' '.join(missing[:5])}")

    # Cells to mark
    if args.instances:
        names = set(read_names(args.instances))
    else:
        names = set()
        for statement in section(reduced, "NETS").group(2).split(";"):
            names |= {plain(inst) for inst, _ in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
                      if inst.startswith("spare_")}
    sizes = read_sizes(args.lef[1:])
    cells = placed_cells(text, names, sizes, scale)
    missing = sorted(names - set(cells))
    if missing:
        sys.exit(f"eco picture: {len(missing)} cells not placed in {args.def_file}: {' '.join(missing[:5])}")

    # Whole layout for the background, named nets alone for the bright layers
    layout = read_def(args.def_file, args.lef, args.map)
    with tempfile.TemporaryDirectory() as folder:
        named_def = os.path.join(folder, "nets.def")
        with open(named_def, "w") as handle:
            handle.write(reduced)
        named = read_def(named_def, args.lef, args.map)
    top = layout.top_cell()

    # The cells come in from LEF without shapes, and the view draws the name
    # of every empty cell instead, so they are taken out
    empty = [instance for instance in top.each_inst() if instance.cell.bbox().empty()]
    for instance in empty:
        instance.delete()

    layers = {}
    for index in named.layer_indexes():
        name = layer_name(named, index)
        region = db.Region(named.top_cell().begin_shapes_rec(index))
        if name not in ROUTING + CUTS or region.is_empty():
            continue
        info = named.get_info(index)
        target = layout.layer(db.LayerInfo(info.layer, info.datatype + BRIGHT_DATATYPE))
        top.shapes(target).insert(region)
        layers.setdefault(name, []).append(f"{info.layer}/{info.datatype + BRIGHT_DATATYPE}")

    # Outlines and labels
    area = None
    for _, box in cells.values():
        area = box if area is None else area + box
    if area is None:
        area = db.DBox()
        for sources in layers.values():
            for source in sources:
                layer, datatype = (int(value) for value in source.split("/"))
                area += top.dbbox_per_layer(layout.layer(layer, datatype))
    area = area.enlarged(args.margin, args.margin)
    # A tall region is widened so the picture stays at most as high as wide
    if area.height() > area.width():
        area = area.enlarged((area.height() - area.width()) / 2, 0)
    height = max(1, round(args.width * area.height() / area.width()))
    label_size = area.width() / args.width * LABEL_PIXELS
    outline_spare = layout.layer(db.LayerInfo(SPARE_OUTLINES, 0))
    outline_other = layout.layer(db.LayerInfo(OTHER_OUTLINES, 0))
    labels = layout.layer(db.LayerInfo(LABELS, 0))
    cell_frames = layout.layer(db.LayerInfo(CELL_FRAMES, 0))
    taken = []
    for name, (_, box) in sorted(cells.items(), key=lambda item: (item[1][1].top, item[1][1].left)):
        top.shapes(outline_spare if name.startswith("spare_") else outline_other).insert(box)
        # Labels of neighbouring cells are lifted a line at a time until they
        # clear each other. The width is a guess at the stroke font's advance.
        place = db.DBox(box.left, box.top + label_size * 0.3, box.left + len(name) * label_size * 0.8,
                        box.top + label_size * 1.3)
        while any(place.overlaps(other) for other in taken):
            place = place.moved(0, label_size * 1.4)
        taken.append(place)
        top.shapes(labels).insert(db.DText(name, db.DTrans(place.left, place.bottom), label_size, 0))

    # Every placed cell in view, dim
    body = section(text, "COMPONENTS").group(2)
    for match in re.finditer(r"- (\S+) (\S+)\s[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", body):
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        if not area.contains(db.DPoint(x, y)) or match.group(2) not in sizes:
            continue
        width, cell_height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, cell_height = cell_height, width
        top.shapes(cell_frames).insert(db.DBox(x, y, x + width, y + cell_height))

    # Legend in the upper left corner
    step = label_size * 1.6
    x, y = area.left + step * 0.5, area.top - step
    legend = [(f"{os.path.basename(args.def_file)}: {len(nets)} nets, {len(cells)} cells marked", labels)]
    if args.title:
        legend.insert(0, (args.title, labels))
    for line, layer in legend:
        top.shapes(layer).insert(db.DText(line, db.DTrans(x, y), label_size, 0))
        y -= step
    legend_layers = {}
    for name in ROUTING:
        if name in layers:
            legend_layers[name] = layout.layer(db.LayerInfo(LEGEND + ROUTING.index(name), 0))
            top.shapes(legend_layers[name]).insert(db.DText(name, db.DTrans(x, y), label_size, 0))
            y -= step
    for line, layer in (("spare cell", outline_spare), ("other cell", outline_other)):
        top.shapes(layer).insert(db.DBox(x, y, x + label_size * 1.5, y + label_size))
        top.shapes(labels).insert(db.DText(line, db.DTrans(x + label_size * 2.2, y), label_size, 0))
        y -= step

    # View
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", str(label_size))
    view.set_config("bitmap-oversampling", "2")
    view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, f"{CELL_FRAMES}/0@1", CELLS)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layer_name(layout, index)
        # Pin labels of the cells and macros would cover the picture
        if info.datatype >= BRIGHT_DATATYPE or name not in DIM or "LABEL" in (info.name or ""):
            continue
        add_layer(view, f"{info.layer}/{info.datatype}@1", DIM[name], dither=0)
    for name in ROUTING + CUTS:
        for source in layers.get(name, []):
            colour = BRIGHT.get(name, CUT_COLOUR)
            add_layer(view, f"{source}@1", colour, dither=0)
    for name, index in legend_layers.items():
        info = layout.get_info(index)
        add_layer(view, f"{info.layer}/{info.datatype}@1", BRIGHT[name], dither=0)
    add_layer(view, f"{OTHER_OUTLINES}/0@1", OTHERS, width=2)
    add_layer(view, f"{SPARE_OUTLINES}/0@1", SPARES, width=3)
    add_layer(view, f"{LABELS}/0@1", SPARES)
    view.max_hier()
    view.zoom_box(area)
    view.save_image_with_options(args.png, args.width, height, 1, 2, 0, area, False)
    print(f"eco picture: {args.png}, {args.width} x {height} pixels, {area.width():.1f} x {area.height():.1f} um, "
          f"{len(nets)} nets on {' '.join(name for name in ROUTING + CUTS if name in layers)}, {len(cells)} cells marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
