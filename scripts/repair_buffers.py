#!/usr/bin/env python3
"""Repair buffers of the routed layout by the stage that added them, the net they split and their place."""

import argparse
import math
import re
import statistics
from collections import Counter, defaultdict

from layout_files import InputError, fail, read_def_components, read_lef, read_netlist

REPAIR = re.compile(r"(rebuffer|load_slew|wire)\d+")


FANOUT_EDGES = [2, 4, 16, 64]
LENGTH_EDGES = [25, 75, 150]


def bucket(value, edges):
    return sum(1 for edge in edges if value > edge)


def bucket_label(index, edges):
    if index == 0:
        return f"<={edges[0]}"
    if index == len(edges):
        return f">{edges[-1]}"
    return f"{edges[index - 1]}-{edges[index]}"


def is_repair_buffer(name, master):
    return REPAIR.fullmatch(name) is not None and re.match(r"(BUF|INV|CKINV|HB)", master) is not None


def bus_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


# NET KIND
# A buffer is traced up to the cell or port that drives the repaired tree and
# down to every load past the repair buffers, so the kind is that of the net
# as synthesis left it.
def tree_root(netlist, buffer):
    net = netlist.pins[buffer]["A"]
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            return net, None
        instance, _ = driver
        if not is_repair_buffer(instance, netlist.masters[instance]):
            return net, driver
        net = netlist.pins[instance]["A"]


def tree_loads(netlist, net):
    loads = []
    pending = [net]
    while pending:
        for instance, pin in netlist.loads.get(pending.pop(), []):
            if is_repair_buffer(instance, netlist.masters[instance]):
                pending.append(netlist.pins[instance]["Y"])
            else:
                loads.append((instance, pin))
    return loads


def net_kind(netlist, root_net, driver, loads, wide_buses):
    names = [root_net]
    if driver:
        names.append(driver[0])
    names += [instance for instance, _ in loads]
    if any(re.match(r"xb[io]_(data|side)\[", name) for name in names):
        return "crossbar port bus"
    macro_pins = [pin for instance, pin in ([driver] if driver else []) + loads
                  if netlist.masters.get(instance, "").startswith("fake")]
    if macro_pins:
        return "SRAM data or address pins"
    if len(loads) >= 32:
        return "high fanout (32 or more)"
    if any(bus_of(name) in wide_buses for name in names):
        return "bit of a 512-bit bus"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", nargs="+", required=True, metavar="NAME=NETLIST",
                        help="stage netlists in flow order, the routed one last")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF for the cell places")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--corner-radius", type=float, default=30.0)
    arguments = parser.parse_args()

    _, output_pins = read_lef(arguments.lef)
    stages = []
    for item in arguments.stage:
        if "=" not in item:
            raise InputError(f"stage {item} is not NAME=NETLIST")
        name, path = item.split("=", 1)
        netlist = read_netlist(path)
        stages.append((name, {instance for instance, master in netlist.masters.items()
                              if is_repair_buffer(instance, master)}))
    netlist.connect(output_pins)
    outline, components = read_def_components(arguments.def_file)

    final = stages[-1][1]
    first_stage = {}
    for buffer in final:
        first_stage[buffer] = next(name for name, buffers in stages if buffer in buffers)

    # WIDE BUSES
    # Register and port buses of 512 bits or more, by name without the bit index.
    width = Counter(bus_of(name) for name in list(netlist.masters) + list(netlist.inputs | netlist.outputs)
                    if "[" in name)
    wide_buses = {bus for bus, bits in width.items() if bits >= 512}

    # OUTLINE
    # The L-shaped die: the notch is the missing northwest rectangle and its
    # inner corner is the vertex that lies inside the bounding box.
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    die_width, die_height = xs[-1], ys[-1]
    inner = [(x, y) for x, y in outline if xs[0] < x < xs[-1] and ys[0] < y < ys[-1]]
    if len(outline) != 6 or len(inner) != 1:
        raise InputError(f"die outline is not an L: {outline}")
    corner_x, corner_y = inner[0]

    def region(x, y):
        if x < corner_x:
            return "west arm, under the notch"
        if y >= corner_y:
            return "north arm, east of the notch"
        return "body, southeast of the corner"

    def place(instance):
        if instance not in components:
            raise InputError(f"{instance} is not in the DEF")
        return components[instance][1], components[instance][2]

    rows = defaultdict(lambda: [0, [], 0, [], 0, Counter()])
    by_region = Counter()
    all_by_region = Counter()
    near_corner = Counter()
    all_near_corner = 0
    kinds_near_corner = Counter()
    for instance, (master, x, y, _) in components.items():
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        all_by_region[region(x, y)] += 1
        if math.hypot(x - corner_x, y - corner_y) <= arguments.corner_radius:
            all_near_corner += 1

    trees = {}
    fanout_bucket = Counter()
    length_bucket = Counter()
    detail = []
    for buffer in sorted(final):
        root_net, driver = tree_root(netlist, buffer)
        loads = tree_loads(netlist, root_net)
        points = [place(instance) for instance, _ in loads if instance in netlist.masters]
        if driver:
            points.append(place(driver[0]))
        length = (max(p[0] for p in points) - min(p[0] for p in points)
                  + max(p[1] for p in points) - min(p[1] for p in points)) if points else 0.0
        kind = net_kind(netlist, root_net, driver, loads, wide_buses)
        stage = first_stage[buffer]
        prefix = REPAIR.fullmatch(buffer).group(1)
        row = rows[(stage, prefix)]
        row[0] += 1
        row[1].append(len(loads))
        row[3].append(length)
        fanout_bucket[(stage, bucket(len(loads), FANOUT_EDGES))] += 1
        length_bucket[(stage, bucket(length, LENGTH_EDGES))] += 1
        row[5][kind] += 1
        x, y = place(buffer)
        by_region[(stage, region(x, y))] += 1
        if math.hypot(x - corner_x, y - corner_y) <= arguments.corner_radius:
            near_corner[stage] += 1
            kinds_near_corner[kind] += 1
        module = driver[0].split(".")[0] if driver and "." in driver[0] else (driver[0] if driver else root_net)
        detail.append((stage, kind, module))
        tree = trees.setdefault(root_net, [driver[0] if driver else "port", len(loads), length, Counter()])
        tree[3][stage] += 1

    print(f"repair buffers in the routed netlist: {len(final)}")
    print("stage            name       buffers  median tree loads  median tree HPWL um")
    for (stage, prefix), row in sorted(rows.items(), key=lambda item: [s for s, _ in stages].index(item[0][0])):
        print(f"{stage:16} {prefix:10} {row[0]:7d}  {statistics.median(row[1]):17.0f}  "
              f"{statistics.median(row[3]):19.1f}")
    print()

    for title, edges, counts in (("loads of the repaired tree", FANOUT_EDGES, fanout_bucket),
                                 ("HPWL of the repaired tree, um", LENGTH_EDGES, length_bucket)):
        labels = [bucket_label(i, edges) for i in range(len(edges) + 1)]
        print(f"{title:16} " + "  ".join(f"{label:>9}" for label in labels))
        for name, _ in stages:
            values = [counts[(name, i)] for i in range(len(edges) + 1)]
            if sum(values):
                print(f"{name:16} " + "  ".join(f"{value:9d}" for value in values))
        print()

    kinds = ["crossbar port bus", "SRAM data or address pins", "high fanout (32 or more)",
             "bit of a 512-bit bus", "other"]
    print("stage            " + "  ".join(f"{kind[:22]:>22}" for kind in kinds))
    for name, _ in stages:
        counts = Counter()
        for (stage, _), row in rows.items():
            if stage == name:
                counts.update(row[5])
        if counts:
            print(f"{name:16} " + "  ".join(f"{counts[kind]:22d}" for kind in kinds))
    print()

    print(f"repaired trees: {len(trees)}; the 12 with most repair buffers")
    print("root net                      driver                                          loads  HPWL um  buffers by stage")
    for net, (driver, loads, length, counts) in sorted(trees.items(), key=lambda item: -sum(item[1][3].values()))[:12]:
        print(f"{net[:29]:29} {driver[:47]:47} {loads:6d}  {length:7.1f}  "
              + ", ".join(f"{stage} {count}" for stage, count in counts.items()))
    print()

    print("driving module of the repaired tree (top 12)")
    for module, count in Counter(module for _, _, module in detail).most_common(12):
        print(f"  {module:40} {count:6d}")
    print()

    regions = ["west arm, under the notch", "north arm, east of the notch", "body, southeast of the corner"]
    print(f"die {die_width:.1f} x {die_height:.1f} um, inner corner at ({corner_x:.1f}, {corner_y:.1f})")
    print("region                           " + "  ".join(f"{name[:14]:>14}" for name, _ in stages)
          + "  repair per 1000 cells")
    for name in regions:
        counts = [by_region[(stage, name)] for stage, _ in stages]
        print(f"{name:32} " + "  ".join(f"{count:14d}" for count in counts)
              + f"  {1000 * sum(counts) / all_by_region[name]:21.1f}")
    total_near = sum(near_corner.values())
    print(f"within {arguments.corner_radius:.0f} um of the inner corner: {total_near} repair buffers of "
          f"{all_near_corner} placed cells ({1000 * total_near / max(1, all_near_corner):.1f} per 1000; "
          f"die-wide {1000 * len(final) / sum(all_by_region.values()):.1f}); by stage "
          + ", ".join(f"{stage} {count}" for stage, count in near_corner.items())
          + "; by net kind " + ", ".join(f"{kind} {count}" for kind, count in kinds_near_corner.most_common()))


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, KeyError, StopIteration) as error:
        fail("repair buffers", error)
