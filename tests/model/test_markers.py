import random
import unittest

from model.pcs import (AM_SPACING_RESET, CONTROL_HEADER, LANES, Generator, bip_of_block, make_block,
                       marker_bip3, marker_block, marker_lane)

# IEEE 802.3 Table 82-3, block bits per BIP3 bit
BIP_BITS = [
    [2, 10, 18, 26, 34, 42, 50, 58],
    [3, 11, 19, 27, 35, 43, 51, 59],
    [4, 12, 20, 28, 36, 44, 52, 60],
    [0, 5, 13, 21, 29, 37, 45, 53, 61],
    [1, 6, 14, 22, 30, 38, 46, 54, 62],
    [7, 15, 23, 31, 39, 47, 55, 63],
    [8, 16, 24, 32, 40, 48, 56, 64],
    [9, 17, 25, 33, 41, 49, 57, 65],
]


def table_bip(block):
    value = 0
    for index, positions in enumerate(BIP_BITS):
        parity = 0
        for position in positions:
            parity ^= (block >> position) & 1
        value |= parity << index
    return value


class MarkerTest(unittest.TestCase):
    def test_bip_of_known_block(self):
        # idle control block: header bit 0 goes to BIP bit 3, payload 0x1E to bits 1 to 4
        self.assertEqual(bip_of_block(make_block(CONTROL_HEADER, 0x1E)), 0x16)

    def test_bip_matches_table(self):
        generator = random.Random(3)
        for _ in range(200):
            block = generator.getrandbits(66)
            self.assertEqual(bip_of_block(block), table_bip(block))

    def test_marker_encoding(self):
        # IEEE 802.3 Table 82-2, lanes 0, 1 and 19, with BIP3 0x5A
        expected = {0: (0xC1, 0x68, 0x21), 1: (0x9D, 0x71, 0x8E), 19: (0xC0, 0xF0, 0xE5)}
        for lane, (m0, m1, m2) in expected.items():
            block = marker_block(lane, 0x5A)
            fields = [(block >> (2 + 8 * i)) & 0xFF for i in range(8)]
            self.assertEqual(block & 3, 1)
            self.assertEqual(fields, [m0, m1, m2, 0x5A, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, 0xA5])
            self.assertEqual(marker_lane(block), lane)
        self.assertEqual(len({marker_block(lane, 0) for lane in range(LANES)}), LANES)

    def test_marker_bip_covers_period(self):
        generator = Generator(63)
        lane_blocks = [[] for _ in range(LANES)]
        markers = []
        for _ in range(3 * 64 + 1):
            is_marker, blocks = generator.next_round()
            if is_marker:
                markers.append(blocks)
            for lane in range(LANES):
                lane_blocks[lane].append(blocks[lane])
        for lane in range(LANES):
            for period in (1, 2, 3):
                covered = lane_blocks[lane][64 * (period - 1):64 * period]
                parity = 0
                for block in covered:
                    parity ^= table_bip(block)
                self.assertEqual(marker_bip3(markers[period][lane]), parity)

    def test_marker_distance_at_reset(self):
        # IEEE 802.3 Clause 82.2.7: 16383 data blocks between markers, period 16384
        generator = Generator()
        self.assertEqual(generator.am_spacing, AM_SPACING_RESET)
        positions = [index for index in range(2 * 16384 + 1) if generator.next_round()[0]]
        self.assertEqual(positions, [0, 16384, 32768])

    def test_first_period_keeps_reset_spacing(self):
        # Round 0 after reset is a marker round and takes the spacing then in
        # the register, so a value written later acts from the second marker.
        generator = Generator(63, first_spacing=100)
        positions = [index for index in range(240) if generator.next_round()[0]]
        self.assertEqual(positions, [0, 101, 165, 229])


if __name__ == "__main__":
    unittest.main()
