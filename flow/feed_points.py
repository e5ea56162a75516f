#!/usr/bin/env python3
"""Supply feed points where the chip's TopMetal2 mesh crosses the block's TopMetal1 straps."""

import argparse
import re


def straps(path, layer):
    """Centre x and y extent of every vertical supply strap on the layer, by net."""
    with open(path) as source:
        text = source.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    found = {}
    for statement in section.split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        wire = rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for x0, y0, x1, y1 in re.findall(wire, statement):
            if x1 not in ("*", x0):
                continue
            low, high = sorted((int(y0) / scale, int(y1) / scale))
            found.setdefault(name.group(1), []).append((int(x0) / scale, low, high))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--pitch", type=float, default=100.0, help="pitch of each net's TopMetal2 straps, um")
    parser.add_argument("--offset", type=float, action="append", nargs=2, metavar=("NET", "Y"),
                        help="y of a net's first TopMetal2 strap, um")
    arguments = parser.parse_args()
    offsets = {net: float(y) for net, y in (arguments.offset or [("VDD", 50.0), ("VSS", 100.0)])}

    print("# Feed points where the chip's TopMetal2 mesh crosses the block's straps,")
    print(f"# each net's straps every {arguments.pitch:g} um, from flow/feed_points.py")
    print("[power]")
    for net, lines in sorted(straps(arguments.def_file, arguments.layer).items()):
        if net not in offsets:
            continue
        points = []
        for x, low, high in sorted(lines):
            y = offsets[net]
            while y <= high:
                if y >= low:
                    points.append(f'["{arguments.layer}", {x:.2f}, {y:.2f}]')
                y += arguments.pitch
        rows = [", ".join(points[start:start + 4]) for start in range(0, len(points), 4)]
        print(f"sources.{net} = [\n    " + ",\n    ".join(rows) + ",\n]")


if __name__ == "__main__":
    main()
