#!/usr/bin/env python3
"""Picture of where the ECO's cells went: the die, release 1.1's cells in
grey, the SRAMs in blue and the new cells in red."""

import argparse
import re
import struct
import zlib


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--new-cells", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="views with the SRAMs' sizes")
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per micron")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    new = {line.strip().replace("\\", "") for line in open(args.new_cells) if line.strip()}
    units = 1000.0
    die = None
    cells = []
    inside = False
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if match:
                cells.append((match.group(1).replace("\\", ""), match.group(2),
                              int(match.group(3)) / units, int(match.group(4)) / units, match.group(5)))
    if die is None or not cells:
        raise SystemExit("picture_patch: no die or no components in the DEF")

    width, height = int(die[0] * args.scale) + 1, int(die[1] * args.scale) + 1
    pixels = bytearray(b"\x10\x10\x10" * width * height)

    def paint(x, y, colour, size):
        for dx in range(-size, size + 1):
            for dy in range(-size, size + 1):
                column, row = int(x * args.scale) + dx, height - 1 - int(y * args.scale) - dy
                if 0 <= column < width and 0 <= row < height:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = colour

    placed = 0
    for name, master, x, y, orient in cells:
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            for dx in range(0, int(w), 2):
                for dy in range(0, int(h), 2):
                    paint(x + dx, y + dy, b"\x30\x50\xa0", 0)
        elif "fill" not in master and name not in new:
            paint(x, y, b"\x60\x60\x60", 0)
    for name, master, x, y, orient in cells:
        if name in new:
            paint(x, y, b"\xff\x30\x30", 1)
            placed += 1
    if placed != len(new):
        raise SystemExit(f"picture_patch: {len(new) - placed} new cells are not in the DEF")
    write_png(args.output, width, height, pixels)
    print(f"picture_patch: {placed} new cells drawn in {args.output}")


if __name__ == "__main__":
    main()
