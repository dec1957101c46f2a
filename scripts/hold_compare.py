#!/usr/bin/env python3
import argparse
import statistics
import sys
from collections import defaultdict

CLASSES = ["scan link", "port input", "port output", "SRAM pin", "through a clock gate", "register to register"]


# SIGN-OFF FACTS
# Hold slack of every endpoint and the clock arrival at every register clock
# pin, as sign-off's timing step lists them for one mode and corner (ns).
def read_signoff(path):
    slacks = {}
    starts = {}
    sinks = {}
    references = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                end = fields[5]
                slack = float(fields[4]) * 1000
                if end not in slacks or slack < slacks[end]:
                    slacks[end] = slack
                    starts[end] = fields[6]
            elif fields[0] == "sink":
                sinks[fields[2]] = float(fields[3]) * 1000
            elif fields[0] == "nearest":
                clock, pin = fields[1].split(",", 1)
                references[clock] = pin
    return slacks, starts, sinks, references


# FLOW FACTS
# The flow's own session on the same layout (ps).
def read_flow(path):
    slacks = {}
    focus = {}
    references = {}
    arrivals = defaultdict(dict)
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                slacks[fields[1]] = float(fields[3])
            elif fields[0] == "focus":
                (end, start, launch, capture, start_master, start_clock, start_gated,
                 end_master, end_clock, end_gated, arrival, required, slack) = fields[1:]
                focus[end] = {
                    "start": start, "launch": launch, "capture": capture,
                    "start_master": start_master, "start_clock": number(start_clock),
                    "start_gated": start_gated == "1", "end_master": end_master,
                    "end_clock": number(end_clock), "end_gated": end_gated == "1",
                    "arrival": float(arrival), "required": float(required), "slack": float(slack),
                }
            elif fields[0] == "reference":
                references[fields[1]] = fields[2]
            elif fields[0] == "arrival":
                arrivals[fields[1]][fields[2]] = number(fields[3])
    return slacks, focus, references, arrivals


def number(text):
    return None if text in ("-", "") else float(text)


def clock_pin(pin):
    return pin.rsplit("/", 1)[0] + "/CLK" if "/" in pin else None


def path_class(end, record):
    if record["start_master"] == "port":
        return "port input"
    if record["end_master"] == "port":
        return "port output"
    if record["start_master"].startswith("fake") or record["end_master"].startswith("fake"):
        return "SRAM pin"
    if end.endswith("/SI"):
        return "scan link"
    if record["start_gated"] or record["end_gated"]:
        return "through a clock gate"
    return "register to register"


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--flow", required=True, help="facts of the flow's session")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the mode at FF")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--extra", help="further endpoints, the worst of each class at sign-off")
    parser.add_argument("--rows", help="file for the per-endpoint table")
    arguments = parser.parse_args()

    signoff_slacks, signoff_starts, sinks, signoff_references = read_signoff(arguments.signoff)
    flow_slacks, focus, flow_references, arrivals = read_flow(arguments.flow)
    if not signoff_slacks or not flow_slacks:
        sys.exit("hold compare: a side has no hold slacks")

    # ENDPOINTS
    # The worst of each side, both timed on both sides.
    worst_signoff = sorted(signoff_slacks, key=signoff_slacks.get)[:arguments.count]
    worst_flow = sorted(flow_slacks, key=flow_slacks.get)[:arguments.count]
    extra = []
    if arguments.extra:
        with open(arguments.extra) as names:
            extra = [line.strip() for line in names if line.strip()]
    chosen = list(dict.fromkeys(worst_signoff + worst_flow + extra))
    missing = [end for end in chosen if end not in flow_slacks or end not in signoff_slacks or end not in focus]

    rows = []
    for end in chosen:
        if end in missing:
            continue
        record = focus[end]
        signoff_launch = sinks.get(clock_pin(record["start"])) if record["start_master"] not in ("port",) else None
        signoff_capture = sinks.get(clock_pin(end)) if record["end_master"] != "port" else None
        gap = flow_slacks[end] - signoff_slacks[end]
        launch_delta = None
        capture_delta = None
        if signoff_launch is not None and record["start_clock"] is not None:
            launch_delta = record["start_clock"] - signoff_launch
        if signoff_capture is not None and record["end_clock"] is not None:
            capture_delta = record["end_clock"] - signoff_capture
        clock_part = None
        if launch_delta is not None and capture_delta is not None:
            clock_part = launch_delta - capture_delta
        rows.append({
            "end": end, "start": record["start"], "class": path_class(end, record),
            "gated": record["start_gated"] or record["end_gated"],
            "clocks": f"{record['launch']}>{record['capture']}",
            "flow": flow_slacks[end], "signoff": signoff_slacks[end], "gap": gap,
            "flow_launch": record["start_clock"], "signoff_launch": signoff_launch,
            "flow_capture": record["end_clock"], "signoff_capture": signoff_capture,
            "clock_part": clock_part,
            "rest": None if clock_part is None else gap - clock_part,
            "in_signoff_worst": end in worst_signoff, "in_flow_worst": end in worst_flow,
        })

    # SUMMARY
    print(f"mode {arguments.mode}: {len(worst_signoff)} worst of sign-off, {len(worst_flow)} worst of the flow,"
          f" {len(extra)} more by class, {len(chosen)} endpoints in all, {len(missing)} not timed on both sides")
    print("gap = flow slack less sign-off slack (ps); clock = launch less capture arrival difference")
    worst_rows = [row for row in rows if row["in_signoff_worst"] or row["in_flow_worst"]]
    for title, subset in (("the worst endpoints of either side", worst_rows), ("all endpoints compared", rows)):
        print(title)
        print(f"{'class':22} {'count':>5} {'gated':>5} {'median':>7} {'worst':>7} {'least':>7} {'within1':>7}"
              f" {'clock_med':>9} {'rest_med':>8}")
        for name in CLASSES + ["all"]:
            members = [row for row in subset if name in (row["class"], "all")]
            if not members:
                continue
            gaps = [row["gap"] for row in members]
            clocks = [row["clock_part"] for row in members if row["clock_part"] is not None]
            rests = [row["rest"] for row in members if row["rest"] is not None]
            print(f"{name:22} {len(members):5d} {sum(row['gated'] for row in members):5d}"
                  f" {statistics.median(gaps):7.1f} {max(gaps):7.1f} {min(gaps):7.1f}"
                  f" {sum(abs(gap) <= 1.0 for gap in gaps):7d}"
                  f" {text(statistics.median(clocks) if clocks else None):>9}"
                  f" {text(statistics.median(rests) if rests else None):>8}")
    for label, subset in (("sign-off's worst", [row for row in rows if row["in_signoff_worst"]]),
                          ("flow's worst", [row for row in rows if row["in_flow_worst"]])):
        if subset:
            print(f"{label}: {len(subset)}, worst flow slack {min(row['flow'] for row in subset):.1f},"
                  f" worst sign-off slack {min(row['signoff'] for row in subset):.1f},"
                  f" median gap {statistics.median(row['gap'] for row in subset):.1f}")

    # PORT REFERENCES
    print("port budget references (ps, midway clock arrival)")
    for clock in sorted(set(signoff_references) | set(flow_references)):
        ours = flow_references.get(clock, "-")
        theirs = signoff_references.get(clock, "-")
        print(f"  {clock}: flow {ours} (flow {arrivals.get(ours, {})}, sign-off {text(sinks.get(ours))});"
              f" sign-off {theirs} (flow {arrivals.get(theirs, {})}, sign-off {text(sinks.get(theirs))})")

    # EXAMPLES
    # The endpoint at each class's median gap.
    print("median endpoint of each class")
    for name in CLASSES:
        members = sorted((row for row in rows if row["class"] == name), key=lambda row: row["gap"])
        if not members:
            continue
        row = members[len(members) // 2]
        print(f"  {name}: {row['start']} -> {row['end']} ({row['clocks']}) flow {row['flow']:.1f} sign-off"
              f" {row['signoff']:.1f} gap {row['gap']:.1f}; launch flow {text(row['flow_launch'])} sign-off"
              f" {text(row['signoff_launch'])}; capture flow {text(row['flow_capture'])} sign-off"
              f" {text(row['signoff_capture'])}")

    if arguments.rows:
        with open(arguments.rows, "w") as table:
            fields = ["class", "gated", "clocks", "flow", "signoff", "gap", "flow_launch", "signoff_launch",
                      "flow_capture", "signoff_capture", "clock_part", "rest", "in_signoff_worst",
                      "in_flow_worst", "start", "end"]
            table.write("\t".join(fields) + "\n")
            for row in sorted(rows, key=lambda row: row["signoff"]):
                table.write("\t".join(text(row[field]) if isinstance(row[field], float) or row[field] is None
                                      else str(row[field]) for field in fields) + "\n")
    if missing:
        print(f"not timed on both sides: {len(missing)}, such as {', '.join(missing[:3])}")


if __name__ == "__main__":
    main()
