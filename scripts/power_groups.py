#!/usr/bin/env python3
"""Cells, area and workload power of the routed layout by kind of cell."""

import argparse
import re
import statistics
import sys
import tomllib

from layout_files import InputError, fail, open_text, read_activity, read_lef, read_netlist, read_power_table

KINDS = ["logic", "registers", "clock gates", "clock tree cells", "hold buffers", "other repair buffers",
         "port buffers", "receive delay cells", "scan buffers", "tie cells"]
OTHER_KINDS = ["tap and end cells", "fill and decap", "SRAM macros"]


# CELL KINDS
# The same rules as the cell kinds check of the layout flow, so the counts
# can be held against its report.
def passes_signal(master):
    return re.match(r"(BUF|INV|CKINV|HB)", master) is not None


def clock_network(netlist):
    """Cells that carry a clock, and the clock gates that each register sits behind."""
    clock_cells = set()
    gates_of = {}
    pending = [(net, ()) for net in netlist.inputs if net.endswith("_clk")]
    if not pending:
        raise InputError("no clock input port")
    seen = set()
    while pending:
        net, gates = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.masters[instance]
            if passes_signal(master):
                clock_cells.add(instance)
                output = netlist.pins[instance].get("Y")
                if output:
                    pending.append((output, gates))
            elif master.startswith("ICG") and pin == "CLK":
                output = netlist.pins[instance].get("GCLK")
                if output:
                    pending.append((output, gates + (instance,)))
            elif pin == "CLK" and is_register(master):
                gates_of[instance] = gates
    return clock_cells, gates_of


def is_register(master):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", master) is not None


def cell_kind(name, master, lef_class, clock_cells):
    if lef_class == "BLOCK":
        return "SRAM macros"
    if re.match(r"(FILLER|DECAP)", master):
        return "fill and decap"
    if master.startswith("TAPCELL"):
        return "tap and end cells"
    if not re.search(r"_ASAP7_75t_(R|L|SL)$", master):
        return None
    if master.startswith("ICG"):
        return "clock gates"
    if is_register(master):
        return "registers"
    if name in clock_cells:
        return "clock tree cells"
    if master.startswith("TIE"):
        return "tie cells"
    buffer = passes_signal(master)
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers" if buffer else None
    if re.fullmatch(r"(rebuffer|load_slew|wire)\d+", name):
        return "other repair buffers" if buffer else None
    if re.search(r"_port\d*$", name):
        return "port buffers" if master.startswith("BUF") else None
    if re.fullmatch(r"rx_[ab]_data_\d+_delay_\d+", name):
        return "receive delay cells" if re.match(r"(HB|BUF)", master) else None
    if re.match(r"scan_(en|out)_buffer_", name) or re.fullmatch(r"rx_[ab]_gate_enable_\d+", name):
        return "scan buffers" if master.startswith("BUF") else None
    if re.fullmatch(r"_\d+_", name) or re.fullmatch(r"remap\d+", name) or "." in name:
        return "logic"
    return None


def lef_classes(paths):
    classes = {}
    for path in paths:
        text = open_text(path).read()
        for name, kind in re.findall(r"^MACRO (\S+)\s*\n(?:.*\n)*?\s*CLASS (\w+)", text, re.M):
            classes.setdefault(name, kind)
    return classes


# MACRO LIBERTY
def clock_pin_energy(path):
    """Cell name and the mean rise and fall energy (pJ) of each clock pin."""
    text = open_text(path).read()
    cell = re.search(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)
    if not cell:
        raise InputError(f"{path}: no cell")
    energies = {}
    for pin, body in re.findall(r"pin\((\w*clk)\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\()", text, re.S):
        rise = re.search(r"rise_power\(\w+\)\s*\{\s*index_1[^;]*;\s*values \(\"([\d.]+)", body)
        fall = re.search(r"fall_power\(\w+\)\s*\{\s*index_1[^;]*;\s*values \(\"([\d.]+)", body)
        if not rise or not fall:
            raise InputError(f"{path}: no clock energy on pin {pin}")
        energies[pin] = (float(rise.group(1)) + float(fall.group(1))) / 2
    if not energies:
        raise InputError(f"{path}: no clock pin")
    return cell.group(1), energies


def table(title, header, rows, formats):
    print(title)
    widths = [max(len(header[i]), *(len(f.format(row[i])) for row in rows)) for i, f in enumerate(formats)]
    print("  ".join(h.ljust(w) if i == 0 else h.rjust(w) for i, (h, w) in enumerate(zip(header, widths))))
    for row in rows:
        print("  ".join(f.format(v).ljust(w) if i == 0 else f.format(v).rjust(w)
                        for i, (f, v, w) in enumerate(zip(formats, row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off run")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--bank", type=int, default=64, help="registers that make a large gated bank")
    arguments = parser.parse_args()

    sizes, output_pins = read_lef(arguments.lef)
    classes = lef_classes(arguments.lef)
    netlist = read_netlist(arguments.netlist)
    netlist.connect(output_pins)
    power = read_power_table(arguments.power)
    activity = read_activity(arguments.activity)
    with open(arguments.limits, "rb") as limits_file:
        stated_mw = tomllib.load(limits_file)["power"]["macro_mw"]
    clock_energy = dict(clock_pin_energy(path) for path in arguments.macro_liberty)

    clock_cells, gates_of = clock_network(netlist)
    kind_of = {}
    unknown = []
    for name, master in netlist.masters.items():
        if master not in sizes:
            raise InputError(f"no LEF for {master}")
        kind = cell_kind(name, master, classes.get(master), clock_cells)
        if kind is None:
            unknown.append(f"{name} ({master})")
        kind_of[name] = kind
    if unknown:
        raise InputError(f"{len(unknown)} cells of no known kind, such as {', '.join(unknown[:5])}")
    missing = [name for name in netlist.masters if name not in power]
    extra = [name for name in power if name not in netlist.masters]
    if missing or extra:
        raise InputError(f"power table and netlist differ: {len(missing)} cells without power "
                         f"({missing[:3]}), {len(extra)} rows of no cell ({extra[:3]})")

    # CELLS AND AREA
    count = {kind: 0 for kind in KINDS + OTHER_KINDS}
    area = {kind: 0.0 for kind in KINDS + OTHER_KINDS}
    for name, master in netlist.masters.items():
        width, height = sizes[master]
        count[kind_of[name]] += 1
        area[kind_of[name]] += width * height
    placed = sum(count[kind] for kind in KINDS)
    placed_area = sum(area[kind] for kind in KINDS)
    rows = [(kind, count[kind], 100 * count[kind] / placed, area[kind], 100 * area[kind] / placed_area)
            for kind in KINDS]
    rows.append(("placed cells", placed, 100.0, placed_area, 100.0))
    rows += [(kind, count[kind], 0.0, area[kind], 0.0) for kind in OTHER_KINDS]
    table("cells and area by kind", ["kind", "cells", "share %", "area um2", "area %"], rows,
          ["{}", "{}", "{:.1f}", "{:.1f}", "{:.1f}"])

    # REGISTER CLOCK PINS
    # The table gives one internal figure per register. Registers whose
    # outputs never toggle in the workload spend theirs on the clock pin
    # alone, so their energy per clock edge, per master, prices the clock
    # pin of every register of that master.
    def rate(pin):
        if pin not in activity:
            raise InputError(f"no activity for {pin}")
        return activity[pin][0]

    registers = [name for name, kind in kind_of.items() if kind == "registers"]
    quiet = {}
    for name in registers:
        outputs = [pin for pin in netlist.pins[name] if pin in output_pins[netlist.masters[name]]]
        clock_rate = rate(f"{name}.CLK")
        if clock_rate > 0 and all(rate(f"{name}.{pin}") == 0 for pin in outputs) and rate(f"{name}.D") == 0:
            quiet.setdefault(netlist.masters[name], []).append(power[name][1] / clock_rate)
    register_clock_w = {}
    unpriced = []
    for name in registers:
        master = netlist.masters[name]
        if master not in quiet:
            unpriced.append(master)
            continue
        energy = statistics.median(quiet[master])
        register_clock_w[name] = min(power[name][1], energy * rate(f"{name}.CLK"))
    priced = len(register_clock_w) / len(registers)

    # POWER BY GROUP
    groups = ["SRAM Liberty pin power", "clock tree cells", "clock gates", "register clock pins", "registers",
              "logic", "hold buffers", "other repair buffers", "receive delay cells", "scan buffers",
              "port buffers", "tie cells", "tap and end cells", "fill and decap"]
    totals = {group: [0.0, 0.0, 0.0] for group in groups}
    for name, (master, internal, switching, leakage) in power.items():
        kind = kind_of[name]
        group = "SRAM Liberty pin power" if kind == "SRAM macros" else kind
        if name in register_clock_w:
            totals["register clock pins"][0] += register_clock_w[name]
            internal -= register_clock_w[name]
        totals[group][0] += internal
        totals[group][1] += switching
        totals[group][2] += leakage
    macros = [name for name, kind in kind_of.items() if kind == "SRAM macros"]
    stated = sum(stated_mw[netlist.masters[name]] for name in macros)
    table_mw = sum(sum(values) for values in totals.values()) * 1e3
    total_mw = table_mw + stated

    rows = [("SRAM stated power (limits)", 0.0, 0.0, 0.0, stated, 100 * stated / total_mw)]
    for group in groups:
        internal, switching, leakage = (value * 1e3 for value in totals[group])
        row_total = internal + switching + leakage
        rows.append((group, internal, switching, leakage, row_total, 100 * row_total / total_mw))
    rows.append(("total", *(sum(row[i] for row in rows) for i in range(1, 5)), 100.0))
    table("power at TT on the workload, mW", ["group", "internal", "switching", "leakage", "total", "share %"],
          rows, ["{}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.3f}", "{:.1f}"])
    clock_total = sum(sum(totals[group]) for group in ("clock tree cells", "clock gates", "register clock pins"))
    print(f"clock network (tree cells, clock gates, register clock pins): {clock_total * 1e3:.3f} mW")
    print(f"register clock pins priced from {sum(len(v) for v in quiet.values())} quiet registers of "
          f"{len(quiet)} masters; {100 * priced:.1f}% of the registers priced"
          + (f", unpriced masters {sorted(set(unpriced))}" if unpriced else ""))
    for master in sorted(quiet):
        print(f"  {master}: {statistics.median(quiet[master]) * 1e15:.2f} fJ per clock toggle "
              f"({len(quiet[master])} quiet registers)")
    print()

    # SRAMS
    rows = []
    for name in sorted(macros):
        master = netlist.masters[name]
        _, internal, switching, leakage = power[name]
        energies = clock_energy.get(master)
        if energies is None:
            raise InputError(f"no Liberty for {master}")
        clock_w = sum(energy * 1e-12 * rate(f"{name}.{pin}") for pin, energy in energies.items())
        enables = []
        for pin in ("ce_in", "we_in", "wen_in", "ren_in"):
            if f"{name}.{pin}" in activity:
                enables.append(f"{pin} {100 * activity[f'{name}.{pin}'][1]:.2f}%")
        if not enables:
            raise InputError(f"no enable activity for {name}")
        rows.append((name, master, stated_mw[master], internal * 1e3, clock_w * 1e3, switching * 1e3,
                     leakage * 1e3, ", ".join(enables)))
    table("SRAMs: stated power, Liberty pin power (mW) and enable duty",
          ["instance", "master", "stated", "internal", "of it clock", "switching", "leakage", "duty"], rows,
          ["{}", "{}", "{:.1f}", "{:.3f}", "{:.3f}", "{:.4f}", "{:.3f}", "{}"])

    # GATED BANKS
    gated = sum(1 for name in registers if gates_of.get(name))
    bank = {}
    for name in registers:
        for gate in gates_of.get(name, ()):
            bank[gate] = bank.get(gate, 0) + 1
    print(f"registers behind a clock gate: {gated} of {len(registers)} ({100 * gated / len(registers):.1f}%); "
          f"registers on no traced clock: {len(registers) - len(gates_of)}")
    gates = [name for name, kind in kind_of.items() if kind == "clock gates"]
    large = sorted((name for name in gates if bank.get(name, 0) >= arguments.bank),
                   key=lambda name: (-bank[name], name))
    rows = []
    for name in large:
        enable = activity.get(f"{name}.ENA")
        if enable is None:
            raise InputError(f"no activity for {name}.ENA")
        rows.append((name, netlist.masters[name], bank[name], 100 * enable[1]))
    weighted = sum(row[2] * row[3] for row in rows) / max(1, sum(row[2] for row in rows))
    table(f"clock gates with {arguments.bank} or more registers, by register count "
          f"({len(large)} of {len(gates)} gates)",
          ["clock gate", "master", "registers", "enabled %"], rows, ["{}", "{}", "{}", "{:.2f}"])
    print(f"enabled share weighted by registers over these banks: {weighted:.2f}%")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, KeyError) as error:
        fail("power groups", error)
