import unittest

from model.injection import (FIELDS, close_cases, effect, expected_effect, injection_table,
                             measure, prbs_injection)
from model.link import run_port
from model.pcs import Injection
from model.prbs import PRBS9, PRBS31


class InjectionTableTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.rows = injection_table()

    def test_every_point_matches(self):
        self.assertEqual(len(self.rows), 64 + 64 + 2 + 1)
        for kind, bit, counts, _ in self.rows:
            with self.subTest(kind=kind, bit=bit):
                self.assertEqual(counts, expected_effect(kind, bit))

    def test_second_block_is_next_lane(self):
        for kind, bit, _, full in self.rows:
            if kind == 1:
                self.assertEqual(full["lanes_errored"], [0, 1] if bit >= 6 else [0])

    def test_no_realignment(self):
        for _, _, _, full in self.rows:
            self.assertEqual((full["alignments"], full["losses"], full["am_invalid"]), (1, 0, 0))


class InjectionLaneTest(unittest.TestCase):
    def test_last_lane_wraps_to_next_round(self):
        counts = effect(1, 40, lane=19)
        self.assertEqual(counts["lanes_errored"], [0, 19])
        self.assertEqual(counts["bip_lanes"], [19])

    def test_header_errors_land_on_lane(self):
        counts = effect(2, 1, lane=7)
        self.assertEqual((counts["bip_lanes"], counts["sh_lanes"], counts["lanes_errored"]), ([7], [7], [7]))

    def test_reserved_kind_dropped(self):
        counts = effect(3, 12, lane=4)
        self.assertEqual(counts["applied"], [None])

    def test_through_phy(self):
        injection = Injection(1, 10, 33, 20 * 330)
        result = run_port(470, injections=[injection], phy=True, partition_delay=[3, 0, 41, 9])
        counts = result.counts()
        self.assertEqual({f: counts[f] for f in FIELDS}, expected_effect(1, 33))

    def test_prbs_bit(self):
        for taps in (PRBS31, PRBS9):
            self.assertEqual(prbs_injection(taps).errors, 1)


class CloseInjectionTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.cases = close_cases()

    def totals(self, counts):
        return {field: counts[field] for field in FIELDS}

    def test_rules_off_miscount(self):
        for name, _, expected, without, _ in self.cases:
            with self.subTest(case=name):
                self.assertNotEqual(self.totals(without), expected)

    def test_rules_on_count_exactly(self):
        for name, _, expected, _, with_rule in self.cases:
            with self.subTest(case=name):
                self.assertEqual(self.totals(with_rule), expected)

    def test_request_held_to_next_period(self):
        first = Injection(1, 3, 20, 20 * 133)
        second = Injection(1, 3, 20, 20 * 134)
        measure([first, second], rounds=260)
        self.assertGreaterEqual(second.applied_period, first.applied_period + 1)


if __name__ == "__main__":
    unittest.main()
