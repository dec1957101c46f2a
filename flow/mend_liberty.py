#!/usr/bin/env python3
import argparse
import gzip
import sys

# The kit's clock gates give their CLK to GCLK arc a condition on ENA and SE. The
# timer then loses the rising edge through a gate whose enable is tied high, which
# leaves the forwarded transmit clocks untimed, so the copy drops that condition.
ARC = "timing_type : combinational_fall;"
CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def mend(lines):
    kept = []
    removed = 0
    previous = ""
    for line in lines:
        if line.strip() == CONDITION and previous.strip() == ARC:
            removed += 1
            previous = line
            continue
        kept.append(line)
        previous = line
    return kept, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    opener = gzip.open if args.source.endswith(".gz") else open
    with opener(args.source, "rt") as source:
        kept, removed = mend(source.readlines())
    if removed == 0:
        sys.exit(f"{args.source}: no clock gate arc with the enable condition")

    with open(args.target, "w") as target:
        target.writelines(kept)
    print(f"{args.target}: {removed} arcs made unconditional")


if __name__ == "__main__":
    main()
