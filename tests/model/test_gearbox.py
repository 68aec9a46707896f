import unittest

from model.link import run_port
from model.pcs import GROUPS, Generator, lane_streams
from model.phy import (BLOCK_STARTS, FRAME_WORDS, block_bits, block_start_words, deinterleave,
                       partition_lanes, transmit_words)


class GearboxTest(unittest.TestCase):
    def test_block_starts_in_frame(self):
        starts = block_start_words(10)
        self.assertEqual(tuple(starts[:5]), BLOCK_STARTS)
        self.assertEqual([s - FRAME_WORDS for s in starts[5:]], list(BLOCK_STARTS))

    def test_partition_lanes(self):
        self.assertEqual(partition_lanes(0), [0, 4, 8, 12, 16])
        self.assertEqual(partition_lanes(3), [3, 7, 11, 15, 19])

    def test_slots_lag_and_deinterleave(self):
        streams = lane_streams(Generator(63).rounds(40))
        for partition in range(GROUPS):
            words = transmit_words(streams, partition, 200)
            slots = deinterleave(words)
            for slot, lane in enumerate(partition_lanes(partition)):
                serial = "".join(block_bits(b) for b in streams[lane])
                self.assertEqual(slots[slot][:10 * slot], "0" * (10 * slot))
                self.assertEqual(slots[slot][10 * slot:], serial[:2000 - 10 * slot])

    def test_word_bit_order(self):
        streams = lane_streams(Generator(63).rounds(2))
        word = transmit_words(streams, 1, 1)[0]
        first = streams[1][0]
        for j in range(10):
            self.assertEqual((word >> (5 * j)) & 1, (first >> j) & 1)
        for slot in range(1, 5):
            self.assertEqual([(word >> (5 * j + slot)) & 1 for j in range(10)], [0] * 10)

    def test_link_through_phy(self):
        # Partition delays that are not multiples of 5 bits move PCS lanes to other slots.
        result = run_port(400, phy=True, partition_delay=[0, 17, 133, 251])
        self.assertEqual(sorted(r.last_lane for r in result.receivers), list(range(20)))
        self.assertEqual(result.deskew.alignments, 1)
        self.assertGreater(result.checked, 1000)
        counts = result.counts()
        self.assertEqual((counts["errored"], counts["bip_errors"], counts["sh_errors"]), (0, 0, 0))


if __name__ == "__main__":
    unittest.main()
