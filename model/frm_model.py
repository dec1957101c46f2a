# SLOT KINDS
EMPTY = 0
HEADER = 1
EXTENSION = 2
DATA = 3

# CHANNELS
REQ = 0
RWD = 1
NDR = 2
DRS = 3
SNP = 4

SLOTS_PER_CHUNK = 4
SLOTS_PER_FLIT = 16
SLOT_MASK = (1 << 128) - 1
LOW_MASK = (1 << 104) - 1
ADDRESS_BITS = 52

# REGISTER ADDRESSES
PORT_ID = 0x0004
DEFAULT_DPID = 0x0008
ADDR_WINDOW = 0x000C
CID_BASE = 0x0010
TABLE_BASE = 0x1000


def channel(header):
    return header & 0x7


def address_routed(channel_code):
    return channel_code in (REQ, RWD, SNP)


def data_slots(channel_code):
    return 4 if channel_code in (RWD, DRS) else 0


def pbr_header_slots(channel_code):
    return 2 if address_routed(channel_code) else 1


def make_header(channel_code, opcode=0, cache_id=0, address=0, payload=0, upper=0):
    return (channel_code & 0x7) | (opcode & 0x1F) << 3 | (cache_id & 0xFFF) << 8 \
        | (address & ((1 << ADDRESS_BITS) - 1)) << 20 | (payload & 0xFFFFFFFF) << 72 | (upper & 0xFFFFFF) << 104


def make_entry(dpid, valid, tag):
    return (dpid & 0xFFF) | (1 if valid else 0) << 12 | (tag & 0x7FFFF) << 13


class Registers:
    def __init__(self):
        self.port_id = 0
        self.default_dpid = 0xFFF
        self.addr_window = 6
        self.cid_base = 0
        self.table = [0] * 256

    def write(self, address, value):
        address &= 0xFFFC
        if address == PORT_ID:
            self.port_id = value & 0xFFF
        elif address == DEFAULT_DPID:
            self.default_dpid = value & 0xFFF
        elif address == ADDR_WINDOW:
            self.addr_window = value & 0x1F
        elif address == CID_BASE:
            self.cid_base = value & 0xFF
        elif TABLE_BASE <= address < TABLE_BASE + 4 * 256:
            self.table[(address - TABLE_BASE) >> 2] = value & 0xFFFFFFFF

    def address_index_tag(self, address):
        window = self.addr_window
        return (address >> window) & 0xFF, (address >> (window + 8)) & 0x7FFFF

    def cache_id_index(self, cache_id):
        return (self.cid_base + (cache_id & 0xFF)) & 0xFF

    def lookup(self, header):
        """Destination port ID of a host header, and whether the table hit."""
        if address_routed(channel(header)):
            index, tag = self.address_index_tag((header >> 20) & ((1 << ADDRESS_BITS) - 1))
            entry = self.table[index]
            hit = bool(entry >> 12 & 1) and (entry >> 13) == tag
        else:
            cache_id = (header >> 8) & 0xFFF
            entry = self.table[self.cache_id_index(cache_id)]
            hit = bool(entry >> 12 & 1) and ((entry >> 13) & 0xF) == cache_id >> 8
        return (entry & 0xFFF if hit else self.default_dpid), hit


# FORMS
def widen(registers, header):
    dpid, hit = registers.lookup(header)
    slots = [(HEADER, registers.port_id << 116 | dpid << 104 | header & LOW_MASK)]
    if address_routed(channel(header)):
        slots.append((EXTENSION, header >> 104))
    return slots, hit


def strip(header_slot, extension_slot=None):
    upper = 0 if extension_slot is None else extension_slot & 0xFFFFFF
    return upper << 104 | header_slot & LOW_MASK


# MESSAGE STREAMS
def split_messages(slots, pbr=False):
    """Group a slot stream into messages, dropping empty slots."""
    messages = []
    waiting = 0
    for kind, value in slots:
        if kind == EMPTY:
            continue
        if kind == HEADER:
            if waiting:
                raise ValueError("header inside an open message")
            messages.append([(kind, value)])
            waiting = data_slots(channel(value)) + (pbr_header_slots(channel(value)) - 1 if pbr else 0)
            continue
        if not waiting:
            raise ValueError("slot of kind %d outside a message" % kind)
        expected = EXTENSION if pbr and len(messages[-1]) == 1 and address_routed(channel(messages[-1][0][1])) else DATA
        if kind != expected:
            raise ValueError("slot of kind %d where kind %d belongs" % (kind, expected))
        messages[-1].append((kind, value))
        waiting -= 1
    if waiting:
        raise ValueError("stream ends inside a message")
    return messages


def forward(registers, host_slots):
    """PBR slot stream and miss count for a host slot stream."""
    stream = []
    misses = 0
    for message in split_messages(host_slots):
        header_slots, hit = widen(registers, message[0][1])
        misses += 0 if hit else 1
        stream += header_slots + message[1:]
    return stream, misses


def reverse(port_id, pbr_slots):
    """Host slot stream and DPID mismatch count for a PBR slot stream."""
    stream = []
    mismatches = 0
    for message in split_messages(pbr_slots, pbr=True):
        header = message[0][1]
        long_form = address_routed(channel(header))
        stream.append((HEADER, strip(header, message[1][1] if long_form else None)))
        stream += message[2 if long_form else 1:]
        mismatches += 1 if (header >> 104) & 0xFFF != port_id else 0
    return stream, mismatches


# FLIT PACKING
def pack_host(messages, empty_after=None):
    """Host flits from messages, with an empty slot wherever empty_after(position) says so."""
    slots = []
    for message in messages:
        for slot in message:
            while empty_after is not None and empty_after(len(slots)):
                slots.append((EMPTY, 0))
            slots.append(slot)
    while len(slots) % SLOTS_PER_FLIT:
        slots.append((EMPTY, 0))
    return slots


def pack_pbr(messages, pad_before=None):
    """PBR flits from messages. A long header never starts in the last slot of a flit."""
    slots = []
    for message in messages:
        long_form = len(message) > 1 and message[1][0] == EXTENSION
        if pad_before is not None and pad_before(len(slots)):
            slots += [(EMPTY, 0)] * (-len(slots) % SLOTS_PER_CHUNK)
        if long_form and len(slots) % SLOTS_PER_FLIT == SLOTS_PER_FLIT - 1:
            slots.append((EMPTY, 0))
        slots += message
    while len(slots) % SLOTS_PER_FLIT:
        slots.append((EMPTY, 0))
    return slots


def occupied(slots):
    return [slot for slot in slots if slot[0] != EMPTY]
