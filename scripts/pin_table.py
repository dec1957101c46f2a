#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

BEGIN = ".. pin table begin"
END = ".. pin table end"

# Lanes at the link-layer boundary, in the order of the table.
LANES = (
    ("rx_a", "notch_horizontal"),
    ("rx_b", "notch_horizontal"),
    ("tx_a", "notch_vertical"),
    ("tx_b", "notch_vertical"),
)
EDGE_TEXT = {
    "notch_horizontal": "notch, horizontal (south side of the link layer)",
    "notch_vertical": "notch, vertical (east side of the link layer)",
}


def read_pin_order(path):
    rows = []
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows.append((row["port"], row["edge"], row["layer"], float(row["position"])))
    return rows


def read_def_pins(path):
    """Die outline, units and each pin's layer and centre, from the PINS section."""
    units = None
    die = None
    pins = {}
    name = layer = None
    in_pins = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    name = match.group(1)
                    continue
                match = re.search(r"\+\s+LAYER\s+(\S+)", line)
                if match:
                    layer = match.group(1)
                match = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and name:
                    pins[name] = (layer, int(match.group(1)) / units, int(match.group(2)) / units)
                    name = layer = None
    if units is None or die is None:
        raise ValueError(f"{path} has no units or die area")
    points = list(zip(die[0::2], die[1::2]))
    return [(x / units, y / units) for x, y in points], pins


def notch_edges(points):
    """The notch's horizontal and vertical edges as fixed coordinates."""
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        raise ValueError("the die outline has no single inner notch corner")
    notch_x, notch_y = inner[0]
    return notch_x, notch_y, height


def in_lane(port, lane):
    return port == f"{lane}_clk" or port.startswith(f"{lane}_data[")


def lane_rows(rows, pins, lane, edge, edges):
    notch_x, notch_y, height = edges
    ports = [row for row in rows if in_lane(row[0], lane)]
    faults = []
    for port, port_edge, layer, _ in ports:
        if port_edge != edge:
            faults.append(f"{port} is on {port_edge} in the pin table, not on {edge}")
        if port not in pins:
            faults.append(f"{port} is not placed in the layout")
            continue
        placed_layer, x, y = pins[port]
        if placed_layer != layer:
            faults.append(f"{port} is on {placed_layer} in the layout and on {layer} in the pin table")
        if edge == "notch_horizontal" and not (abs(y - notch_y) < 0.5 and 0 <= x <= notch_x):
            faults.append(f"{port} at ({x:.3f}, {y:.3f}) is off the notch's horizontal edge")
        if edge == "notch_vertical" and not (abs(x - notch_x) < 0.5 and notch_y <= y <= height):
            faults.append(f"{port} at ({x:.3f}, {y:.3f}) is off the notch's vertical edge")
    if faults:
        return None, faults

    # Order along the edge: west to east, south to north.
    along = 1 if edge == "notch_horizontal" else 2
    table_order = [port for port, *_ in sorted(ports, key=lambda row: row[3])]
    placed_order = sorted(table_order, key=lambda port: pins[port][along])
    if table_order != placed_order:
        first = next(i for i, (a, b) in enumerate(zip(table_order, placed_order)) if a != b)
        faults.append(f"{lane}: the layout's order leaves the pin table's at {table_order[first]}")
        return None, faults
    coordinates = [pins[port][along] for port in placed_order]
    steps = [b - a for a, b in zip(coordinates, coordinates[1:])]
    return (placed_order, coordinates, steps), faults


def describe(lane, edge, layer, order, coordinates, steps):
    axis = "x" if edge == "notch_horizontal" else "y"
    direction = "west to east" if edge == "notch_horizontal" else "south to north"
    clock = f"{lane}_clk"
    clock_index = order.index(clock)
    data = [port for port in order if port != clock]
    expected = [f"{lane}_data[{bit}]" for bit in range(len(data))]
    if data == expected:
        sequence = (f"``{lane}_data[0]`` to ``[{clock_index - 1}]``, ``{clock}``, "
                    f"``{lane}_data[{clock_index}]`` to ``[{len(data) - 1}]``, {direction}")
    else:
        sequence = f"as the pin table lists them, {direction}"
    return [
        f"``{lane}``",
        EDGE_TEXT[edge],
        layer,
        sequence,
        f"{axis} = {coordinates[0]:.3f} to {coordinates[-1]:.3f}",
        f"{axis} = {coordinates[clock_index]:.3f}",
        f"{min(steps):.3f} to {max(steps):.3f} (mean {sum(steps) / len(steps):.3f})",
    ]


def build(pin_order, layout, commit):
    rows = read_pin_order(pin_order)
    points, pins = read_def_pins(layout)
    edges = notch_edges(points)
    notch_x, notch_y, height = edges
    table_rows = []
    faults = []
    for lane, edge in LANES:
        result, lane_faults = lane_rows(rows, pins, lane, edge, edges)
        faults += lane_faults
        if result is None:
            continue
        order, coordinates, steps = result
        layers = {row[2] for row in rows if in_lane(row[0], lane)}
        table_rows.append(describe(lane, edge, "/".join(sorted(layers)), order, coordinates, steps))
    if faults:
        return None, faults

    header = ["Lane", "Edge", "Layer", "Order", "Span (um)", "Clock pin (um)", "Pitch (um)"]
    lines = [
        BEGIN,
        "",
        f"Coordinates are those of the routed layout of commit {commit}, in um from the southwest corner",
        f"of the die. The notch's horizontal edge lies at y = {notch_y:.3f} from x = 0 to {notch_x:.3f}, and",
        f"its vertical edge at x = {notch_x:.3f} from y = {notch_y:.3f} to {height:.3f}. Every pin is 0.024 um",
        "wide and reaches 0.5 um into the block from its edge.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + table_rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines += ["", END]
    return lines, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", default="flow/pin_order.csv")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--commit", required=True, help="the commit that built the layout")
    parser.add_argument("--write", action="store_true", help="rewrite the table in the document")
    arguments = parser.parse_args()

    lines, faults = build(arguments.pins, arguments.layout, arguments.commit)
    if faults:
        for fault in faults[:20]:
            print(f"pin table: {fault}", file=sys.stderr)
        print(f"pin table: {len(faults)} faults between {arguments.pins} and {arguments.layout}", file=sys.stderr)
        return 1

    document = Path(arguments.doc).read_text()
    match = re.search(re.escape(BEGIN) + r".*?" + re.escape(END), document, re.S)
    if not match:
        print(f"pin table: {arguments.doc} has no '{BEGIN}' and '{END}' lines", file=sys.stderr)
        return 1
    text = "\n".join(lines)
    if match.group(0) == text:
        print(f"pin table: {arguments.doc} agrees with {arguments.pins} and {arguments.layout}")
        return 0
    if arguments.write:
        Path(arguments.doc).write_text(document[:match.start()] + text + document[match.end():])
        print(f"pin table: {arguments.doc} rewritten")
        return 0
    print(f"pin table: the table in {arguments.doc} differs from {arguments.pins} and {arguments.layout};"
          " run make pin-table", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
