import unittest

from model.deskew import CYCLES_PER_BLOCK, HUNT_CYCLES, WINDOW_LIMIT as LIMIT, Deskew
from model.link import run_port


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
            self.assertGreater(result.checked, 3000)

    def test_skew_past_limit(self):
        for blocks in (LIMIT, LIMIT + 2, 43):
            counts = run_port(400, skew=skewed(11, blocks)).counts()
            self.assertEqual(counts["alignments"], 0)
            self.assertGreater(counts["skew_errors"], 0)

    def test_wide_skew_sets_skew_error(self):
        # Review case 3 at 30 blocks: the gaps of 30 and 34 blocks both pass for
        # quiet, so windows open and fail at the limit.
        result = run_port(400, skew=skewed(11, 30))
        counts = result.counts()
        self.assertEqual(counts["alignments"], 0)
        self.assertGreater(counts["skew_errors"], 0)

    def test_round_without_quiet_gap(self):
        # Three groups 21 blocks apart leave no gap of 320 core cycles at
        # AM_SPACING 63, so only the fallback after 4095 locked cycles opens a
        # window, and it fails.
        skew = [21 * (lane % 3) for lane in range(20)]
        result = run_port(900, skew=skew)
        self.assertEqual(result.deskew.alignments, 0)
        self.assertGreater(result.deskew.skew_errors, 0)
        first_window = result.deskew.realign_log[0][0]
        self.assertGreater(first_window, HUNT_CYCLES / CYCLES_PER_BLOCK)

    def test_skew_aliases_past_period(self):
        # Markers carry no round number: 45 blocks late is 19 blocks early
        # against the next round, so the port aligns one round apart. 44 blocks
        # is the least at AM_SPACING 63.
        result = run_port(500, skew=skewed(11, 45))
        self.assertEqual(result.deskew.alignments, 1)
        self.assertGreater(result.errored, 500)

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
        self.assertEqual((counts["alignments"], counts["skew_errors"], counts["errored"]), (1, 0, 0))

    def test_corrupted_marker(self):
        result = run_port(400, line_flips=[(7, 192, 5)])
        counts = result.counts()
        self.assertEqual((counts["am_invalid"], counts["bip_errors"], counts["errored"]), (1, 1, 0))
        self.assertEqual((counts["alignments"], counts["losses"]), (1, 0))

    def test_realign_first_block_loads_descrambler(self):
        result = run_port(400, realign_at=[230])
        counts = result.counts()
        self.assertEqual((counts["alignments"], counts["losses"], counts["errored"]), (2, 0, 0))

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


class Entry:
    def __init__(self, marker, lane):
        self.marker = marker
        self.lane = lane
        self.header_ok = True
        self.payload = 0


class LineUpTest(unittest.TestCase):
    """Two lanes fed by hand: spacing 7, ring of 5, window limit 3."""

    def feed(self, deskew, time, skip=None):
        for lane in range(2):
            position = time % 8
            if (time, lane) == skip:
                continue
            deskew.write(Entry(position == 0, lane), time)
        deskew.read_rounds(time)

    def make(self):
        deskew = Deskew(7, depth=5, limit=3, lanes=2)
        deskew.lock(0)
        deskew.lock(1)
        return deskew

    def test_lined_up(self):
        deskew = self.make()
        for time in range(8, 60):
            self.feed(deskew, time)
        self.assertEqual((deskew.alignments, deskew.losses, deskew.realign_log), (1, 0, []))

    def test_lost_block_realigns(self):
        deskew = self.make()
        for time in range(8, 60):
            self.feed(deskew, time, skip=(20, 1))
        self.assertEqual(deskew.realign_log[0][1], "marker address")
        self.assertEqual(deskew.losses, 1)

    def test_stalled_lane_overruns(self):
        deskew = self.make()
        for time in range(8, 12):
            self.feed(deskew, time)
        for time in range(12, 20):
            deskew.write(Entry(time % 8 == 0, 0), time)
            deskew.read_rounds(time)
        self.assertEqual(deskew.realign_log[0][1], "overrun")
        self.assertEqual(deskew.skew_errors, 1)
