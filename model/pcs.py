LANES = 20
GROUPS = 4
SLOTS = 5

CONTROL_HEADER = 0b01  # bit 0 = 1, bit 1 = 0 on the line
DATA_HEADER = 0b10
IDLE_PAYLOAD = 0x000000000000001E
AM_SPACING_RESET = 16383
SCRAMBLER_SEED = 0           # scrambler state after reset

MASK58 = (1 << 58) - 1
MASK64 = (1 << 64) - 1
MASK66 = (1 << 66) - 1

# IEEE 802.3 Table 82-2, M0 M1 M2 per PCS lane
MARKER_CODES = [
    (0xC1, 0x68, 0x21), (0x9D, 0x71, 0x8E), (0x59, 0x4B, 0xE8), (0x4D, 0x95, 0x7B),
    (0xF5, 0x07, 0x09), (0xDD, 0x14, 0xC2), (0x9A, 0x4A, 0x26), (0x7B, 0x45, 0x66),
    (0xA0, 0x24, 0x76), (0x68, 0xC9, 0xFB), (0xFD, 0x6C, 0x99), (0xB9, 0x91, 0x55),
    (0x5C, 0xB9, 0xB2), (0x1A, 0xF8, 0xBD), (0x83, 0xC7, 0xCA), (0x35, 0x36, 0xCD),
    (0xC4, 0x31, 0x4C), (0xAD, 0xD6, 0xB7), (0x5F, 0x66, 0x2A), (0xC0, 0xF0, 0xE5),
]


def mask(width):
    return (1 << width) - 1


def make_block(header, payload):
    return header | (payload << 2)


def block_header(block):
    return block & 0b11


def block_payload(block):
    return block >> 2


def header_ok(block):
    return block_header(block) in (CONTROL_HEADER, DATA_HEADER)


def bip_of_block(block):
    # Payload bit p is block bit p + 2 and lands in BIP bit p mod 8, so the
    # payload part is the XOR of its bytes. Header bits go to BIP bits 3 and 4.
    payload = block_payload(block)
    parity = 0
    for shift in range(0, 64, 8):
        parity ^= (payload >> shift) & 0xFF
    parity ^= (block & 1) << 3
    parity ^= ((block >> 1) & 1) << 4
    return parity


def marker_payload(lane, bip3):
    m0, m1, m2 = MARKER_CODES[lane]
    fields = (m0, m1, m2, bip3, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, bip3 ^ 0xFF)
    payload = 0
    for index, value in enumerate(fields):
        payload |= value << (8 * index)
    return payload


def marker_block(lane, bip3):
    return make_block(CONTROL_HEADER, marker_payload(lane, bip3))


def marker_lane(block):
    """PCS lane whose marker this is (BIP fields ignored), or None."""
    if block_header(block) != CONTROL_HEADER:
        return None
    payload = block_payload(block)
    fields = [(payload >> (8 * index)) & 0xFF for index in range(8)]
    for lane, code in enumerate(MARKER_CODES):
        if tuple(fields[0:3]) == code and tuple(fields[4:7]) == tuple(c ^ 0xFF for c in code):
            return lane
    return None


def marker_bip3(block):
    return (block_payload(block) >> 24) & 0xFF


# SCRAMBLER x^58 + x^39 + 1
# State bit j holds scrambled bit n - 58 + j, so bit 57 is the newest.

class Scrambler:
    def __init__(self, seed=SCRAMBLER_SEED):
        self.state = seed & MASK58

    def scramble(self, payload):
        history = self.state
        out = 0
        # Chunks of at most 39 bits, so both taps fall on bits already known.
        for start, width in ((0, 39), (39, 25)):
            combined = history | (out << 58)
            data = (payload >> start) & mask(width)
            tap39 = (combined >> (start + 19)) & mask(width)
            tap58 = (combined >> start) & mask(width)
            out |= (data ^ tap39 ^ tap58) << start
        self.state = ((history | (out << 58)) >> 64) & MASK58
        return out


class Descrambler:
    def __init__(self, seed=0):
        self.state = seed & MASK58

    def descramble(self, scrambled):
        combined = self.state | (scrambled << 58)
        data = scrambled ^ ((combined >> 19) & MASK64) ^ (combined & MASK64)
        self.state = (combined >> 64) & MASK58
        return data


# GENERATOR

class Injection:
    """One INJECT request: KIND, LANE, BIT, taken at data block `after` of the port."""

    def __init__(self, kind, lane, bit, after=0):
        self.kind = kind
        self.lane = lane
        self.bit = bit
        self.after = after
        self.applied_block = None
        self.applied_period = None
        self.dropped = kind == 3


class Generator:
    """Scrambled idle with markers for one port, one round of 20 blocks per call.

    Data block n of the port (markers not counted) is on PCS lane n mod 20.
    A marker round comes first after reset and then after every AM_SPACING
    data rounds. The spacing is taken at each marker round, so after a reset
    the first period has the register's reset value whatever is written
    later: `first_spacing` gives it, and None starts at `am_spacing`, which
    keeps reference runs short. Requests are held by the hardware spacing
    rules (kinds 1 and 2 once per lane in a marker period, every kind two
    blocks after the previous injection) unless `spacing` is False, which
    shows what the rules prevent.
    """

    def __init__(self, am_spacing=AM_SPACING_RESET, seed=SCRAMBLER_SEED, spacing=True, first_spacing=None):
        self.scrambler = Scrambler(seed)
        self.am_spacing = am_spacing
        self.next_am_spacing = am_spacing
        self.first_spacing = first_spacing
        self.spacing = spacing
        self.bip = [0] * LANES
        self.data_rounds_left = 0
        self.data_block = 0
        self.period = -1
        self.pending = []
        self.applied = []
        self.last_injected_block = None
        self.injected_periods = {}

    def set_am_spacing(self, value):
        self.next_am_spacing = value

    def request(self, injection):
        self.pending.append(injection)

    def _take(self, lane):
        for injection in self.pending:
            if injection.dropped or injection.lane != lane or injection.after > self.data_block:
                continue
            if self.spacing:
                if injection.kind in (1, 2) and self.injected_periods.get(lane) == self.period:
                    continue
                if self.last_injected_block is not None and self.data_block < self.last_injected_block + 2:
                    continue
            self.pending.remove(injection)
            return injection
        return None

    def next_round(self):
        if self.data_rounds_left == 0:
            self.am_spacing = self.next_am_spacing
            if self.period < 0 and self.first_spacing is not None:
                self.am_spacing = self.first_spacing
            self.data_rounds_left = self.am_spacing
            self.period += 1
            blocks = []
            for lane in range(LANES):
                block = marker_block(lane, self.bip[lane])
                self.bip[lane] = bip_of_block(block)
                blocks.append(block)
            return True, blocks

        blocks = []
        for lane in range(LANES):
            injection = self._take(lane)
            payload = IDLE_PAYLOAD
            if injection is not None and injection.kind == 0:
                payload ^= 1 << injection.bit
            block = make_block(CONTROL_HEADER, self.scrambler.scramble(payload))
            self.bip[lane] ^= bip_of_block(block)
            if injection is not None:
                if injection.kind == 1:
                    block ^= 1 << (injection.bit + 2)
                elif injection.kind == 2:
                    block ^= 1 << (injection.bit & 1)
                injection.applied_block = self.data_block
                injection.applied_period = self.period
                self.applied.append(injection)
                if injection.kind in (1, 2):
                    self.injected_periods[lane] = self.period
                self.last_injected_block = self.data_block
            blocks.append(block)
            self.data_block += 1
        self.data_rounds_left -= 1
        return False, blocks

    def rounds(self, count):
        return [self.next_round() for _ in range(count)]


def lane_streams(rounds):
    """Per-lane block lists from a list of (is_marker, blocks) rounds."""
    return [[blocks[lane] for _, blocks in rounds] for lane in range(LANES)]
