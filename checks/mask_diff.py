#!/usr/bin/env python3
"""Compare two GDS files of one top cell mask by mask"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

THREADS = 4
LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
TEXT_PROPERTY = "text"


class MaskDiffError(Exception):
    pass


def read_layer_names(path):
    """GDS layer and datatype to the kit's (mask, purpose), and the masks in the kit's order."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskDiffError(f"cannot read the layer properties {path}: {error}")
    names = {}
    order = []
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        pair = re.search(r"(\d+)/(\d+)", source or "")
        if not name or not pair:
            continue
        mask, _, purpose = name.partition(".")
        names[(int(pair.group(1)), int(pair.group(2)))] = (mask, purpose or "drawing")
        if mask not in order:
            order.append(mask)
    if not names:
        raise MaskDiffError(f"no named layers in {path}")
    return names, order


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskDiffError(f"cannot read {path}: {error}")
    return layout


def multiplicity(layout, top):
    """How often each cell is placed under the top cell, flat."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.cell_inst.size()
    return counts


def flat_shapes(layout, counts, index):
    if index is None:
        return 0
    return sum(count * layout.cell(cell).shapes(index).size() for cell, count in counts.items())


def box_microns(box, dbu):
    if box.empty():
        return None
    return (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def describe_box(box):
    if box is None:
        return "-"
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*box)


def join_boxes(boxes):
    boxes = [box for box in boxes if box]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def compare_layer(old, new, old_index, new_index, top_name, store):
    """XOR of one layer/datatype, flattened, and the texts found in one layout only."""
    def shapes(layout, index):
        if index is None:
            return db.Region(), db.Texts()
        iterator = layout.cell(top_name).begin_shapes_rec(index)
        return db.Region(iterator, store), db.Texts(iterator, store)

    old_region, old_texts = shapes(old, old_index)
    new_region, new_texts = shapes(new, new_index)
    difference = old_region ^ new_region
    if not difference.is_empty():
        difference.flatten()
        difference.merge()

    # Texts go in as tiny boxes carrying their string, so that a renamed or
    # moved label fails to cancel against its old copy
    labels = db.Region()
    if not (old_texts.is_empty() and new_texts.is_empty()):
        same = db.PropertyConstraint.SamePropertiesConstraint
        old_labels = old_texts.polygons(1, TEXT_PROPERTY)
        new_labels = new_texts.polygons(1, TEXT_PROPERTY)
        labels = old_labels.not_(new_labels, same) + new_labels.not_(old_labels, same)
        labels.flatten()

    dbu = old.dbu
    box = join_boxes([box_microns(difference.bbox(), dbu), box_microns(labels.bbox(), dbu)])
    return {"shapes": difference.count(), "area": difference.area() * dbu * dbu, "texts": labels.count(),
            "old_texts": old_texts.count(), "new_texts": new_texts.count(), "box": box}


def compare(old_path, new_path, names, top_name):
    old = read_layout(old_path)
    new = read_layout(new_path)
    if abs(old.dbu - new.dbu) > 1e-12:
        raise MaskDiffError(f"database units differ: {old.dbu} in {old_path}, {new.dbu} in {new_path}")

    # Top cells
    old_tops = sorted(cell.name for cell in old.top_cells())
    new_tops = sorted(cell.name for cell in new.top_cells())
    if old_tops != new_tops:
        raise MaskDiffError(f"top cells differ: {' '.join(old_tops) or 'none'} in {old_path}, "
                            f"{' '.join(new_tops) or 'none'} in {new_path}")
    if top_name is None:
        if len(old_tops) != 1:
            raise MaskDiffError(f"{len(old_tops)} top cells ({' '.join(old_tops[:5])}), name one with --top")
        top_name = old_tops[0]
    if top_name not in old_tops:
        raise MaskDiffError(f"{top_name} is no top cell of {old_path}")

    # Layers of either file, each named by the kit
    pairs = {}
    for side, layout in (("old", old), ("new", new)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.setdefault((info.layer, info.datatype), {})[side] = index
    unnamed = sorted(pair for pair in pairs if pair not in names)
    if unnamed:
        listed = " ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
        raise MaskDiffError(f"no name in the kit's layer properties for {listed}")

    old_counts = multiplicity(old, old.cell(top_name))
    new_counts = multiplicity(new, new.cell(top_name))
    store = db.DeepShapeStore()
    store.threads = THREADS
    rows = []
    for pair in sorted(pairs):
        indexes = pairs[pair]
        result = compare_layer(old, new, indexes.get("old"), indexes.get("new"), top_name, store)
        mask, purpose = names[pair]
        result.update(mask=mask, purpose=purpose, pair=pair,
                      old_shapes=flat_shapes(old, old_counts, indexes.get("old")),
                      new_shapes=flat_shapes(new, new_counts, indexes.get("new")))
        rows.append(result)
    return top_name, rows


def report(arguments, top_name, rows, order, seconds):
    lines = [f"Mask comparison of {arguments.old} (old) and {arguments.new} (new), top cell {top_name}",
             f"Layer names from {arguments.layer_properties}",
             f"Each layer/datatype is read flat into deep-mode regions with {THREADS} threads. Polygons are XORed "
             "and merged, and texts are matched by string and position.",
             "Shape counts are flat and take polygons and texts together. A text in one layout only counts once.", ""]
    rank = {mask: place for place, mask in enumerate(order)}
    rows.sort(key=lambda row: (rank.get(row["mask"], len(rank)), row["pair"]))
    header = (f"{'mask':<12} {'datatype':<10} {'gds':<7} {'old shapes':>11} {'new shapes':>11} {'xor shapes':>10} "
              f"{'xor area um2':>13} {'texts apart':>11}  differences um")
    lines.append(header)
    for row in rows:
        gds = f"{row['pair'][0]}/{row['pair'][1]}"
        lines.append(f"{row['mask']:<12} {row['purpose']:<10} {gds:<7} {row['old_shapes']:>11} {row['new_shapes']:>11} "
                     f"{row['shapes']:>10} {row['area']:>13.4f} {row['texts']:>11}  {describe_box(row['box'])}")

    # By mask
    masks = {}
    for row in rows:
        masks.setdefault(row["mask"], []).append(row)
    changed = []
    lines += ["", f"{'mask':<12} {'result':<8} {'xor shapes':>10} {'xor area um2':>13} {'texts apart':>11}  "
              "datatypes, differences um"]
    for mask, members in masks.items():
        differing = [row for row in members if row["shapes"] or row["texts"]]
        datatypes = ", ".join(f"{row['purpose']} {row['pair'][0]}/{row['pair'][1]}"
                              + (" (differs)" if row in differing else "") for row in members)
        box = join_boxes(row["box"] for row in differing)
        result = "differs" if differing else "same"
        if differing:
            changed.append(mask)
        lines.append(f"{mask:<12} {result:<8} {sum(row['shapes'] for row in members):>10} "
                     f"{sum(row['area'] for row in members):>13.4f} {sum(row['texts'] for row in members):>11}  "
                     f"{datatypes}" + (f", in {describe_box(box)}" if box else ""))

    failures = []
    if arguments.allowed is not None:
        outside = [mask for mask in changed if mask not in arguments.allowed]
        failures = [f"{mask} changed, outside the masks allowed to change ({' '.join(arguments.allowed)})"
                    for mask in outside]
    lines += ["", f"{len(rows)} layer/datatype pairs on {len(masks)} masks compared in {seconds:.1f} s"]
    if arguments.frozen:
        moved = [mask for mask in arguments.frozen if mask in changed]
        absent = [mask for mask in arguments.frozen if mask not in masks]
        lines.append(f"FROZEN {' '.join(arguments.frozen)}: " + (f"changed {' '.join(moved)}" if moved else "unchanged")
                     + (f" (not in either file: {' '.join(absent)})" if absent else ""))
        failures += [f"{mask} changed, and it must stay as it was" for mask in moved]
    lines.extend("FAIL: " + failure for failure in failures)
    lines.append("MASKS CHANGED: " + (" ".join(changed) if changed else "none"))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="GDS of the earlier layout")
    parser.add_argument("--new", required=True, help="GDS of the later layout")
    parser.add_argument("--top", help="top cell, when the files hold more than one")
    parser.add_argument("--layer-properties", help="the kit's KLayout layer properties, by default from $PDK_ROOT")
    parser.add_argument("--allowed", nargs="*", help="masks that may change; any other changed mask fails")
    parser.add_argument("--frozen", nargs="*", help="masks that must stay as they were, reported on a line of their own")
    parser.add_argument("--output", help="write the report here too")
    arguments = parser.parse_args()

    if arguments.layer_properties is None:
        if not os.environ.get("PDK_ROOT"):
            print("mask diff: PDK_ROOT is not set and no --layer-properties given")
            print("MASK DIFF ERROR: no layer names")
            return 2
        arguments.layer_properties = os.path.join(os.environ["PDK_ROOT"], LAYER_PROPERTIES)
    start = time.monotonic()
    try:
        names, order = read_layer_names(arguments.layer_properties)
        top_name, rows = compare(arguments.old, arguments.new, names, arguments.top)
    except MaskDiffError as error:
        print(f"mask diff: {error}")
        print("MASK DIFF ERROR: no comparison made")
        return 2
    lines, failures = report(arguments, top_name, rows, order, time.monotonic() - start)

    text = "\n".join(lines) + "\n"
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
