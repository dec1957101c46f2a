import sys
from fractions import Fraction

SLOTS_PER_CHUNK = 4
CHUNKS_PER_FLIT = 4
SLOTS_PER_FLIT = SLOTS_PER_CHUNK * CHUNKS_PER_FLIT


# WRITE STREAM
def widened_chunks(messages):
    """Widened chunks of a stream of writes: a long header and four data slots each, packed
    four host slots to a buffered chunk."""
    host = []
    for _ in range(messages):
        host += ["header"] + ["data"] * 4
    chunks = []
    for start in range(0, len(host), SLOTS_PER_CHUNK):
        widened = []
        for kind in host[start:start + SLOTS_PER_CHUNK]:
            widened += ["header", "extension"] if kind == "header" else ["data"]
        chunks.append(widened)
    return chunks


# PLACEMENT
def flit_starts(window, flits):
    """Cycles in which chunk 0 of each flit leaves, with credits always present. Each cycle the
    window sends a chunk if it holds four slots, then takes what fits of one widened chunk."""
    chunks = widened_chunks(flits * 3 + 8)
    index = 0
    taken = 0
    held = []
    chunk_number = 0
    starts = []
    cycle = 0
    while len(starts) < flits:
        cycle += 1
        if len(held) >= SLOTS_PER_CHUNK:
            if chunk_number == 0:
                starts.append(cycle)
            held = held[SLOTS_PER_CHUNK:]
            chunk_number = (chunk_number + 1) % CHUNKS_PER_FLIT
        current = chunks[index]
        while taken < len(current) and len(held) < window:
            flit_slot = (SLOTS_PER_CHUNK * chunk_number + len(held)) % SLOTS_PER_FLIT
            long_header = current[taken] == "header" and taken + 1 < len(current) \
                and current[taken + 1] == "extension"
            if flit_slot == SLOTS_PER_FLIT - 1 and long_header:
                held.append("empty")
                continue
            held.append(current[taken])
            taken += 1
        if taken == len(current):
            index += 1
            taken = 0
    return starts


def cycles_per_flit(window):
    # The span is a multiple of 12 flits, so that a pattern of 3 or 4 flits divides it.
    starts = flit_starts(window, 200)
    return Fraction(starts[20 + 144] - starts[20], 144)


# CHECK
expected = {6: Fraction(14, 3)}
failed = False
for window in range(6, 13):
    measured = cycles_per_flit(window)
    wanted = expected.get(window, Fraction(4))
    verdict = "ok" if measured == wanted else "WRONG"
    failed |= measured != wanted
    print(f"W = {window:2d}: {float(measured):.2f} cycles per flit ({measured}), expected {float(wanted):.2f}: {verdict}")
sys.exit(1 if failed else 0)
