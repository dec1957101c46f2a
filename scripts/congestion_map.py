#!/usr/bin/env python3
"""Draw the global router's congestion report over the die outline and macros as a PNG."""

import argparse
import re
import struct
import sys
import zlib


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text)
    if not die:
        sys.exit(f"congestion map: no DIEAREA in {path}")
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fake\w+)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        macros.append((master, int(x) / units, int(y) / units, orient))
    return points, macros


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_congestion(path):
    cells = []
    text = open(path).read()
    pattern = r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for kind, excess, x0, y0, x1, y1 in re.findall(pattern, text, re.S):
        cells.append((kind, int(excess), float(x0), float(y0), float(x1), float(y1)))
    if "violation type" in text and not cells:
        sys.exit(f"congestion map: no entry of {path} could be read")
    return cells


def inside(points, x, y):
    result = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()

    points, macros = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    cells = read_congestion(args.report)
    width_um = max(x for x, _ in points)
    height_um = max(y for _, y in points)
    width = int(width_um * args.scale) + 1
    height = int(height_um * args.scale) + 1

    # Background: outside the die black, the core light grey, macros blue.
    pixels = [[0] * (3 * width) for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * args.scale)), min(height, int(y1 * args.scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * args.scale)), min(width, int(x1 * args.scale) + 1)):
                line[3 * column:3 * column + 3] = colour

    for row in range(height):
        y = (row + 0.5) / args.scale
        line = pixels[height - 1 - row]
        for column in range(width):
            if inside(points, (column + 0.5) / args.scale, y):
                line[3 * column:3 * column + 3] = [200, 200, 200]
    for master, x, y, orient in macros:
        if master not in sizes:
            sys.exit(f"congestion map: no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        paint(x, y, x + w, y + h, [70, 90, 160])

    # Overflowing gcells, drawn at least two pixels wide, red for horizontal
    # and orange for vertical edges, darker with more excess tracks.
    total = {"Horizontal": 0, "Vertical": 0}
    for kind, excess, x0, y0, x1, y1 in cells:
        total[kind] = total.get(kind, 0) + excess
        shade = max(0, 255 - 40 * (excess - 1))
        colour = [shade, 0, 0] if kind == "Horizontal" else [shade, shade // 2, 0]
        grow = 1.0 / args.scale
        paint(x0 - grow, y0 - grow, x1 + grow, y1 + grow, colour)
    write_png(args.out, width, height, pixels)
    print(f"{args.report}: {len(cells)} gcells over capacity, {total.get('Horizontal', 0)} horizontal and "
          f"{total.get('Vertical', 0)} vertical tracks over, picture {args.out}")


if __name__ == "__main__":
    main()
