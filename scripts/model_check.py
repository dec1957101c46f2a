#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict


MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PLATFORM_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def read_slacks(path):
    header = {}
    values = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#"):
                words = line[1:].split()
                header.update(zip(words[::2], words[1::2]))
                continue
            if not line.strip():
                continue
            port, setup, hold = line.split()
            values[port] = (setup, hold)
    return header, values


def check_header(path, header, side, mode, corner):
    """Refuse a slack file that another side, mode or corner wrote."""
    expected = {"side": side, "mode": mode, "corner": PLATFORM_CORNERS[corner]}
    for key, value in expected.items():
        if header.get(key) != value:
            raise ValueError(f"{path} has {key} {header.get(key, 'missing')}, not {value}")
    if side == "model" and header.get("library") != f"lilac_frm_{mode}_{corner}":
        raise ValueError(f"{path} timed library {header.get('library', 'missing')}, not lilac_frm_{mode}_{corner}")


def number(text):
    return None if text == "-" else float(text)


def group_of(port):
    return re.sub(r"\[\d+\]", "", port)


def compare(mode, corner, flat_path, model_path, tolerance):
    """Return report lines and the count of faults for one mode and corner."""
    flat_header, flat = read_slacks(flat_path)
    model_header, model = read_slacks(model_path)
    check_header(flat_path, flat_header, "flat", mode, corner)
    check_header(model_path, model_header, "model", mode, corner)
    name = f"{mode} {corner}"
    lines = [name]
    faults = 0

    missing = sorted(set(flat) ^ set(model))
    for port in missing:
        side = "flat" if port in flat else "model"
        lines.append(f"  fault: {port} is listed on the {side} side only")
        faults += 1

    compared = 0
    largest = 0.0
    differences = defaultdict(list)
    one_sided = defaultdict(list)
    for port in sorted(set(flat) & set(model)):
        clock = port.endswith(":clock")
        for index, kind in enumerate(("setup", "hold")):
            flat_value = number(flat[port][index])
            model_value = number(model[port][index])
            if flat_value is None and model_value is None:
                continue
            key = (group_of(port), "arrival " + ("late" if index == 0 else "early") if clock else kind)
            if flat_value is None or model_value is None:
                one_sided[key].append((port, "flat" if model_value is None else "model"))
                continue
            compared += 1
            difference = model_value - flat_value
            if abs(difference) <= tolerance:
                largest = max(largest, abs(difference))
                continue
            differences[key].append((difference, port))

    lines.append(f"  arcs compared {compared}, largest difference within {tolerance:.1f} ps: {largest:.2f} ps")
    if compared == 0:
        lines.append("  fault: no arc was compared")
        faults += 1

    # A model that shows more slack than the flat netlist hides a miss at the
    # top, so that is a fault. Less slack is listed only.
    for (group, kind), entries in sorted(differences.items()):
        entries.sort()
        low, high = entries[0][0], entries[-1][0]
        if kind.startswith("arrival"):
            verdict = "fault"
        elif low > 0:
            verdict = "fault, model optimistic"
        elif high < 0:
            verdict = "model pessimistic"
        else:
            verdict = "fault, model optimistic at some ports"
        if verdict.startswith("fault"):
            faults += len(entries)
        example = entries[0][1] if abs(low) >= abs(high) else entries[-1][1]
        lines.append(f"  {group} {kind}: {len(entries)} {'port differs' if len(entries) == 1 else 'ports differ'} by {low:+.2f} to {high:+.2f} ps"
                     f" (model less flat), such as {example}: {verdict}")

    for (group, kind), entries in sorted(one_sided.items()):
        sides = sorted({side for _, side in entries})
        lines.append(f"  {group} {kind}: {len(entries)} {'port' if len(entries) == 1 else 'ports'} timed on the {' and '.join(sides)} side only,"
                     f" such as {entries[0][0]}: fault")
        faults += len(entries)

    lines.append(f"{name}: {'MISS' if faults else 'pass'}")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("checks", nargs="+", help="MODE:CORNER:FLAT_FILE:MODEL_FILE")
    arguments = parser.parse_args()

    lines = []
    total = 0

    # Every mode must have a model at every corner, and each one a check.
    entries = {}
    for entry in arguments.checks:
        mode, corner, flat_path, model_path = entry.split(":")
        entries[(mode, corner)] = (flat_path, model_path)
    for mode in MODES:
        for corner in CORNERS:
            model_file = os.path.join(arguments.handoff, f"lilac_frm_{mode}_{corner}.lib")
            if not os.path.isfile(model_file) or os.path.getsize(model_file) == 0:
                lines.append(f"{mode} {corner}: fault: the model {model_file} is missing")
                total += 1
            if (mode, corner) not in entries:
                lines.append(f"{mode} {corner}: fault: no check was run")
                total += 1
    if total:
        lines.append("")

    for (mode, corner), (flat_path, model_path) in entries.items():
        try:
            check_lines, faults = compare(mode, corner, flat_path, model_path, arguments.tolerance)
        except (OSError, ValueError, KeyError) as error:
            check_lines, faults = [f"{mode} {corner}: could not compare ({error})"], 1
        lines += check_lines + [""]
        total += faults

    lines.append(f"model_check: {'MISS' if total else 'pass'}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
