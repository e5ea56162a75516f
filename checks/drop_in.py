#!/usr/bin/env python3
"""Outline, pins, SRAMs and power straps of a DEF against a released layout's (release 2.0's at four lanes,
release 4.0's at five), for a drop-in layout"""

import argparse
import json
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from placement_check import unescape

SRAM_PREFIX = "RM_IHPSG13_"
SUPPLY_NETS = ("VDD", "VSS")
STRAP_LAYERS = ("Metal5", "TopMetal1")
SHOWN = 5

# Rotation of a pin shape about its placement point, DEF orientations
ROTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def section(text, name, path):
    found = re.search(rf"^\s*{name} \d+ ;(.*?)^\s*END {name}\b", text, re.M | re.S)
    if found is None:
        raise DefError(f"{path} has no {name} section")
    return found.group(1)


def statements(body):
    for statement in body.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            yield statement, words


def read_pins(body, path):
    pins = {}
    for statement, words in statements(body):
        name = unescape(words[1])
        if re.search(r"\+ (POLYGON|VIA)\b", statement):
            raise DefError(f"{path}: pin {name} has a polygon or via shape, which this check does not read")
        head, *ports = re.split(r"\+ PORT\b", statement)
        if not ports:
            head, ports = statement, [statement]
        direction = re.search(r"\+ DIRECTION (\w+)", head)
        use = re.search(r"\+ USE (\w+)", head)
        shapes = []
        positions = []
        for port in ports:
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if placed is None or len(layers) != port.count("+ LAYER"):
                raise DefError(f"{path}: pin {name} has a port that this check cannot read")
            x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            positions.append([x, y, orient])
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                points = [ROTATIONS[orient](x0, y0), ROTATIONS[orient](x1, y1)]
                xs = sorted(point[0] + x for point in points)
                ys = sorted(point[1] + y for point in points)
                shapes.append([layer, xs[0], ys[0], xs[1], ys[1]])
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL",
                      "shapes": sorted(shapes), "positions": sorted(positions)}
    return pins


def read_srams(body):
    srams = {}
    for statement, words in statements(body):
        if len(words) < 3 or not words[2].startswith(SRAM_PREFIX):
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        srams[unescape(words[1])] = {"master": words[2], "location": [int(placed.group(2)), int(placed.group(3))]
                                     if placed else None, "orient": placed.group(4) if placed else None}
    return srams


def read_straps(body, path):
    """Every stripe of VDD and VSS on the strap layers as a rectangle. Special wires end flush at their points."""
    straps = []
    for statement, words in statements(body):
        net = unescape(words[1])
        if net not in SUPPLY_NETS:
            continue
        if re.search(r"\+ (RECT|POLYGON)\b", statement):
            raise DefError(f"{path}: {net} has a rectangle or polygon, which this check does not read")
        for piece in re.split(r"\+ ROUTED\b|\+ FIXED\b|\+ COVER\b|\bNEW\b", statement)[1:]:
            shape = re.match(r"\s*(\w+) (\d+)((?: \+ \w+ \w+)*)((?: \( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \))+)\s*([A-Za-z_][\w.]*)?",
                             piece)
            if shape is None:
                raise DefError(f"{path}: special wire of {net} not read: {piece.strip()[:60]}")
            layer, width, options, path_points, via = shape.groups()
            if layer not in STRAP_LAYERS or int(width) == 0 or via or "+ SHAPE STRIPE" not in options:
                continue
            points = []
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", path_points):
                last = points[-1] if points else None
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            half = int(width) // 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                if x0 != x1 and y0 != y1:
                    raise DefError(f"{path}: diagonal special wire of {net} on {layer}")
                if y0 == y1:
                    box = [min(x0, x1), y0 - half, max(x0, x1), y0 + half]
                else:
                    box = [x0 - half, min(y0, y1), x0 + half, max(y0, y1)]
                straps.append([net, layer, int(width), *box])
    return sorted(straps)


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    if units is None or die is None:
        raise DefError(f"{path} has no units or die area")
    return {"units": int(units.group(1)),
            "die": [int(value) for value in re.findall(r"-?\d+", die.group(1))],
            "pins": read_pins(section(text, "PINS", path), path),
            "srams": read_srams(section(text, "COMPONENTS", path)),
            "straps": read_straps(section(text, "SPECIALNETS", path), path)}


# Reference file

def write_reference(layout, path, source):
    lines = ["{",
             f'"generator": {json.dumps("checks/drop_in.py --write, from the DEF named in source; never edited by hand")},',
             f'"source": {json.dumps(source)},',
             f'"units": {layout["units"]},',
             f'"die": {json.dumps(layout["die"])},',
             '"pins": {']
    lines.append(",\n".join(f"{json.dumps(name)}: {json.dumps(pin)}" for name, pin in sorted(layout["pins"].items())))
    lines.append("},")
    lines.append('"srams": {')
    lines.append(",\n".join(f"{json.dumps(name)}: {json.dumps(sram)}" for name, sram in sorted(layout["srams"].items())))
    lines.append("},")
    lines.append('"straps": [')
    lines.append(",\n".join(json.dumps(strap) for strap in layout["straps"]))
    lines.append("]")
    lines.append("}")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_reference(path):
    with open(path) as handle:
        reference = json.load(handle)
    for key in ("generator", "source", "units", "die", "pins", "srams", "straps"):
        if key not in reference:
            raise DefError(f"{path} has no {key}")
    return reference


# Comparison

def corners(values):
    return " ".join(f"( {x} {y} )" for x, y in zip(values[::2], values[1::2]))


def describe_pin(pin):
    shapes = " ".join(f"{layer} ({x0} {y0}) ({x1} {y1})" for layer, x0, y0, x1, y1 in pin["shapes"][:2])
    more = f" and {len(pin['shapes']) - 2} more shapes" if len(pin["shapes"]) > 2 else ""
    places = " ".join(f"({x} {y}) {orient}" for x, y, orient in pin["positions"][:1])
    return f"{pin['direction']} {shapes}{more} at {places}"


def compare_keyed(kind, reference, layout, describe):
    missing = sorted(set(reference) - set(layout))
    extra = sorted(set(layout) - set(reference))
    changed = sorted(name for name in set(reference) & set(layout) if reference[name] != layout[name])
    notes = [f"{name} missing" for name in missing] + [f"{name} not in the reference" for name in extra]
    notes += [f"{name} is {describe(layout[name])}, reference {describe(reference[name])}" for name in changed]
    count = len(missing) + len(extra) + len(changed)
    return count, notes, (f"{len(layout)} {kind}: {len(changed)} changed, {len(missing)} missing, "
                          f"{len(extra)} not in the reference")


def compare(layout, reference):
    """One (class, passed, summary, notes) entry per class."""
    results = []
    if layout["units"] != reference["units"]:
        raise DefError(f"DEF units {layout['units']} against {reference['units']} in the reference")

    same = layout["die"] == reference["die"]
    results.append(("die", same, corners(layout["die"]) + ("" if same else f", reference {corners(reference['die'])}"),
                    []))

    count, notes, summary = compare_keyed("pins", reference["pins"], layout["pins"], describe_pin)
    shapes = sum(len(pin["shapes"]) for pin in layout["pins"].values())
    results.append(("pins", count == 0, f"{summary}, {shapes} shapes", notes))

    count, notes, summary = compare_keyed(
        "SRAMs", reference["srams"], layout["srams"],
        lambda sram: f"{sram['master']} at {sram['location']} {sram['orient']}")
    results.append(("srams", count == 0, summary, notes))

    old = {tuple(strap) for strap in reference["straps"]}
    new = {tuple(strap) for strap in layout["straps"]}
    notes = [f"missing {strap[0]} {strap[1]} width {strap[2]} ({strap[3]} {strap[4]}) ({strap[5]} {strap[6]})"
             for strap in sorted(old - new)]
    notes += [f"not in the reference: {strap[0]} {strap[1]} width {strap[2]} ({strap[3]} {strap[4]}) "
              f"({strap[5]} {strap[6]})" for strap in sorted(new - old)]
    by_layer = ", ".join(f"{sum(1 for strap in new if strap[1] == layer)} on {layer}" for layer in STRAP_LAYERS)
    results.append(("straps", old == new and len(new) == len(layout["straps"]),
                    f"{len(new)} stripes ({by_layer}), {len(old - new)} missing, {len(new - old)} not in the reference",
                    notes))
    return results


def report(results, output):
    for name, passed, summary, notes in results:
        output.append(f"{name:<7} {'PASS' if passed else 'FAIL'}: {summary}")
        for note in notes[:SHOWN]:
            output.append(f"        {note}")
        if len(notes) > SHOWN:
            output.append(f"        and {len(notes) - SHOWN} more")
    return all(passed for _, passed, _, _ in results)


def check(def_path, reference, output):
    layout = read_layout(def_path)
    results = compare(layout, reference)
    passed = report(results, output)
    failed = [name for name, ok, _, _ in results if not ok]
    counts = (f"die, {len(layout['pins'])} pins, {len(layout['srams'])} SRAMs, "
              f"{len(layout['straps'])} straps")
    output.append(f"DROP IN {'PASS' if passed else 'FAIL'}: {counts}" +
                  ("" if passed else f", {' '.join(failed)} differ from the reference"))
    return passed, results


# Self test

def moved_pin_copy(def_path, folder):
    """A copy of the DEF with its first signal pin one routing track along its edge."""
    with open(def_path) as handle:
        text = handle.read()
    die = [int(value) for value in re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text,
                                                 re.M).groups()]
    tracks = {(axis, layer): int(step) for axis, step, layer in
              re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", text, re.M)}
    start = re.search(r"^\s*PINS \d+ ;", text, re.M).end()
    pin = re.compile(r"^\s*- (\S+) [^;]*?\+ USE SIGNAL[^;]*?\+ LAYER (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                     re.M | re.S)
    found = pin.search(text, start)
    if found is None:
        raise DefError(f"{def_path} has no placed signal pin to move")
    name, layer = unescape(found.group(1)), found.group(2)
    x, y = int(found.group(3)), int(found.group(4))
    # A pin on the west or east edge moves along y, one on the north or south edge along x
    if min(x - die[0], die[2] - x) <= min(y - die[1], die[3] - y):
        step = tracks.get(("Y", layer))
        x_new, y_new, direction = x, y + (step or 0), "north"
    else:
        step = tracks.get(("X", layer))
        x_new, y_new, direction = x + (step or 0), y, "east"
    if not step:
        raise DefError(f"{def_path} has no {layer} tracks to move {name} by")
    moved = text[:found.start(3)] + f"{x_new} {y_new}" + text[found.end(4):]
    path = os.path.join(folder, "moved_pin.def")
    with open(path, "w") as handle:
        handle.write(moved)
    return path, name, f"{name} moved {step} DBU {direction}, one {layer} track"


def moved_sram_copy(def_path, folder):
    """A copy of the DEF with its first SRAM one placement site (0.48 um) west."""
    with open(def_path) as handle:
        text = handle.read()
    start = re.search(r"^\s*COMPONENTS \d+ ;", text, re.M)
    if start is None:
        raise DefError(f"{def_path} has no COMPONENTS section")
    sram = re.compile(rf"^\s*- (\S+) ({SRAM_PREFIX}\S*)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M | re.S)
    found = sram.search(text, start.end())
    if found is None:
        raise DefError(f"{def_path} has no placed SRAM to move")
    name = unescape(found.group(1))
    moved = text[:found.start(3)] + f"{int(found.group(3)) - 480} {found.group(4)}" + text[found.end(4):]
    path = os.path.join(folder, "moved_sram.def")
    with open(path, "w") as handle:
        handle.write(moved)
    return path, name, f"{name} moved 480 DBU west, one placement site"


def self_test(def_path, reference, output):
    """The check must fail on a copy with one pin moved by a track and on one with an SRAM moved by a site."""
    caught_all = True
    for make_copy, kind in ((moved_pin_copy, "pins"), (moved_sram_copy, "srams")):
        with tempfile.TemporaryDirectory() as folder:
            path, name, what = make_copy(def_path, folder)
            output.append("")
            output.append(f"self test: {what}, in a copy of {def_path}")
            passed, results = check(path, reference, output)
        entry = next(entry for entry in results if entry[0] == kind)
        caught = not passed and not entry[1] and any(note.startswith(f"{name} is ") for note in entry[3])
        output.append(f"self test: the moved {kind[:-1]} {'was' if caught else 'was NOT'} caught")
        caught_all = caught and caught_all
    return caught_all


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--reference", required=True, help="reference file of the released layout")
    parser.add_argument("--write", action="store_true", help="write the reference from the DEF instead of comparing")
    parser.add_argument("--source", help="what the DEF is, for the reference's header (with --write)")
    parser.add_argument("--self-test", action="store_true", help="also show that one pin moved by a track and one SRAM moved by a site fail")
    parser.add_argument("--output", help="write the report here too")
    args = parser.parse_args()

    output = []
    try:
        if args.write:
            if not args.source:
                parser.error("--write needs --source")
            layout = read_layout(args.def_file)
            write_reference(layout, args.reference, args.source)
            print(f"drop-in reference written to {args.reference}: die, {len(layout['pins'])} pins, "
                  f"{len(layout['srams'])} SRAMs, {len(layout['straps'])} straps from {args.def_file}")
            return 0
        reference = read_reference(args.reference)
        output.append(f"Drop-in check of {args.def_file} against {args.reference} ({reference['source']})")
        output.append("Coordinates in DEF database units, compared exactly.")
        output.append("")
        passed, _ = check(args.def_file, reference, output)
        if args.self_test:
            passed = self_test(args.def_file, reference, output) and passed
    except (OSError, ValueError, AttributeError, DefError) as error:
        output.append(f"drop-in check: {error}")
        output.append("DROP IN ERROR: no comparison made")
        passed = None
    text = "\n".join(output) + "\n"
    sys.stdout.write(text)
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(text)
    return 2 if passed is None else 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
