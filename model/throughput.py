import functools
import itertools
import multiprocessing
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


# LINE RATE
# A host chunk is the ordered list of its occupied slots: S for a slot that widens to one (a short
# header or a data slot) and L for a long header. Empty slots are dropped by the unpacker, so their
# positions do not matter.
def unpacked(flit):
    """Buffered chunk written in each cycle while one host flit repeats at one chunk a cycle, as a
    start and a part that repeats. None marks a cycle that writes nothing."""
    carry = ()
    seen = {}
    written = []
    while carry not in seen:
        seen[carry] = len(written)
        for number, host in enumerate(flit):
            total = len(carry) + len(host)
            if total >= SLOTS_PER_CHUNK:
                both = carry + tuple(host)
                written.append(both[:SLOTS_PER_CHUNK])
                carry = both[SLOTS_PER_CHUNK:]
            elif total and not host:
                written.append(carry)
                carry = ()
            elif total == 0 and number % CHUNKS_PER_FLIT == CHUNKS_PER_FLIT - 1:
                written.append(())
            else:
                carry += tuple(host)
                written.append(None)
    start = seen[carry]
    return written[:start], written[start:]


def widen(chunk):
    slots = []
    for slot in chunk:
        slots += ["header", "extension"] if slot == "L" else ["data"]
    return tuple(slots)


def window_cycle(window, fill, chunk, slots):
    """One cycle of the repack: send, then place what fits of slots (None when no widened chunk
    waits). Returns the fill, the next chunk number, whether a chunk was sent and the slots placed."""
    sent = False
    if fill >= SLOTS_PER_CHUNK:
        fill -= SLOTS_PER_CHUNK
        chunk = (chunk + 1) % CHUNKS_PER_FLIT
        sent = True
    elif slots is None and (fill or chunk):
        fill = 0
        chunk = (chunk + 1) % CHUNKS_PER_FLIT
        sent = True
    placed = 0
    if slots is not None:
        while placed < len(slots) and fill < window:
            last_slot = (SLOTS_PER_CHUNK * chunk + fill) % SLOTS_PER_FLIT == SLOTS_PER_FLIT - 1
            if not (last_slot and slots[placed] == "header"):
                placed += 1
            fill += 1
    return fill, chunk, sent, placed


class Pipe:
    """Unpacker, forward buffer, lookup stage, widen register and window, cycle by cycle. Chunks
    are named by their place in the stream the unpacker writes."""

    def __init__(self, start, repeat, window):
        self.window = window
        self.written = start + repeat
        self.start_cycles = len(start)
        self.repeat_cycles = len(repeat)
        self.start_chunks = sum(chunk is not None for chunk in start)
        self.repeat_chunks = sum(chunk is not None for chunk in repeat)
        chunks = [chunk for chunk in self.written if chunk is not None]
        self.wide = [widen(chunk) if chunk else None for chunk in chunks]

    def phase(self, index):
        if index < self.start_chunks:
            return index
        return self.start_chunks + (index - self.start_chunks) % self.repeat_chunks

    def line_rate(self, backlog=24):
        """Lanes at one host chunk a cycle from an empty pipe. Returns None if the pipe settles with
        a bounded backlog, else the steady cycle of the window behind the growing backlog."""
        head = queued = 0
        stage = wide = None
        taken = fill = chunk = 0
        arriving = False
        seen = set()
        cycle = 0
        while True:
            repeat_phase = cycle - self.start_cycles
            if repeat_phase >= 0 and repeat_phase % self.repeat_cycles == 0:
                key = (queued, self.phase(head), -1 if stage is None else self.phase(stage),
                       -1 if wide is None else self.phase(wide), taken, fill, chunk, arriving)
                if key in seen:
                    return None
                seen.add(key)
                if queued > backlog:
                    return self.full_buffer(stage, wide, taken, fill, chunk)

            slots = None if wide is None else self.wide[self.phase(wide)][taken:]
            fill, chunk, sent, placed = window_cycle(self.window, fill, chunk, slots)
            done = slots is not None and placed == len(slots)
            taken = taken + placed if slots is not None and not done else 0
            if done:
                wide = None

            # The buffer passes a chunk straight on when it is empty.
            if arriving:
                queued += 1
            if stage is not None and wide is None:
                if self.wide[self.phase(stage)] is not None:
                    wide = stage
                stage = None
            if queued and stage is None:
                stage = head
                head += 1
                queued -= 1

            phase = cycle if repeat_phase < 0 else self.start_cycles + repeat_phase % self.repeat_cycles
            arriving = self.written[phase] is not None
            cycle += 1

    def full_buffer(self, stage, wide, taken, fill, chunk):
        """Cycles, chunks sent and buffered chunks taken over the steady cycle of a window whose
        buffer never runs dry, from the given state."""
        seen = {}
        cycle = sent_count = used = 0
        while True:
            key = (self.phase(stage), -1 if wide is None else self.phase(wide), taken, fill, chunk)
            if key in seen:
                first_cycle, first_sent, first_used = seen[key]
                return cycle - first_cycle, sent_count - first_sent, used - first_used
            seen[key] = cycle, sent_count, used
            slots = None if wide is None else self.wide[self.phase(wide)][taken:]
            fill, chunk, sent, placed = window_cycle(self.window, fill, chunk, slots)
            sent_count += sent
            done = slots is not None and placed == len(slots)
            taken = taken + placed if slots is not None and not done else 0
            if wide is None or done:
                wide = stage if self.wide[self.phase(stage)] is not None else None
                stage += 1
                used += 1
            cycle += 1


def filling_rate(flit, window=8):
    """None if the buffer never fills at line rate, else the cycles per PBR flit behind the backlog
    and the share of line rate that the window takes from the lanes."""
    pipe = Pipe(*unpacked(flit), window)
    steady = pipe.line_rate()
    if steady is None:
        return None
    cycles, sent, used = steady
    host_cycles = Fraction(pipe.repeat_cycles * used, pipe.repeat_chunks)
    if host_cycles >= cycles:
        raise RuntimeError(f"backlog of {flit} does not grow")
    return Fraction(CHUNKS_PER_FLIT * cycles, sent), host_cycles / cycles


def full_buffer_rate(start, repeat, window=8):
    """Cycles per PBR flit from a full buffer, with the window starting empty."""
    pipe = Pipe(start, repeat, window)
    cycles, sent, used = pipe.full_buffer(1, 0 if pipe.wide[0] else None, 0, 0, 0)
    return Fraction(CHUNKS_PER_FLIT * cycles, sent)


def flit_from(text):
    """A host flit from sixteen letters, L, S or - for an empty slot."""
    return tuple(tuple(text[start:start + SLOTS_PER_CHUNK].replace("-", ""))
                 for start in range(0, len(text), SLOTS_PER_CHUNK))


def classify(flit, window):
    rate = filling_rate(flit, window)
    if rate is None:
        return None
    start, repeat = unpacked(flit)
    return rate[0], any(not host for host in flit), () in repeat


# SEARCH
# Every host flit whose chunks hold 0 to 4 slots, each S or L, repeated from an empty pipe.
def search(window):
    chunk_forms = [()]
    for count in range(1, SLOTS_PER_CHUNK + 1):
        chunk_forms += list(itertools.product("SL", repeat=count))
    flits = itertools.product(chunk_forms, repeat=CHUNKS_PER_FLIT)
    counts = {"mixes": 0, "no fill": 0, "fill at 4": 0, "fill above 4": 0,
              "above 4 with an empty host chunk": 0, "above 4 with an empty chunk closing a flit": 0}
    rates = set()
    with multiprocessing.Pool(4) as pool:
        for result in pool.imap(functools.partial(classify, window=window), flits, chunksize=2000):
            counts["mixes"] += 1
            if result is None:
                counts["no fill"] += 1
                continue
            rate, empty_host_chunk, closing_chunk = result
            if rate == 4:
                counts["fill at 4"] += 1
                continue
            counts["fill above 4"] += 1
            counts["above 4 with an empty host chunk"] += empty_host_chunk
            counts["above 4 with an empty chunk closing a flit"] += closing_chunk
            rates.add(rate)
    return counts, (min(rates), max(rates))


# CHECK
def verdict(name, measured, wanted):
    def text(value):
        if isinstance(value, tuple):
            return ", ".join(str(part) for part in value)
        return str(value)

    good = measured == wanted
    print(f"{name}: {text(measured)}, expected {text(wanted)}: {'ok' if good else 'WRONG'}")
    return not good


if __name__ == "__main__":
    failed = False

    expected = {6: Fraction(14, 3)}
    for window in range(6, 13):
        measured = cycles_per_flit(window)
        wanted = expected.get(window, Fraction(4))
        verdict_text = "ok" if measured == wanted else "WRONG"
        failed |= measured != wanted
        print(f"W = {window:2d}: {float(measured):.2f} cycles per flit ({measured}), expected {float(wanted):.2f}: {verdict_text}")

    # named mixes at line rate
    review_mix = flit_from("LLSSL-------" * 4)
    failed |= verdict("DR-25 mix, fills at line rate", filling_rate(review_mix), None)

    # The bench fills the buffer with one chunk [L S] ahead of the repeating part.
    failed |= verdict("DR-25 mix, cycles per flit from a full buffer",
                      full_buffer_rate([("L", "S")], [("L", "L", "S", "S"), ("L",)]), Fraction(6))
    failed |= verdict("SS-- ---- LSSS LLLL, cycles per flit and share of line rate",
                      filling_rate(flit_from("SS------LSSSLLLL")), (Fraction(5), Fraction(4, 5)))
    failed |= verdict("LSSL LLSL ---- ----, cycles per flit and share of line rate",
                      filling_rate(flit_from("LSSLLLSL--------")), (Fraction(26, 5), Fraction(12, 13)))
    failed |= verdict("LLLL LLLL LLLL LLLL, cycles per flit and share of line rate",
                      filling_rate(flit_from("L" * 16)), (Fraction(4), Fraction(1, 2)))

    # every one-flit mix
    wanted = {
        8: ({"mixes": 923521, "no fill": 221405, "fill at 4": 693515, "fill above 4": 8601,
             "above 4 with an empty host chunk": 8601, "above 4 with an empty chunk closing a flit": 4353},
            (Fraction(41, 10), Fraction(26, 5))),
        10: ({"mixes": 923521, "no fill": 226148, "fill at 4": 694411, "fill above 4": 2962,
              "above 4 with an empty host chunk": 2962, "above 4 with an empty chunk closing a flit": 2962},
             (Fraction(49, 12), Fraction(5))),
    }
    for window, (counts_wanted, rates_wanted) in wanted.items():
        counts, rates = search(window)
        for name, count in counts_wanted.items():
            failed |= verdict(f"W = {window}, one-flit mixes, {name}", counts[name], count)
        failed |= verdict(f"W = {window}, least and most cycles per flit above 4", rates, rates_wanted)
    sys.exit(1 if failed else 0)
