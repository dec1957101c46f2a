#!/usr/bin/env python3
"""Global-route overflow by direction, layer and region, before and after the repair on global routes."""

import argparse
import math
import re
from collections import Counter

from layout_files import InputError, fail, open_text, read_def_components, read_lef

ENTRY = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
LAYER_ROW = re.compile(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s*(\d+) /\s*(\d+)\s*$", re.M)


def read_congestion(path):
    text = open_text(path).read()
    entries = [(kind, int(over), *(float(v) for v in box))
               for kind, _, _, over, *box in ENTRY.findall(text)]
    if len(entries) != text.count("violation type:"):
        raise InputError(f"{path}: read {len(entries)} of {text.count('violation type:')} entries")
    return entries


def read_layers(path):
    """Overflow per layer from the final congestion table of a global-route log."""
    text = open_text(path).read()
    start = text.rfind("Final congestion report")
    if start < 0:
        raise InputError(f"{path}: no final congestion table")
    rows = LAYER_ROW.findall(text[start:])
    if not rows:
        raise InputError(f"{path}: no layer rows")
    return {layer: (int(resource), int(demand), int(total)) for layer, resource, demand, _, _, _, total in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="congestion report of the first global route")
    parser.add_argument("--after", required=True, help="congestion report after the repair")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layer-log", nargs="*", default=[], metavar="NAME=LOG",
                        help="global-route logs with a final congestion table")
    parser.add_argument("--register-files", nargs="+", default=["u_forward_buffer.u_descriptors.u_macro",
                                                                  "u_reverse_buffer.u_descriptors.u_macro"])
    parser.add_argument("--beside", type=float, default=5.0, help="um around a macro counted as beside it")
    parser.add_argument("--tile", type=float, default=10.0)
    arguments = parser.parse_args()

    sizes, _ = read_lef(arguments.lef)
    outline, components = read_def_components(arguments.def_file)
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    inner = [(x, y) for x, y in outline if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
    if len(outline) != 6 or len(inner) != 1:
        raise InputError(f"die outline is not an L: {outline}")
    corner_x, corner_y = inner[0]

    macros = {}
    for name, (master, x, y, orient) in components.items():
        if master.startswith("fake"):
            if master not in sizes:
                raise InputError(f"no LEF for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = (master, x, y, x + width, y + height)
    for name in arguments.register_files:
        if name not in macros:
            raise InputError(f"register file {name} is not in the DEF")

    def distance(box, x, y):
        _, x0, y0, x1, y1 = box
        return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))

    def place(x, y):
        for name in arguments.register_files:
            gap = distance(macros[name], x, y)
            if gap == 0:
                return "over a register file"
            if gap <= arguments.beside:
                return "beside a register file"
        if any(distance(box, x, y) <= arguments.beside for box in macros.values()):
            return "over or beside an SRAM"
        if math.hypot(x - corner_x, y - corner_y) <= 30:
            return "within 30 um of the inner corner"
        return "elsewhere"

    places = ["over a register file", "beside a register file", "over or beside an SRAM",
              "within 30 um of the inner corner", "elsewhere"]
    reports = {"before repair": read_congestion(arguments.before), "after repair": read_congestion(arguments.after)}

    print("overflow tracks by direction and place")
    print(f"{'':34}" + "".join(f"{name:>16}" for name in reports))
    tallies = {}
    for name, entries in reports.items():
        tally = Counter()
        for kind, over, x0, y0, x1, y1 in entries:
            tally[("total", "")] += over
            tally[("direction", kind)] += over
            tally[("place", place((x0 + x1) / 2, (y0 + y1) / 2))] += over
        tallies[name] = tally
    lines = [("total", "")] + [("direction", kind) for kind in ("Horizontal", "Vertical")] \
        + [("place", name) for name in places]
    for key in lines:
        label = key[1] or key[0]
        print(f"{label:34}" + "".join(f"{tallies[name][key]:16d}" for name in reports))
    print()

    if arguments.layer_log:
        print("overflow tracks by layer (final congestion table of each global route)")
        tables = []
        for item in arguments.layer_log:
            if "=" not in item:
                raise InputError(f"layer log {item} is not NAME=LOG")
            name, path = item.split("=", 1)
            tables.append((name, read_layers(path)))
        layers = sorted({layer for _, table in tables for layer in table}, key=lambda layer: int(layer[1:]))
        print(f"{'layer':8}" + "".join(f"{name:>24}" for name, _ in tables))
        for layer in layers:
            print(f"{layer:8}" + "".join(
                f"{table[layer][2]:10d} ({100 * table[layer][1] / max(1, table[layer][0]):5.1f}% used)"
                for _, table in tables))
        print(f"{'total':8}" + "".join(f"{sum(row[2] for row in table.values()):10d}{'':14}" for _, table in tables))
        print()

    print(f"hot {arguments.tile:.0f} um tiles after repair (overflow tracks, before repair, nearest macro)")
    tiles = {name: Counter() for name in reports}
    for name, entries in reports.items():
        for _, over, x0, y0, x1, y1 in entries:
            tiles[name][(int((x0 + x1) / 2 // arguments.tile), int((y0 + y1) / 2 // arguments.tile))] += over
    for (i, j), over in tiles["after repair"].most_common(12):
        x, y = (i + 0.5) * arguments.tile, (j + 0.5) * arguments.tile
        nearest = min(macros, key=lambda name: distance(macros[name], x, y))
        print(f"  ({i * arguments.tile:5.0f}-{(i + 1) * arguments.tile:3.0f}, {j * arguments.tile:5.0f}-"
              f"{(j + 1) * arguments.tile:3.0f}) {over:5d} {tiles['before repair'][(i, j)]:5d}  {nearest} "
              f"({distance(macros[nearest], x, y):.1f} um)")
    print()

    print("register files (um)")
    for name in arguments.register_files:
        _, x0, y0, x1, y1 = macros[name]
        print(f"  {name}: ({x0:.1f}, {y0:.1f}) - ({x1:.1f}, {y1:.1f})")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, KeyError) as error:
        fail("congestion regions", error)
