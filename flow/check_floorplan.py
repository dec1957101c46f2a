#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.45
SHAPE_TOLERANCE = 0.01
CHAINS = 32
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PINS_WEST = {"N", "FS"}
PINS_EAST = {"FN", "S"}

faults = []


def fault(message):
    faults.append(message)


# KIT
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF
def statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    end = re.search(rf"^END {section}", text, re.M)
    if not start or not end:
        return []
    body = text[start.end():end.start()]
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    design["die"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]

    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][name] = (master, status, int(x), int(y), orientation)
        else:
            name, master = statement.split()[1:3]
            design["components"][name] = (master, "UNPLACED", 0, 0, "N")

    design["pins"] = {}
    design["directions"] = {}
    for statement in statements(text, "PINS"):
        if "+ SPECIAL" in statement:
            continue
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["directions"][name] = direction.group(1) if direction else "INPUT"
        if layer and place:
            design["pins"][name] = (layer.group(1), int(place.group(1)), int(place.group(2)))
        else:
            design["pins"][name] = (None, 0, 0)

    design["blockages"] = []
    for statement in statements(text, "BLOCKAGES"):
        if statement.startswith("- PLACEMENT"):
            box = [int(v) for v in re.findall(r"-?\d+", statement.split("RECT")[1])]
            design["blockages"].append(("SOFT" in statement, box))

    design["nets"] = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    return design


def polygon_area(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def in_polygon(points, x, y):
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def box_of(design, masters, name):
    master, _, x, y, orientation = design["components"][name]
    width, height = masters[master]["size"]
    dbu = design["dbu"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def read_report(path):
    values = {}
    for line in open(path):
        words = line.split()
        if words:
            values.setdefault(words[0], []).append(words[1:])
    return values


# OUTLINE
def check_outline(floorplan, design):
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        fault(f"outline: the die is not an L ({len(die)} corners)")
        return None
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    notch_width, notch_height = xs[1] - xs[0], ys[2] - ys[1]
    if (xs[0], ys[2]) in die:
        fault("outline: the northwest corner is not cut out")
    if abs(width / height - ASPECT) > SHAPE_TOLERANCE * ASPECT:
        fault(f"outline: aspect {width / height:.3f}, {ASPECT} wanted")
    if abs(notch_width / width - NOTCH_WIDTH_SHARE) > SHAPE_TOLERANCE:
        fault(f"outline: notch width {notch_width / width:.3f} of the die, {NOTCH_WIDTH_SHARE} wanted")
    if abs(notch_height / height - NOTCH_HEIGHT_SHARE) > SHAPE_TOLERANCE:
        fault(f"outline: notch height {notch_height / height:.3f} of the die, {NOTCH_HEIGHT_SHARE} wanted")

    values = [float(v) for v in floorplan["core_polygon"][0]]
    core = list(zip(values[0::2], values[1::2]))
    core_area = polygon_area(core)
    dbu = design["dbu"]
    for x, y in core:
        if not (xs[0] <= x * dbu <= xs[2] and ys[0] <= y * dbu <= ys[2]):
            fault(f"outline: core corner ({x}, {y}) lies outside the die")
    return {"xs": xs, "ys": ys, "core_area": core_area}


def check_utilization(outline, design, masters):
    dbu = design["dbu"]
    area = 0.0
    for master, *_ in design["components"].values():
        kind = masters[master]["class"]
        if kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
            continue
        width, height = masters[master]["size"]
        area += width * height
    utilization = area / outline["core_area"]
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fault(f"utilization: {utilization:.3f} at the floorplan, {UTILIZATION} wanted")
    return utilization


# MACROS
def check_macros(design, masters, halo):
    dbu = design["dbu"]
    macros = [name for name, (master, *_) in design["components"].items()
              if masters[master]["class"].startswith("BLOCK")]
    boxes = {name: box_of(design, masters, name) for name in macros}
    for name in macros:
        master, status, _, _, orientation = design["components"][name]
        if status != "FIXED":
            fault(f"macros: {name} is {status}, not FIXED")
        if orientation not in PINS_WEST | PINS_EAST:
            fault(f"macros: {name} is turned ({orientation}); its pins must stay on a vertical edge")
        x0, y0, x1, y1 = boxes[name]
        for x, y in ((x0, y0), (x1, y0), (x0, y1), (x1, y1)):
            inside = in_polygon(design["die"], x, y)
            near = [in_polygon(design["die"], x + dx, y + dy) for dx in (-1, 1) for dy in (-1, 1)]
            if not inside and not any(near):
                fault(f"macros: {name} leaves the die")
                break
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            p, q = boxes[a], boxes[b]
            if p[0] < q[2] and q[0] < p[2] and p[1] < q[3] and q[1] < p[3]:
                fault(f"macros: {a} overlaps {b}")

    # Facing pairs: in each row of one master, macros pair off from the west,
    # the west one with its pins east and the east one with its pins west.
    rows = {}
    for name in macros:
        master = design["components"][name][0]
        if master.startswith("fakeregfile"):
            continue
        rows.setdefault((master, boxes[name][1]), []).append(name)
    for (master, y), names in rows.items():
        names.sort(key=lambda n: boxes[n][0])
        if len(names) % 2:
            fault(f"macros: the {master} row at y {y / dbu} has an odd count, {len(names)}")
            continue
        for west, east in zip(names[0::2], names[1::2]):
            west_orientation = design["components"][west][4]
            east_orientation = design["components"][east][4]
            channel = (boxes[east][0] - boxes[west][2]) / dbu
            if west_orientation not in PINS_EAST or east_orientation not in PINS_WEST:
                fault(f"macros: {west} ({west_orientation}) and {east} ({east_orientation}) do not face each other")
            if channel < 2 * halo:
                fault(f"macros: the channel between {west} and {east} is {channel:.2f} um")
    return macros, boxes


def check_keepouts(design, masters, macros, boxes, halo):
    dbu = design["dbu"]
    margin = round(halo * dbu) - 1
    macro_set = set(macros)
    grown = [(b[0] - margin, b[1] - margin, b[2] + margin, b[3] + margin) for b in boxes.values()]
    hard = [box for soft, box in design["blockages"] if not soft]
    intruders = 0
    for name, (master, status, x, y, orientation) in design["components"].items():
        if name in macro_set or status == "UNPLACED":
            continue
        x0, y0, x1, y1 = box_of(design, masters, name)
        for k0, l0, k1, l1 in grown + hard:
            if x0 < k1 and k0 < x1 and y0 < l1 and l0 < y1:
                if intruders < 10:
                    fault(f"keep-outs: {name} lies within a macro halo or channel")
                intruders += 1
                break
    if intruders > 10:
        fault(f"keep-outs: {intruders} cells in all")
    channels = len(hard)
    pairs = sum(1 for name in macros if design["components"][name][0] != "fakeregfile_64x64") // 2
    if channels < pairs:
        fault(f"keep-outs: {channels} channel blockages for {pairs} facing pairs")


# PINS
def check_pins(design, pin_table, outline):
    xs, ys = outline["xs"], outline["ys"]
    rows = []
    for row in csv.DictReader(line for line in open(pin_table) if not line.startswith("#")):
        rows.append(row)
    ports = set(design["pins"])
    listed = {row["port"] for row in rows}
    for port in sorted(ports - listed):
        fault(f"pins: {port} is not in the pin table")
    for port in sorted(listed - ports):
        fault(f"pins: {port} of the pin table is no port")
    along = {}
    for row in rows:
        if row["port"] not in design["pins"]:
            continue
        layer, x, y = design["pins"][row["port"]]
        edge = row["edge"]
        if layer != row["layer"]:
            fault(f"pins: {row['port']} is on {layer}, the table says {row['layer']}")
        if layer not in SIGNAL_LAYERS:
            fault(f"pins: {row['port']} is on {layer}, above the signal layers")
        on_edge = {
            "south": abs(y - ys[0]) < 1000 and xs[0] < x < xs[2],
            "east": abs(x - xs[2]) < 1000 and ys[0] < y < ys[2],
            "notch_horizontal": abs(y - ys[1]) < 1000 and xs[0] < x < xs[1],
            "notch_vertical": abs(x - xs[1]) < 1000 and ys[1] < y < ys[2],
        }.get(edge)
        if on_edge is None:
            fault(f"pins: unknown edge {edge} for {row['port']}")
        elif not on_edge:
            fault(f"pins: {row['port']} is not on the {edge} edge")
        coordinate = x if edge in ("south", "notch_horizontal") else y
        along.setdefault(edge, []).append((float(row["position"]), coordinate, row["port"]))
    for edge, pins in along.items():
        pins.sort()
        for (_, a, port_a), (_, b, port_b) in zip(pins, pins[1:]):
            if b <= a:
                fault(f"pins: {port_b} does not follow {port_a} along the {edge} edge")


# SCAN CHAINS
def check_chains(design, masters, chain_report):
    components = design["components"]
    pin_net = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            pin_net[(owner, pin)] = net

    def driver(net):
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                if design["directions"].get(pin) == "INPUT":
                    return owner, pin
            elif masters[components[owner][0]]["pins"].get(pin) == "OUTPUT":
                return owner, pin
        return None

    root_memo = {}

    def clock_root(net):
        seen = []
        while net is not None and net not in root_memo and len(seen) < 40:
            seen.append(net)
            source = driver(net)
            if source is None:
                net = None
                break
            owner, pin = source
            if owner == "PIN":
                root_memo[net] = pin
                break
            for clock_pin in ("CLK", "A"):
                if (owner, clock_pin) in pin_net:
                    net = pin_net[(owner, clock_pin)]
                    break
            else:
                net = None
        root = root_memo.get(net) if net is not None else None
        for visited in seen:
            root_memo[visited] = root
        return root

    def data_source(net):
        for _ in range(8):
            source = driver(net)
            if source is None or source[0] == "PIN":
                return None
            owner = source[0]
            master = components[owner][0]
            if master.startswith("SDF"):
                return owner
            if not re.match(r"(BUF|INV|CKINV|HB)", master) or (owner, "A") not in pin_net:
                return None
            net = pin_net[(owner, "A")]
        return None

    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDF")}

    # Repairs may put buffers and inverter pairs on a chain, so the next flop
    # is searched for through them.
    def scan_loads(net):
        loads = []
        terminals = []
        nets = [net]
        for _ in range(12):
            following = []
            for current in nets:
                for owner, pin in design["nets"].get(current, []):
                    terminals.append((owner, pin))
                    if owner in scan_flops and pin == "SI":
                        loads.append(owner)
                    elif owner != "PIN" and pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", components[owner][0]):
                        if (owner, "Y") in pin_net:
                            following.append(pin_net[(owner, "Y")])
            if not following:
                break
            nets = following
        return loads, terminals

    seen = set()
    chains = 0
    for index in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            fault(f"chains: scan_in[{index}] is not connected")
            continue
        order = []
        while True:
            loads, terminals = scan_loads(net)
            if len(loads) != 1:
                break
            flop = loads[0]
            if flop in seen:
                fault(f"chains: {flop} is reached twice")
                break
            seen.add(flop)
            order.append(flop)
            net = pin_net.get((flop, "QN"))
            if net is None:
                break
        if not order or ("PIN", f"scan_out[{index}]") not in terminals:
            fault(f"chains: chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        chains += 1
        domains = {clock_root(pin_net.get((flop, "CLK"))) for flop in order}
        if len(domains) != 1 or None in domains:
            fault(f"chains: chain {index} spans clock roots {sorted(str(d) for d in domains)}")
        last = order[-1]
        source = data_source(pin_net.get((last, "D")))
        if source is not None and clock_root(pin_net.get((source, "CLK"))) != clock_root(pin_net.get((last, "CLK"))):
            fault(f"chains: chain {index} ends on {last}, the first stage of a synchronizer")
    if chains != CHAINS:
        fault(f"chains: {chains} stitched chains, {CHAINS} wanted")
    missing = scan_flops - seen
    if missing:
        fault(f"chains: {len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")

    reported = read_report(chain_report).get("chain", [])
    if len(reported) != CHAINS:
        fault(f"chains: the chain report lists {len(reported)} chains")

    # Every SE pin hangs on the scan enable port through buffers only.
    for name in scan_flops:
        net = pin_net.get((name, "SE"))
        for _ in range(8):
            source = driver(net) if net else None
            if source is None:
                fault(f"chains: {name}/SE is not driven")
                break
            owner, pin = source
            if owner == "PIN":
                if pin != "scan_en":
                    fault(f"chains: {name}/SE comes from {pin}")
                break
            if not components[owner][0].startswith("BUF"):
                fault(f"chains: {name}/SE passes {owner}")
                break
            net = pin_net.get((owner, "A"))
        else:
            fault(f"chains: {name}/SE is more than eight buffers from scan_en")


# ROUTING LAYERS
def check_layers(floorplan):
    low, high = floorplan["routing_layers"][0][0].split("-")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        fault(f"layers: signals are routed on {low} to {high}, {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} wanted")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--pins", required=True)
    arguments = parser.parse_args()
    build = Path(arguments.build)

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [platform / f"{macro}.lef" for macro in ("fakeram7_64x256", "fakeram7_256x32", "fakeregfile_64x64")]
    masters = read_lefs(lefs)

    floorplan = read_report(build / "reports" / "2_floorplan.rpt")
    halo = float(floorplan["halo_um"][0][0])
    starting = read_def(build / "2_floorplan.def")
    placed = read_def(build / "6_detail_place.def")

    outline = check_outline(floorplan, starting)
    utilization = None
    if outline:
        utilization = check_utilization(outline, starting, masters)
        check_pins(placed, arguments.pins, outline)
    macros, boxes = check_macros(placed, masters, halo)
    check_keepouts(placed, masters, macros, boxes, halo)
    check_chains(placed, masters, build / "reports" / "5_scan_chains.rpt")
    check_layers(floorplan)

    for message in faults:
        print(message)
    summary = f"utilization {utilization:.3f}" if utilization is not None else "no outline"
    if faults:
        print(f"floorplan check: FAIL, {len(faults)} faults ({summary})")
        sys.exit(1)
    print(f"floorplan check: pass ({summary}, {len(macros)} macros, {CHAINS} chains)")


if __name__ == "__main__":
    main()
