from .pcs import (CONTROL_HEADER, bip_of_block, block_header, block_payload, header_ok,
                  marker_bip3, marker_lane, marker_payload)
from .phy import bits_block

LOCK_HEADERS = 64
BAD_WINDOW = 1024
BAD_LIMIT = 65
BAD_MARKERS = 4


class Item:
    """One receive queue entry (marker flag, PCS lane, header ok, payload)."""

    __slots__ = ("marker", "lane", "header_ok", "payload", "time")

    def __init__(self, marker, lane, ok, payload, time):
        self.marker = marker
        self.lane = lane
        self.header_ok = ok
        self.payload = payload
        self.time = time

    def __repr__(self):
        kind = "AM" if self.marker else "D"
        return "%s(lane %d, t %d)" % (kind, self.lane, self.time)


def _marker_matches(block, lane):
    if block_header(block) != CONTROL_HEADER:
        return False
    expected = marker_payload(lane, 0)
    keep = 0x00FFFFFF00FFFFFF
    return (block_payload(block) & keep) == (expected & keep)


class LaneReceiver:
    """One receive slot: block lock with slip, marker lock, BIP-8 and sync header checks.

    Entries go to `items` while the slot is locked, and (time, lane) pairs
    for each fall of lane_locked to `losses`. Times are in blocks of line time.
    """

    def __init__(self, am_spacing):
        self.am_spacing = am_spacing
        self.block_locked = False
        self.valid_count = 0
        self.window_count = 0
        self.bad_count = 0
        self.am_state = "search"
        self.lane = None
        self.last_lane = None
        self.since_marker = 0
        self.bad_markers = 0
        self.bip = 0
        self.bip_valid = False
        self.bip_errors = 0
        self.sh_errors = 0
        self.am_invalid = 0
        self.items = []
        self.losses = []
        self.lock_block = None
        self.time = 0
        self.position = 0

    @property
    def locked(self):
        return self.block_locked and self.am_state == "locked"

    def run(self, bits):
        while self.position + 66 <= len(bits):
            self.time = self.position // 66
            block = bits_block(bits[self.position:self.position + 66])
            slip = self._block_lock(block)
            if slip:
                self.position += 67
                continue
            self.position += 66
            if self.block_locked:
                self._marker_lock(block)
        return self

    def _drop_marker_lock(self):
        if self.am_state == "locked":
            self.losses.append((self.time, self.lane))
        self.am_state = "search"
        self.lane = None
        self.bip_valid = False

    def _block_lock(self, block):
        valid = header_ok(block)
        if not self.block_locked:
            if not valid:
                self.valid_count = 0
                return True
            self.valid_count += 1
            if self.valid_count == LOCK_HEADERS:
                self.block_locked = True
                self.window_count = 0
                self.bad_count = 0
            return False

        self.window_count += 1
        if not valid:
            self.bad_count += 1
            self.sh_errors += 1
        if self.bad_count == BAD_LIMIT:
            self.block_locked = False
            self.valid_count = 0
            self._drop_marker_lock()
            return True
        if self.window_count == BAD_WINDOW:
            self.window_count = 0
            self.bad_count = 0
        return False

    def _marker_lock(self, block):
        period = self.am_spacing + 1

        if self.am_state == "search":
            lane = marker_lane(block)
            if lane is not None:
                self.am_state = "candidate"
                self.lane = lane
                self.since_marker = 0
                self.bip = bip_of_block(block)
                self.bip_valid = True
            return

        self.since_marker += 1
        at_marker = self.since_marker == period

        if self.am_state == "candidate":
            if not at_marker:
                self.bip ^= bip_of_block(block)
                return
            if _marker_matches(block, self.lane):
                self._check_bip(block)
                self.am_state = "locked"
                self.last_lane = self.lane
                self.bad_markers = 0
                self.since_marker = 0
                self.lock_block = self.time
                self.items.append(Item(True, self.lane, True, block_payload(block), self.time))
            else:
                self._drop_marker_lock()
                self._marker_lock(block)
            return

        # Once locked, the block at the expected position is the marker whatever it holds.
        if at_marker:
            self.since_marker = 0
            self._check_bip(block)
            if _marker_matches(block, self.lane):
                self.bad_markers = 0
            else:
                self.am_invalid += 1
                self.bad_markers += 1
                if self.bad_markers == BAD_MARKERS:
                    self._drop_marker_lock()
                    return
            self.items.append(Item(True, self.lane, True, block_payload(block), self.time))
            return

        self.bip ^= bip_of_block(block)
        ok = block_header(block) == CONTROL_HEADER
        self.items.append(Item(False, self.lane, ok, block_payload(block), self.time))

    def _check_bip(self, block):
        if self.bip_valid and self.bip != marker_bip3(block):
            self.bip_errors += 1
        self.bip = bip_of_block(block)
        self.bip_valid = True
