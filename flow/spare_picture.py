#!/usr/bin/env python3
"""Picture of the spare groups over a placed layout, as a PNG"""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

BACKGROUND = (16, 16, 24)
ROWS = (40, 40, 52)
CELLS = (120, 120, 130)
MACROS = (40, 70, 140)
REGISTERS = (60, 200, 90)
REACH = (150, 50, 50)
GATES = (255, 60, 40)
FLOPS = (255, 220, 40)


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


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    components = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section, re.S):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    return die, rows, components


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--register-unit", default="u_config_regs")
    parser.add_argument("--row-reach", type=float, default=200.0)
    parser.add_argument("--microns-per-pixel", type=float, default=1.5)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, rows, components = read_def(args.design)
    scale = args.microns_per_pixel
    width, height = int(die[2] / scale) + 1, int(die[3] / scale) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def box(x0, y0, x1, y1, colour):
        columns = slice(max(0, int(x0 / scale)), min(width, int(np.ceil(x1 / scale))))
        lines = slice(max(0, height - int(np.ceil(y1 / scale))), min(height, height - int(y0 / scale)))
        image[lines, columns] = colour

    row_height = 3.78
    for x0, y0, x1 in rows:
        box(x0, y0, x1, y0 + row_height, ROWS)

    # Cell density by pixel, then macros, registers and spares on top
    density = np.zeros((height, width))
    spares, registers, groups = [], [], {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            print(f"spare picture: no LEF size for {master}")
            return 1
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if cell_height > 3 * row_height:
            box(x, y, x + cell_width, y + cell_height, MACROS)
            continue
        if name.startswith("spare_"):
            spares.append((name, x, y, cell_width, cell_height))
            group = re.match(r"spare_g(\d+)_", name)
            if group and not re.search(r"_(flop|tielo|tiehi)", name):
                groups.setdefault(group.group(1), []).append((x + cell_width / 2, y + cell_height / 2))
            continue
        if name.startswith(args.register_unit + ".") and re.search(r"df|DFF", master):
            registers.append((x, y, cell_width, cell_height))
        column, line = int((x + cell_width / 2) / scale), height - 1 - int((y + cell_height / 2) / scale)
        if 0 <= column < width and 0 <= line < height:
            density[line, column] += cell_width * cell_height
    shade = np.clip(density / (scale * scale), 0.0, 1.0)[:, :, None]
    cells = (shade * np.array(CELLS) + (1 - shade) * image).astype(np.uint8)
    image[:, :] = np.where(density[:, :, None] > 0, cells, image)
    for x, y, cell_width, cell_height in registers:
        box(x - 1, y - 1, x + cell_width + 1, y + cell_height + 1, REGISTERS)

    # Row reach of each group, drawn as its diamond
    for points in groups.values():
        center_x = float(np.mean([point[0] for point in points]))
        center_y = float(np.mean([point[1] for point in points]))
        for step in np.linspace(0.0, 1.0, int(4 * args.row_reach / scale)):
            for sign_x, sign_y in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
                px = center_x + sign_x * step * args.row_reach
                py = center_y + sign_y * (1 - step) * args.row_reach
                column, line = int(px / scale), height - 1 - int(py / scale)
                if 0 <= column < width and 0 <= line < height:
                    image[line, column] = REACH
    for name, x, y, cell_width, cell_height in spares:
        colour = FLOPS if name.endswith("_flop") else GATES
        box(x - 1, y - 1, x + cell_width + 1, y + cell_height + 1, colour)

    write_png(args.png, image)
    print(f"spare picture: {len(groups)} groups, {len(spares)} spare cells, {len(registers)} registers of "
          f"{args.register_unit}, {width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
