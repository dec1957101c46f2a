import argparse
import pathlib
import random
import sys

import frm_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# MESSAGES
class Traffic:
    def __init__(self, seed, first_number, registers, entries):
        self.random = random.Random(seed)
        self.number = first_number
        self.registers = registers
        self.entries = entries
        for index, entry in entries:
            registers.table[index] = entry

    def data(self):
        return [(model.DATA, self.random.getrandbits(128) | 1) for _ in range(4)]

    def address(self, hit):
        window = self.registers.addr_window
        valid = [(index, entry) for index, entry in self.entries if entry >> 12 & 1]
        while True:
            if hit:
                index, entry = self.random.choice(valid)
                address = (entry >> 13) << (window + 8) | index << window | self.random.getrandbits(window)
            else:
                address = self.random.getrandbits(model.ADDRESS_BITS)
            address &= (1 << model.ADDRESS_BITS) - 1
            header = model.make_header(model.REQ, address=address)
            if self.registers.lookup(header)[1] == hit:
                return address

    def cache_id(self, hit):
        valid = [(index, entry) for index, entry in self.entries if entry >> 12 & 1]
        while True:
            if hit:
                index, entry = self.random.choice(valid)
                cache_id = ((entry >> 13) & 0xF) << 8 | (index - self.registers.cid_base) & 0xFF
            else:
                cache_id = self.random.getrandbits(12)
            if self.registers.lookup(model.make_header(model.NDR, cache_id=cache_id))[1] == hit:
                return cache_id

    def host(self, channel, hit):
        """One host message: header and data slots."""
        routed = model.address_routed(channel)
        header = model.make_header(channel, opcode=self.random.getrandbits(5),
                                   cache_id=self.random.getrandbits(12) if routed else self.cache_id(hit),
                                   address=self.address(hit) if routed else self.random.getrandbits(model.ADDRESS_BITS),
                                   payload=self.number, upper=self.random.getrandbits(24) if routed else 0)
        self.number += 1
        return [(model.HEADER, header)] + (self.data() if model.data_slots(channel) else [])

    def pbr(self, channel, mismatch):
        """One PBR message as the crossbar delivers it toward the host."""
        message = self.host(channel, True)
        dpid = self.registers.port_id
        while mismatch and dpid == self.registers.port_id:
            dpid = self.random.getrandbits(12)
        header = message[0][1]
        slots = [(model.HEADER, self.random.getrandbits(12) << 116 | dpid << 104 | header & model.LOW_MASK)]
        if model.address_routed(channel):
            slots.append((model.EXTENSION, header >> 104))
        return slots + message[1:]

    def pick(self, weights):
        return self.random.choices(list(weights), list(weights.values()))[0]


def fill(traffic, weights, slot_count, empty_share, hit_share):
    """About slot_count host slots of messages, with empty slots spread among them and no padding at the end."""
    slots = []
    while len(slots) < slot_count:
        message = traffic.host(traffic.pick(weights), traffic.random.random() < hit_share)
        for slot in message:
            while traffic.random.random() < empty_share:
                slots.append((model.EMPTY, 0))
            slots.append(slot)
    return slots


def pad(slots):
    return slots + [(model.EMPTY, 0)] * (-len(slots) % model.SLOTS_PER_FLIT)


# CASES
MIX = {model.REQ: 30, model.RWD: 25, model.NDR: 15, model.DRS: 15, model.SNP: 15}
HOSTWARD = {model.NDR: 30, model.DRS: 30, model.SNP: 25, model.REQ: 5, model.RWD: 10}


def entries(traffic_random, count, window_bits=19):
    chosen = traffic_random.sample(range(256), count)
    return [(index, model.make_entry(traffic_random.getrandbits(12), traffic_random.random() < 0.85,
                                     traffic_random.getrandbits(window_bits))) for index in chosen]


def throughput():
    registers = model.Registers()
    registers.port_id = 0x2A5
    registers.default_dpid = 0xFFE
    registers.cid_base = 0x10
    seed = random.Random(11)
    traffic = Traffic(12, 0x10000, registers, entries(seed, 12))
    # The segments follow each other without padding, so that the input never runs dry of slots.
    host = fill(traffic, MIX, 16 * 16, 0.09, 0.7)
    host += fill(traffic, {model.RWD: 1}, 12 * 16, 0.0, 0.7)
    host = pad(host + fill(traffic, MIX, 12 * 16, 0.09, 0.7))
    messages = [traffic.pbr(traffic.pick(HOSTWARD), traffic.random.random() < 0.1) for _ in range(150)]
    crossbar = model.pack_pbr(messages, lambda position: traffic.random.random() < 0.05)
    return registers, host, crossbar


def address_reads():
    registers = model.Registers()
    registers.port_id = 0x031
    seed = random.Random(21)
    traffic = Traffic(22, 0x20000, registers, entries(seed, 8))
    host = [traffic.host(model.REQ, position % 4 != 3)[0] for position in range(16)]
    return registers, host, []


def short_headers():
    registers = model.Registers()
    registers.port_id = 0x7C0
    registers.cid_base = 0x80
    seed = random.Random(31)
    traffic = Traffic(32, 0x30000, registers, entries(seed, 6))
    host = []
    for flit in range(16):
        slots = [(model.EMPTY, 0)] * model.SLOTS_PER_FLIT
        slots[flit] = traffic.host(model.NDR, flit % 3 != 0)[0]
        host += slots
    return registers, host, []


def table_lookup():
    registers = model.Registers()
    registers.port_id = 0x5A5
    registers.default_dpid = 0x123
    registers.addr_window = 28
    registers.cid_base = 0xF0
    seed = random.Random(41)
    table = entries(seed, 10, window_bits=52 - 28 - 8)
    # Entries whose index wraps past 255 from the cache ID base, and one invalid entry.
    table += [(0x05, model.make_entry(0x456, True, 0x3)), (0xF2, model.make_entry(0x789, False, 0x5))]
    traffic = Traffic(42, 0x40000, registers, table)
    host = pad(fill(traffic, MIX, 8 * 16, 0.12, 0.5))
    messages = [traffic.pbr(traffic.pick(HOSTWARD), traffic.random.random() < 0.3) for _ in range(24)]
    crossbar = model.pack_pbr(messages, lambda position: traffic.random.random() < 0.1)
    return registers, host, crossbar


# FILES
def slot_lines(slots):
    return ["%x" % len(slots)] + ["%x%032x" % (kind, value) for kind, value in slots]


def register_lines(registers):
    used = [(index, entry) for index, entry in enumerate(registers.table) if entry]
    words = [registers.port_id, registers.default_dpid, registers.addr_window, registers.cid_base, len(used)]
    for index, entry in used:
        words += [index, entry]
    return ["%08x" % word for word in words]


def files():
    written = {}
    for name, build in (("throughput", throughput), ("address_reads", address_reads),
                        ("short_headers", short_headers), ("table_lookup", table_lookup)):
        registers, host, crossbar = build()
        fabric, _ = model.forward(registers, host)
        written[name + ".registers.hex"] = register_lines(registers)
        written[name + ".rx.hex"] = slot_lines(host)
        written[name + ".xbo.hex"] = slot_lines(fabric)
        if crossbar:
            hostward, _ = model.reverse(registers.port_id, crossbar)
            written[name + ".xbi.hex"] = slot_lines(crossbar)
            written[name + ".tx.hex"] = slot_lines(hostward)
    return {name: "\n".join(lines) + "\n" for name, lines in written.items()}


def main():
    parser = argparse.ArgumentParser(description="Write the directed vectors into tests/cases.")
    parser.add_argument("--check", action="store_true", help="compare with the files in tests/cases and write nothing")
    arguments = parser.parse_args()
    stale = []
    for name, text in files().items():
        path = CASES / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.write_text(text)
    if stale:
        print("differs from the generator: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
