#!/usr/bin/env python3

import argparse
import os
import re
import statistics
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("layout picture: the klayout Python module is missing, run this script with $PYTHON_EXE")


DBU = 0.001
MARGIN = 6.0
UNIT_TEXT = 5.5
NEIGHBOUR = 90.0
MACRO_TEXT = 4.5

NEUTRAL = 0xc4c4c4
MACRO_FILL = 0xf4f4f4
INK = 0x000000

# Kelly's colours of maximum contrast, without white, black and grey
PALETTE = [
    0xbe0032, 0x0067a5, 0x008856, 0xf38400, 0x875692, 0xf3c300, 0x882d17, 0xa1caf1,
    0x8db600, 0xe68fac, 0x2b3d26, 0xf6a600, 0x604e97, 0xc2b280, 0xb3446c, 0xdcd300,
    0x654522, 0xf99379, 0xe25822,
]

# Words of a macro instance name that go into its label
MACRO_WORDS = {
    "u_forward_buffer": "fwd",
    "u_reverse_buffer": "rev",
    "g_memory": "bank",
    "g_table": "table",
    "u_descriptors": "desc",
}

COMPONENT_CLAUSES = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}


class InputError(Exception):
    pass


# LEF

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        in_pins = False
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    in_pins = False
                    masters[name] = {"size": None, "class": ""}
                elif name is None:
                    continue
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
                elif words[0] in ("PIN", "OBS"):
                    in_pins = True
                elif words[0] == "SIZE" and not in_pins:
                    try:
                        masters[name]["size"] = (float(words[1]), float(words[3]))
                    except (ValueError, IndexError):
                        raise InputError(f"{path}:{number}: cannot parse SIZE: {line.strip()}")
                elif words[0] == "CLASS" and not in_pins and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
    return masters


# DEF

def statements(file, first_number):
    text = ""
    start = first_number
    for number, line in enumerate(file, first_number):
        words = line.split()
        if words[:2] == ["END", "COMPONENTS"]:
            if text:
                yield start, text.split()
            yield number, words
            return
        if not text:
            start = number
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield start, text.split()
            text = ""


def parse_component(words):
    if len(words) < 4 or words[0] != "-" or words[-1] != ";":
        raise ValueError("expected '- NAME MASTER ... ;'")
    name, master = words[1], words[2]
    placement = None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+" or index + 1 >= len(words) - 1:
            raise ValueError(f"unexpected '{words[index]}'")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            point = words[index + 2:index + 7]
            if len(point) < 5 or point[0] != "(" or point[3] != ")":
                raise ValueError(f"bad {keyword} location")
            placement = (int(point[1]), int(point[2]), point[4])
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif keyword == "PROPERTY":
            index += 2
            while index < len(words) - 1 and words[index] != "+":
                index += 1
        elif keyword in COMPONENT_CLAUSES:
            index += 2 + COMPONENT_CLAUSES[keyword]
        else:
            raise ValueError(f"unknown clause '+ {keyword}'")
    if index != len(words) - 1:
        raise ValueError("clause runs past the end of the statement")
    return name, master, placement


def read_def(path):
    units = None
    divider = "/"
    die = None
    components = []
    expected = None
    with open(path) as file:
        die_text = ""
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            elif words[0] == "DIVIDERCHAR" and len(words) > 1:
                divider = words[1].strip('"')
            elif words[0] == "DIEAREA" or die_text:
                die_text += " " + line.strip()
                if die_text.rstrip().endswith(";"):
                    numbers = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)
                    die = [(int(x), int(y)) for x, y in numbers]
                    die_text = ""
            elif words[0] == "COMPONENTS":
                expected = int(words[1])
                break
        if units is None or not die:
            raise InputError(f"{path}: no UNITS or DIEAREA before COMPONENTS")
        if expected is None:
            raise InputError(f"{path}: no COMPONENTS section")

        for start, words in statements(file, number + 1):
            if words[:2] == ["END", "COMPONENTS"]:
                break
            try:
                components.append(parse_component(words))
            except (ValueError, IndexError) as error:
                raise InputError(f"{path}:{start}: cannot parse component ({error}): {' '.join(words)[:200]}")
        else:
            raise InputError(f"{path}: COMPONENTS section has no END")

    if len(components) != expected:
        raise InputError(f"{path}: COMPONENTS declares {expected} but {len(components)} were read")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    scale = 1.0 / (units * DBU)
    die = [(round(x * scale), round(y * scale)) for x, y in die]
    scaled = []
    for name, master, placement in components:
        if placement:
            x, y, orient = placement
            placement = (round(x * scale), round(y * scale), orient)
        scaled.append((name, master, placement))
    return die, divider, scaled


# GEOMETRY

def footprint(master, placement):
    width, height = (round(size / DBU) for size in master["size"])
    x, y, orient = placement
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def unit_of(name, divider):
    parts = re.split("[.%s]" % re.escape(divider), name, maxsplit=1)
    return parts[0] if len(parts) == 2 and parts[0].startswith("u_") else None


def macro_label(name):
    words = []
    for part in name.replace("\\", "").split("."):
        match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", part)
        if match and match.group(1) in MACRO_WORDS:
            words.append(MACRO_WORDS[match.group(1)])
            if match.group(2) is not None:
                words.append(match.group(2))
    return " ".join(words) if words else name.replace("\\", "")


def text_region(text, height):
    generator = db.TextGenerator.default_generator()
    # The stock font has a 0.7 um cap height at magnification 1.
    return generator.text(text.upper(), DBU, height / 0.7)


def fitted_text(text, box, largest):
    region = text_region(text, 1.0)
    span = region.bbox()
    across = min(box.width() * 0.92 / span.width(), box.height() * 0.7 / span.height())
    along = min(box.height() * 0.85 / span.width(), box.width() * 0.7 / span.height())
    across, along = min(largest, across), min(largest, along)
    rotate = along > 1.25 * across
    height = along if rotate else across
    region = text_region(text, height)
    if rotate:
        region = region.transformed(db.Trans(db.Trans.R90))
    span = region.bbox()
    return region.moved(box.center().x - span.center().x, box.center().y - span.center().y)


def upright(boxes):
    # Units strung along an edge (lanes, crossbar ports) get their label turned to run along them.
    xs = sorted(box.center().x for box in boxes)
    ys = sorted(box.center().y for box in boxes)
    width = xs[len(xs) * 9 // 10] - xs[len(xs) // 10]
    height = ys[len(ys) * 9 // 10] - ys[len(ys) // 10]
    return height > 3 * max(width, 1)


def place_label(region, taken, limit):
    span = region.bbox()
    edge = limit.bbox()
    margin = round(0.8 / DBU)
    turned = span.height() > span.width()
    thickness, length = sorted((span.width(), span.height()))
    steps = [round(thickness * 0.5) * k for k in range(-30, 31)]
    slides = [round(length / 8) * k for k in range(-10, 11)]
    candidates = set()
    for step in steps:
        for slide in slides:
            dx, dy = (step, slide) if turned else (slide, step)
            plate = span.moved(dx, dy).enlarged(margin, margin)
            dx += max(edge.left - plate.left, 0) - max(plate.right - edge.right, 0)
            dy += max(edge.bottom - plate.bottom, 0) - max(plate.top - edge.top, 0)
            candidates.add((dx, dy))
    for dx, dy in sorted(candidates, key=lambda move: (move[0] ** 2 + move[1] ** 2, move)):
        plate = span.moved(dx, dy).enlarged(margin, margin)
        corners = (plate.p1, plate.p2, db.Point(plate.left, plate.top), db.Point(plate.right, plate.bottom))
        if all(limit.inside(corner) for corner in corners) and not any(plate.overlaps(other) for other in taken):
            taken.append(plate)
            return region.moved(dx, dy), plate
    plate = span.enlarged(margin, margin)
    taken.append(plate)
    return region, plate


def colour_distance(first, second):
    red, green, blue = ((first >> shift & 0xff) - (second >> shift & 0xff) for shift in (16, 8, 0))
    mean = ((first >> 16) + (second >> 16)) / 2
    return ((2 + mean / 256) * red * red + 4 * green * green + (2 + (255 - mean) / 256) * blue * blue) ** 0.5


def assign_colours(units, centres, sizes):
    # Neighbouring units take the most different colours left, largest units first.
    colours = {}
    free = list(PALETTE)
    for unit in sorted(units, key=lambda unit: -sizes[unit]):
        neighbours = [colours[other] for other in colours
                      if centres[unit].distance(centres[other]) < NEIGHBOUR / DBU]
        best = max(free, key=lambda colour: min((colour_distance(colour, other) for other in neighbours), default=0))
        colours[unit] = best
        free.remove(best)
    return colours


# DRAWING

def add_layer(view, layout, layer, fill, frame=None, width=1, hollow=False):
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = fill
    properties.frame_color = fill if frame is None else frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def draw(die, divider, components, masters, output, width, min_cells):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("picture")
    next_layer = iter(range(1, 1000))

    def new_layer():
        return layout.layer(next(next_layer), 0)

    # Sort cells into units
    cells = {}
    loose = []
    macros = []
    for name, master_name, placement in components:
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            raise InputError(f"no LEF MACRO with a SIZE for master {master_name} (instance {name})")
        if placement is None:
            continue
        kind = master["class"]
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP") or kind.startswith("ENDCAP"):
            continue
        box = footprint(master, placement)
        if kind.startswith("BLOCK"):
            macros.append((name, box))
            continue
        unit = unit_of(name, divider)
        if unit:
            cells.setdefault(unit, []).append(box)
        else:
            loose.append(box)
    for unit in [unit for unit, boxes in cells.items() if len(boxes) < min_cells]:
        loose.extend(cells.pop(unit))

    centres = {}
    for unit, boxes in cells.items():
        centres[unit] = db.Point(int(statistics.median(box.center().x for box in boxes)),
                                 int(statistics.median(box.center().y for box in boxes)))
    units = sorted(cells)
    if len(units) > len(PALETTE):
        raise InputError(f"{len(units)} units but only {len(PALETTE)} colours, raise --min-cells")
    colours = assign_colours(units, centres, {unit: len(cells[unit]) for unit in units})

    # Shapes
    outline = db.Polygon([db.Point(x, y) for x, y in die])
    loose_layer = new_layer()
    for box in loose:
        top.shapes(loose_layer).insert(box)
    unit_layers = {}
    for unit in units:
        unit_layers[unit] = new_layer()
        for box in cells[unit]:
            top.shapes(unit_layers[unit]).insert(box)
    macro_layer = new_layer()
    die_layer = new_layer()
    plate_layer = new_layer()
    text_layer = new_layer()
    top.shapes(die_layer).insert(outline)

    taken = []
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        top.shapes(text_layer).insert(fitted_text(macro_label(name), box, MACRO_TEXT))
        taken.append(box)
    swatch_layers = {}
    swatch = round(UNIT_TEXT / DBU)
    gap = round(1.0 / DBU)
    # Labels along an edge have the least room, so they are placed first.
    for unit in sorted(units, key=lambda unit: (not upright(cells[unit]), -len(cells[unit]))):
        region = text_region(unit[2:], UNIT_TEXT)
        span = region.bbox()
        key = db.Box(span.left - swatch - gap, span.bottom, span.left - gap, span.bottom + swatch)
        region = region + db.Region(key)
        if upright(cells[unit]):
            region = region.transformed(db.Trans(db.Trans.R90))
            key = key.transformed(db.Trans(db.Trans.R90))
        span = region.bbox()
        shift = centres[unit] - span.center()
        region, plate = place_label(region.moved(shift), taken, outline)
        key = key.moved(shift + (region.bbox().p1 - span.moved(shift).p1))
        swatch_layers[unit] = new_layer()
        top.shapes(swatch_layers[unit]).insert(key)
        top.shapes(plate_layer).insert(plate)
        top.shapes(text_layer).insert(region - db.Region(key))

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    add_layer(view, layout, loose_layer, NEUTRAL)
    for unit in units:
        add_layer(view, layout, unit_layers[unit], colours[unit])
    add_layer(view, layout, macro_layer, MACRO_FILL, INK, width=2)
    add_layer(view, layout, die_layer, INK, width=2, hollow=True)
    add_layer(view, layout, plate_layer, 0xffffff, 0x808080)
    for unit in units:
        add_layer(view, layout, swatch_layers[unit], colours[unit], INK)
    add_layer(view, layout, text_layer, INK)

    extent = outline.bbox().to_dtype(DBU).enlarged(MARGIN, MARGIN)
    height = round(width * extent.height() / extent.width())
    view.save_image_with_options(output, width, height, 0, 2, 0, extent, False)
    if not os.path.isfile(output):
        raise InputError(f"no image written to {output}")
    return {unit: (len(cells[unit]), colours[unit], centres[unit].to_dtype(DBU)) for unit in units}, len(loose), len(macros)


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF as a floorplan picture coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="image width in pixels")
    parser.add_argument("--min-cells", type=int, default=50, help="units with fewer cells are drawn in grey")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            sys.exit(f"layout picture: no such file: {path}")
    folder = os.path.dirname(os.path.abspath(arguments.out))
    if not os.path.isdir(folder):
        sys.exit(f"layout picture: no such folder: {folder}")

    try:
        masters = read_lef(arguments.lef)
        die, divider, components = read_def(arguments.def_file)
        counts, loose, macros = draw(die, divider, components, masters, arguments.out, arguments.width,
                                       arguments.min_cells)
    except InputError as error:
        sys.exit(f"layout picture: {error}")

    for unit, (count, colour, centre) in counts.items():
        print(f"{unit:24} {count:7}  #{colour:06x}  {centre.x:6.1f} {centre.y:6.1f}")
    print(f"{'other cells':24} {loose:7}")
    print(f"{'macros':24} {macros:7}")
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
