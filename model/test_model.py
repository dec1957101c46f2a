import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import frm_model as model
import make_cases


class LookupTest(unittest.TestCase):
    def setUp(self):
        self.registers = model.Registers()

    def test_address_hit_and_miss(self):
        self.registers.addr_window = 12
        self.registers.table[0x5C] = model.make_entry(0x3A1, True, 0x1F00F)
        address = 0x1F00F << 20 | 0x5C << 12 | 0xABC
        self.assertEqual(self.registers.lookup(model.make_header(model.RWD, address=address)), (0x3A1, True))
        self.assertEqual(self.registers.lookup(model.make_header(model.RWD, address=address ^ 1 << 20)), (0xFFF, False))
        self.registers.table[0x5C] &= ~(1 << 12)
        self.assertEqual(self.registers.lookup(model.make_header(model.RWD, address=address)), (0xFFF, False))

    def test_address_bits_above_51_read_as_zero(self):
        self.registers.addr_window = 30
        self.registers.table[0x01] = model.make_entry(0x222, True, 0x3FFF)
        address = 0x3FFF << 38 | 0x01 << 30
        self.assertEqual(self.registers.lookup(model.make_header(model.SNP, address=address)), (0x222, True))
        self.registers.table[0x01] = model.make_entry(0x222, True, 0x7FFF)
        self.assertFalse(self.registers.lookup(model.make_header(model.SNP, address=address | 1 << 51))[1])

    def test_cache_id_index_wraps(self):
        self.registers.cid_base = 0xF0
        self.registers.table[0x05] = model.make_entry(0x456, True, 0x3)
        self.assertEqual(self.registers.lookup(model.make_header(model.DRS, cache_id=0x315)), (0x456, True))
        self.assertFalse(self.registers.lookup(model.make_header(model.DRS, cache_id=0x215))[1])
        self.assertEqual(self.registers.lookup(model.make_header(7, cache_id=0x315)), (0x456, True))


class FormTest(unittest.TestCase):
    def test_widen_and_strip(self):
        registers = model.Registers()
        registers.port_id = 0x9AB
        long_header = model.make_header(model.REQ, opcode=5, address=0x123456789, payload=77, upper=0xC0FFEE)
        slots, _ = model.widen(registers, long_header)
        self.assertEqual([kind for kind, _ in slots], [model.HEADER, model.EXTENSION])
        self.assertEqual(slots[0][1] >> 116, 0x9AB)
        self.assertEqual((slots[0][1] >> 104) & 0xFFF, 0xFFF)
        self.assertEqual(model.strip(slots[0][1], slots[1][1]), long_header)
        short_header = model.make_header(model.NDR, cache_id=0x7FF, payload=78)
        slots, _ = model.widen(registers, short_header)
        self.assertEqual(len(slots), 1)
        self.assertEqual(model.strip(slots[0][1]), short_header)

    def test_round_trip_and_mismatch_count(self):
        registers = model.Registers()
        registers.port_id = 0x010
        messages = [[(model.HEADER, model.make_header(channel, address=0x55 << 6, payload=channel, upper=0x1))]
                    + [(model.DATA, channel + 1)] * model.data_slots(channel) for channel in range(8)]
        for message in messages:
            if not model.address_routed(model.channel(message[0][1])):
                message[0] = (model.HEADER, message[0][1] & model.LOW_MASK)
        host = model.pack_host(messages)
        fabric, misses = model.forward(registers, host)
        self.assertEqual(misses, 8)
        hostward, mismatches = model.reverse(0x010, model.pack_pbr(model.split_messages(fabric, pbr=True)))
        self.assertEqual(hostward, model.occupied(host))
        self.assertEqual(mismatches, 8)

    def test_long_header_never_starts_in_slot_15(self):
        short = [(model.HEADER, model.NDR)]
        long_message = [(model.HEADER, model.REQ), (model.EXTENSION, 0)]
        slots = model.pack_pbr([short] * 15 + [long_message])
        self.assertEqual(slots[15][0], model.EMPTY)
        self.assertEqual(slots[16][0], model.HEADER)

    def test_rejects_data_outside_a_message(self):
        with self.assertRaises(ValueError):
            model.split_messages([(model.DATA, 1)])
        with self.assertRaises(ValueError):
            model.split_messages([(model.HEADER, model.RWD), (model.DATA, 1)])


class CaseTest(unittest.TestCase):
    def test_cases_match_the_generator(self):
        for name, text in make_cases.files().items():
            with self.subTest(name=name):
                self.assertEqual((make_cases.CASES / name).read_text(), text)


if __name__ == "__main__":
    unittest.main()
