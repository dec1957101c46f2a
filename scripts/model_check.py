#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def read_slacks(path):
    values = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            port, setup, hold = line.split()
            values[port] = (setup, hold)
    return values


def number(text):
    return None if text == "-" else float(text)


def group_of(port):
    return re.sub(r"\[\d+\]", "", port)


def compare(corner, flat_path, model_path, tolerance):
    """Return report lines and the count of faults for one corner."""
    flat = read_slacks(flat_path)
    model = read_slacks(model_path)
    lines = [f"corner {corner}"]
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

    lines.append(f"corner {corner}: {'MISS' if faults else 'pass'}")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("corners", nargs="+", help="CORNER:FLAT_FILE:MODEL_FILE")
    arguments = parser.parse_args()

    lines = []
    total = 0
    for entry in arguments.corners:
        corner, flat_path, model_path = entry.split(":")
        try:
            corner_lines, faults = compare(corner, flat_path, model_path, arguments.tolerance)
        except (OSError, ValueError) as error:
            corner_lines, faults = [f"corner {corner}: could not compare ({error})"], 1
        lines += corner_lines + [""]
        total += faults

    lines.append(f"model_check: {'MISS' if total else 'pass'}")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
