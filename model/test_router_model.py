import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import router_model as model


class TableCode(unittest.TestCase):
    def test_known_words(self):
        self.assertEqual(model.encode_source(0), 0)
        # data bit 0 sits at position 3, so check bits 0 and 1 and the parity are set
        self.assertEqual(model.encode_source(1), 0x8C000001)
        self.assertEqual(model.encode_fanout(1), (3 << 57) | (1 << 63) | 1)

    def test_every_single_error_is_corrected(self):
        generator = random.Random(1)
        for data_bits, width in ((26, 32), (57, 64)):
            for _ in range(20):
                data = generator.getrandbits(data_bits)
                codeword = model.encode(data, data_bits)
                self.assertEqual(model.decode(codeword, data_bits), (data, "clean"))
                for bit in range(width):
                    self.assertEqual(model.decode(codeword ^ (1 << bit), data_bits), (data, "corrected"))

    def test_every_double_error_is_detected(self):
        generator = random.Random(2)
        for data_bits, width in ((26, 32), (57, 64)):
            data = generator.getrandbits(data_bits)
            codeword = model.encode(data, data_bits)
            for first in range(width):
                for second in range(first + 1, width):
                    flipped = codeword ^ (1 << first) ^ (1 << second)
                    self.assertEqual(model.decode(flipped, data_bits)[1], "uncorrectable")


class Registers(unittest.TestCase):
    def test_row_write_uses_staged_low_word(self):
        router = model.Router()
        data = model.fanout_row(model.entry(1, 2, 0xBEEF), model.entry(3, 0, 0x1234), 5, 0x155)
        router.write(0x0800 + 6, data & 0xFFFFFFFF)
        self.assertIsNone(router.fanout[3])
        router.write(0x0800 + 7, (data >> 32) | 0xFE000000)
        self.assertEqual(router.fanout[3], model.encode_fanout(data))
        self.assertEqual(router.read(0x0807), model.encode_fanout(data) >> 32)

    def test_inject_flips_next_table_write_only(self):
        router = model.Router()
        router.write(model.INJECT, (1 << 6) | 3 | (1 << 14) | (31 << 8))
        self.assertEqual(router.read(model.INJECT), 0x5F43)
        router.write(5, 0x123)
        self.assertEqual(router.source[5], model.encode_source(0x123) ^ (1 << 3) ^ (1 << 31))
        self.assertEqual(router.read(model.INJECT), 0)
        router.write(6, 0x123)
        self.assertEqual(router.source[6], model.encode_source(0x123))

    def test_inject_beyond_source_width_does_nothing(self):
        router = model.Router()
        router.write(model.INJECT, (1 << 6) | 40)
        router.write(7, 0x77)
        self.assertEqual(router.source[7], model.encode_source(0x77))
        self.assertEqual(router.read(model.INJECT), 0)

    def test_unmapped_and_identity(self):
        router = model.Router()
        for address in (0x0400, 0x07FF, 0x100B, 0x1013, 0xFFFF):
            router.write(address, 0xFFFFFFFF)
            self.assertEqual(router.read(address), 0)
        self.assertEqual(router.read(model.ID), 0x53520001)
        self.assertEqual(router.read(model.CONFIG), 16)
        self.assertEqual(model.Router(32, model.ID_FIXED).read(model.ID), 0x53520002)
        with self.assertRaises(ValueError):
            model.Router(16, 0x53520003)


class Lookup(unittest.TestCase):
    identity = model.ID_BASE

    def setUp(self):
        self.router = model.Router(16, self.identity)
        rows = [
            model.fanout_row(model.entry(0, 1, 0x11), model.entry(2, 3, 0x22), 1),
            model.fanout_row(model.entry(1, 0, 0x33), model.entry(1, 0, 0x44, valid=0), 0),
            model.fanout_row(model.entry(3, 3, 0x55), model.entry(0, 0, 0x66), 16),
            model.fanout_row(model.entry(3, 2, 0x77), model.entry(3, 2, 0x88), 15),
        ]
        for row, data in enumerate(rows):
            self.router.write(0x0800 + 2 * row, data & 0xFFFFFFFF)
            self.router.write(0x0801 + 2 * row, data >> 32)
        self.router.write(0, model.source_word(0, 4))
        self.router.write(1, model.source_word(1020, 5))
        self.router.write(2, model.source_word(3, 0))

    def test_drop_rules(self):
        entries = self.router.lookup(0, 0)
        self.assertEqual(entries, [(0, 1, 0x11, 1), (2, 3, 0x22, 1), (3, 2, 0x77, 15), (3, 2, 0x88, 15)])
        self.assertEqual(self.router.counters["delay_drops"], 3)
        self.assertEqual(self.router.lookup(0, 1), [])
        self.assertEqual(self.router.counters["range_drops"], 1)
        self.assertEqual(self.router.lookup(0, 2), [])
        self.assertEqual(self.router.lookup(0, 0x40), [])
        self.assertEqual(self.router.counters["spike_drops"], 1)

    def test_events_in_their_tick(self):
        outcome = self.router.run([(0, 0, 0), (2, 0, 0)], 18)
        self.assertTrue(outcome.exact)
        self.assertEqual(outcome.events[(1, 1)], {0x11: 1})
        self.assertEqual(outcome.events[(15, 14)], {0x77: 1, 0x88: 1})
        self.assertEqual(outcome.events[(17, 14)], {0x77: 1, 0x88: 1})
        self.assertEqual(self.router.entries_sent, 8)


class FixedLookup(Lookup):
    identity = model.ID_FIXED

    def test_drop_rules(self):
        entries = self.router.lookup(0, 0)
        self.assertEqual(entries, [(0, 1, 0x11, 1), (2, 3, 0x22, 1), (1, 0, 0x33, 1), (3, 2, 0x77, 15), (3, 2, 0x88, 15)])
        # the delay-0 entry is delivered and still counted, beside the two of delay 16
        self.assertEqual(self.router.counters["delay_drops"], 3)
        self.assertEqual(self.router.lookup(0, 1), [])
        self.assertEqual(self.router.counters["range_drops"], 1)

    def test_events_in_their_tick(self):
        outcome = self.router.run([(0, 0, 0), (2, 0, 0)], 18)
        self.assertTrue(outcome.exact)
        self.assertEqual(outcome.events[(1, 4)], {0x33: 1})
        self.assertEqual(outcome.events[(3, 4)], {0x33: 1})
        self.assertEqual(sum(outcome.events[(tick, 4)][0x33] for tick in range(19)), 2)
        self.assertEqual(outcome.events[(15, 14)], {0x77: 1, 0x88: 1})
        self.assertEqual(self.router.entries_sent, 10)
        self.assertEqual(self.router.counters["delay_drops"], 6)

    def test_base_drops_delay_zero(self):
        base = model.Router(16, model.ID_BASE)
        base.fanout, base.source = self.router.fanout, self.router.source
        outcome = base.run([(0, 0, 0)], 3)
        self.assertNotIn(0x33, outcome.events[(1, 4)])
        self.assertEqual(base.counters["delay_drops"], 3)


class DelayZero(unittest.TestCase):
    def setUp(self):
        self.rows = [
            model.fanout_row(model.entry(2, 1, 0x501), model.entry(3, 2, 0x502), 0),
            model.fanout_row(model.entry(0, 0, 0x503), model.entry(0, 0, 0x504, valid=0), 0),
            model.fanout_row(model.entry(1, 3, 0x505), model.entry(2, 0, 0x506), 31),
            model.fanout_row(model.entry(3, 3, 0x507), model.entry(1, 1, 0x508), 1),
        ]

    def router(self, identity, slot_count=32):
        router = model.Router(slot_count, identity)
        for row, data in enumerate(self.rows):
            router.write(0x0800 + 2 * row, data & 0xFFFFFFFF)
            router.write(0x0801 + 2 * row, data >> 32)
        router.write(0, model.source_word(0, 4))
        return router

    def test_fixed_delivers_in_the_next_tick_once(self):
        router = self.router(model.ID_FIXED)
        outcome = router.run([(0, 0, 0), (1, 0, 0)], 4)
        self.assertTrue(outcome.exact)
        for tick in (1, 2):
            self.assertEqual(outcome.events[(tick, 9)], {0x501: 1})
            self.assertEqual(outcome.events[(tick, 14)], {0x502: 1})
            self.assertEqual(outcome.events[(tick, 0)], {0x503: 1})
            self.assertEqual(outcome.events[(tick, 15)], {0x507: 1})
        self.assertEqual(sum(outcome.events[(0, core)].total() for core in range(16)), 0)
        self.assertEqual(router.read(model.DELAY_DROPS), 6)
        self.assertEqual(router.entries_sent, 14)

    def test_base_drops_and_counts_the_same(self):
        router = self.router(model.ID_BASE)
        outcome = router.run([(0, 0, 0), (1, 0, 0)], 4)
        self.assertEqual(outcome.events[(1, 15)], {0x507: 1})
        for tick in range(5):
            for core in (0, 9, 14):
                self.assertEqual(outcome.events[(tick, core)].total(), 0)
        self.assertEqual(router.read(model.DELAY_DROPS), 6)
        self.assertEqual(router.entries_sent, 8)

    def test_long_delay_still_dropped(self):
        for identity in (model.ID_BASE, model.ID_FIXED):
            router = self.router(identity, slot_count=16)
            entries = router.lookup(0, 0)
            self.assertNotIn(0x505, [event for _, _, event, _ in entries])
            self.assertEqual(router.read(model.DELAY_DROPS), 5)

    def test_double_error_row_is_not_counted(self):
        router = model.Router(32, model.ID_FIXED)
        data = self.rows[0]
        router.write(0x0800, data & 0xFFFFFFFF)
        router.write(model.INJECT, (1 << 6) | 1 | (1 << 14) | (2 << 8))
        router.write(0x0801, data >> 32)
        router.write(0, model.source_word(0, 1))
        self.assertEqual(router.lookup(0, 0), [])
        self.assertEqual(router.read(model.DELAY_DROPS), 0)
        self.assertEqual(router.read(model.FANOUT_UNCORRECTABLE), 1)

    def test_corrected_delay_is_used(self):
        router = model.Router(32, model.ID_FIXED)
        data = self.rows[3]
        router.write(0x0800, data & 0xFFFFFFFF)
        # data bit 42, the delay's bit 0, sits at codeword bit 42
        router.write(model.INJECT, (1 << 6) | 42)
        router.write(0x0801, data >> 32)
        router.write(0, model.source_word(0, 1))
        self.assertEqual([delay for _, _, _, delay in router.lookup(0, 0)], [1, 1])
        self.assertEqual(router.read(model.DELAY_DROPS), 0)
        self.assertEqual(router.read(model.FANOUT_CORRECTED), 1)


class Replay(unittest.TestCase):
    CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

    def test_base_cases_agree_with_the_base(self):
        for slot_count in (8, 16, 24, 32):
            records = model.read_case(os.path.join(self.CASES, "slots%d" % slot_count, "basics.hex"))
            self.assertEqual(model.case_identity(records), model.ID_BASE)
            self.assertEqual(model.replay_case(records), [])
            self.assertNotEqual(model.replay_case(records, identity=model.ID_FIXED), [])

    def test_identity_read_selects_the_behaviour(self):
        row = model.fanout_row(model.entry(1, 2, 0x600), model.entry(0, 0, 0, valid=0), 0)
        lines = [
            (model.RECORD_SETUP, 0, 0, 32, model.FLAG_EXACT, 0),
            (model.RECORD_READ, model.ID, 0, model.ID_FIXED, 0xFFFFFFFF, 0),
            (model.RECORD_WRITE, 0x0800, 0, row & 0xFFFFFFFF, 0, 0),
            (model.RECORD_WRITE, 0x0801, 0, row >> 32, 0, 0),
            (model.RECORD_WRITE, 0, 0, model.source_word(0, 1), 0, 0),
            (model.RECORD_TICKS, 0, 0, 3, 0, 0),
            (model.RECORD_SPIKE, 0, 0, 0, 0, 0),
            (model.RECORD_EVENT, 1, 6, 0x600, 1, 0),
            (model.RECORD_RUN, 0, 0, 0, 0, 0),
            (model.RECORD_READ, model.DELAY_DROPS, 0, 1, 0xFFFFFFFF, 0),
        ]
        records = [model.parse_record(model.record(*line)) for line in lines]
        self.assertEqual(model.case_identity(records), model.ID_FIXED)
        self.assertEqual(model.replay_case(records), [])
        based = [model.parse_record(model.record(*line)) for line in lines[:1] + lines[2:]]
        self.assertEqual(model.case_identity(based), model.ID_BASE)
        self.assertEqual(len(model.replay_case(based)), 1)


class Pool(unittest.TestCase):
    def test_overflow_of_one_tick_is_exact(self):
        router = model.Router()
        data = model.fanout_row(model.entry(0, 0, 1), model.entry(0, 1, 2), 2)
        for row in range(100):
            router.write(0x0800 + 2 * row, data & 0xFFFFFFFF)
            router.write(0x0801 + 2 * row, data >> 32)
        router.write(0, model.source_word(0, 100))
        outcome = router.run([(0, 0, 0)] * 6, 3)
        self.assertTrue(outcome.exact)
        self.assertEqual(outcome.drop_range(0), (176, 176))
        self.assertEqual(sum(outcome.events[(2, 0)].values()) + sum(outcome.events[(2, 1)].values()), 1024)

    def test_walk_order_gives_a_range(self):
        router = model.Router()
        first = model.fanout_row(model.entry(0, 0, 1), model.entry(0, 0, 2), 1)
        later = model.fanout_row(model.entry(0, 1, 3), model.entry(0, 2, 4), 5)
        for row, data in ((0, first), (1, later)):
            router.write(0x0800 + 2 * row, data & 0xFFFFFFFF)
            router.write(0x0801 + 2 * row, data >> 32)
        router.write(0, model.source_word(0, 1))
        router.write(1, model.source_word(1, 1))
        spikes = [(0, 0, 0)] * 10 + [(0, 0, 1)] * 502 + [(1, 0, 1)] * 10
        outcome = router.run(spikes, 8)
        self.assertFalse(outcome.exact)
        self.assertEqual(outcome.drop_range(0), (0, 20))
        # any entry of the late spikes may find a word freed by the walk
        self.assertEqual(outcome.events[(5, 1)][3], 502)
        self.assertEqual(outcome.events[(6, 1)][3], 10)
        self.assertEqual(outcome.events[(1, 0)], {1: 10, 2: 10})


if __name__ == "__main__":
    unittest.main()
