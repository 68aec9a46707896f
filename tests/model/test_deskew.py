import unittest

from model.deskew import DEPTH, WINDOW_MARGIN
from model.link import run_port

LIMIT = DEPTH - WINDOW_MARGIN


def skewed(lane, blocks):
    skew = [0] * 20
    skew[lane] = blocks
    return skew


class DeskewTest(unittest.TestCase):
    def test_skew_up_to_limit(self):
        for blocks in (0, 9, LIMIT - 1):
            result = run_port(400, skew=skewed(11, blocks))
            counts = result.counts()
            self.assertEqual((counts["alignments"], counts["skew_errors"], counts["errored"]), (1, 0, 0))
            self.assertGreater(result.checked, 4000)

    def test_skew_past_limit(self):
        result = run_port(400, skew=skewed(11, LIMIT + 1))
        counts = result.counts()
        self.assertEqual(counts["alignments"], 0)
        self.assertGreater(counts["skew_errors"], 0)

    def test_thirty_blocks_without_window(self):
        # The early lanes overwrite their first rows before lane 0's marker arrives,
        # and are read 25 blocks out of place for good: the addresses still line up.
        result = run_port(400, skew=skewed(0, 30), window_rule=False)
        counts = result.counts()
        self.assertEqual((counts["alignments"], counts["losses"]), (1, 0))
        self.assertGreater(counts["errored"], 400)
        self.assertTrue(result.deskew.overwritten)

    def test_late_lane_without_window(self):
        # Lane 0 locks a marker period late, after lanes 1 to 19 but ahead of lane 5.
        skew = [0] * 20
        skew[0], skew[5] = 2, 12
        lock_time = [0] * 20
        lock_time[0] = 131
        without = run_port(600, skew=skew, lane_lock_time=lock_time, window_rule=False)
        self.assertEqual(without.deskew.losses, 0)
        self.assertGreater(without.errored, 700)
        with_rule = run_port(600, skew=skew, lane_lock_time=lock_time)
        counts = with_rule.counts()
        self.assertEqual((counts["alignments"], counts["skew_errors"], counts["errored"]), (1, 1, 0))

    def test_corrupted_marker(self):
        result = run_port(400, line_flips=[(7, 192, 5)])
        counts = result.counts()
        self.assertEqual((counts["am_invalid"], counts["bip_errors"], counts["errored"]), (1, 1, 0))
        self.assertEqual((counts["alignments"], counts["losses"]), (1, 0))

    def test_realign_first_block_loads_descrambler(self):
        result = run_port(400, realign_at=[230])
        counts = result.counts()
        self.assertEqual((counts["alignments"], counts["losses"], counts["errored"]), (2, 1, 0))

    def test_lane_loss_realigns(self):
        flips = [(3, index, 0) for index in range(200, 266)]
        result = run_port(800, line_flips=flips)
        counts = result.counts()
        self.assertEqual(counts["losses"], 1)
        self.assertEqual(counts["alignments"], 2)
        realigned = result.checker.alignment_checked[-1]
        # Blocks 200 to 264 carry bad headers and the 65th drops block lock. Block 256
        # is the marker slot, so 63 bad data blocks reach the checker first.
        self.assertEqual((counts["sh_errors"], counts["am_invalid"], counts["errored"]), (65, 1, 63))
        self.assertEqual([entry for entry in result.checker.errored_blocks if entry[0] >= realigned], [])
        self.assertGreater(result.checked - realigned, 2000)


if __name__ == "__main__":
    unittest.main()
