from .pcs import LANES

DEPTH = 25
WINDOW_LIMIT = 21           # data blocks past a marker that fail the window
CYCLES_PER_BLOCK = 13.2     # core cycles per block time of one lane
QUIET_CYCLES = 320          # without a marker before one opens a window
HUNT_CYCLES = 4095          # all lanes locked without a window, then any marker opens one


class Deskew:
    """Deskew and reorder of one port at block level.

    Each lane has its own ring of `depth` rows. Marker blocks are not stored;
    the write address at each marker is recorded. Once every lane is locked,
    a window opens at the first marker of a round (the first marker after
    QUIET_CYCLES without one), or at any marker once all lanes have been
    locked for HUNT_CYCLES without a window, so that a round spread over the
    whole period still fails a window. It fails when a lane that has its
    marker has written `limit` data blocks past it, or brings a second
    marker. A write into an unread row is an overrun. `window_rule=False`
    gives the plan before the review: align as soon as every lane has a
    marker, with none of these checks.
    """

    def __init__(self, am_spacing, depth=DEPTH, limit=WINDOW_LIMIT, window_rule=True, lanes=LANES):
        self.am_spacing = am_spacing
        self.depth = depth
        self.limit = limit
        self.window_rule = window_rule
        self.lanes = lanes
        self.rows = [[None] * depth for _ in range(lanes)]
        self.write_pointer = [0] * lanes
        self.marker_address = [None] * lanes
        self.read_pointer = [0] * lanes
        self.written = [0] * lanes
        self.read = [0] * lanes
        self.since_marker = [0] * lanes
        self.have_marker = [False] * lanes
        self.locked = [False] * lanes
        self.last_marker = None
        self.hunt_start = None
        self.state = "search"
        self.alignments = 0
        self.losses = 0
        self.skew_errors = 0
        self.realign_log = []
        self.overwritten = []
        self.output = []

    def restart(self, reason, time=None):
        if self.state == "aligned" and reason != "realign":
            self.losses += 1
        if reason in ("skew", "second marker", "overrun"):
            self.skew_errors += 1
        self.realign_log.append((time, reason))
        self.state = "search"
        self.have_marker = [False] * self.lanes
        self.hunt_start = time if all(self.locked) else None

    def lock(self, lane, time=None):
        self.locked[lane] = True
        if self.state == "search" and all(self.locked) and self.hunt_start is None:
            self.hunt_start = time

    def loss(self, lane, time=None):
        self.locked[lane] = False
        self.restart("lane loss", time)

    def write(self, item, time=None):
        lane = item.lane
        if item.marker:
            round_start = self.last_marker is None or time - self.last_marker >= QUIET_CYCLES / CYCLES_PER_BLOCK
            stale = self.hunt_start is not None and time - self.hunt_start >= HUNT_CYCLES / CYCLES_PER_BLOCK
            self.last_marker = time
            self.marker_address[lane] = self.write_pointer[lane]
            if self.state == "window" and self.have_marker[lane]:
                if self.window_rule:
                    self.restart("second marker", time)
                    return
            if self.state == "search":
                if self.window_rule and not (all(self.locked) and (round_start or stale)):
                    return
                self.state = "window"
                self.have_marker = [False] * self.lanes
            if self.state == "window":
                self.have_marker[lane] = True
                self.since_marker[lane] = 0
                if all(self.have_marker):
                    self._align()
            return

        self.rows[lane][self.write_pointer[lane]] = item
        self.write_pointer[lane] = (self.write_pointer[lane] + 1) % self.depth
        if self.state == "window" and self.have_marker[lane]:
            self.since_marker[lane] += 1
            if self.window_rule and self.since_marker[lane] >= self.limit:
                self.restart("skew", time)
        elif self.state == "aligned":
            self.written[lane] += 1
            if self.written[lane] - self.read[lane] > self.depth:
                self.overwritten.append((time, lane))
                if self.window_rule:
                    self.restart("overrun", time)

    def _align(self):
        self.state = "aligned"
        self.alignments += 1
        for lane in range(self.lanes):
            self.read_pointer[lane] = self.marker_address[lane]
            self.written[lane] = self.since_marker[lane]
            self.read[lane] = 0
            if self.written[lane] > self.depth:
                self.overwritten.append(("align", lane))
        self.output.append("aligned")

    def read_rounds(self, time=None):
        while self.state == "aligned" and all(w > r for w, r in zip(self.written, self.read)):
            if self.read[0] > 0 and self.read[0] % self.am_spacing == 0:
                if self.marker_address != self.read_pointer:
                    self.restart("marker address", time)
                    return
            round_items = []
            for lane in range(self.lanes):
                round_items.append(self.rows[lane][self.read_pointer[lane]])
                self.read_pointer[lane] = (self.read_pointer[lane] + 1) % self.depth
                self.read[lane] += 1
            self.output.append(round_items)
