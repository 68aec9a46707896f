from .checker import Checker
from .deskew import DEPTH, WINDOW_LIMIT, Deskew
from .pcs import GROUPS, LANES, SCRAMBLER_SEED, SLOTS, Generator, lane_streams
from .phy import SLOT_BITS, WORD_BITS, bits_word, block_bits, deinterleave, transmit_words, word_bits
from .receive import LaneReceiver


class PortResult:
    def __init__(self, receivers, deskew, checker, generator):
        self.receivers = receivers
        self.deskew = deskew
        self.checker = checker
        self.generator = generator
        self.bip_errors = [0] * LANES
        self.sh_errors = [0] * LANES
        self.am_invalid = [0] * LANES
        for receiver in receivers:
            lane = receiver.last_lane
            if lane is not None:
                self.bip_errors[lane] += receiver.bip_errors
                self.sh_errors[lane] += receiver.sh_errors
                self.am_invalid[lane] += receiver.am_invalid
        self.checked = checker.checked
        self.errored = checker.errored
        self.bit_errors = checker.bit_errors

    def counts(self):
        return {
            "bip_errors": sum(self.bip_errors),
            "sh_errors": sum(self.sh_errors),
            "am_invalid": sum(self.am_invalid),
            "errored": self.errored,
            "bit_errors": self.bit_errors,
            "alignments": self.deskew.alignments,
            "losses": self.deskew.losses,
            "skew_errors": self.deskew.skew_errors,
        }


def run_port(rounds, am_spacing=63, injections=(), line_flips=(), skew=None, phy=False,
             partition_delay=None, seed=SCRAMBLER_SEED, spacing=True, depth=DEPTH,
             limit=WINDOW_LIMIT, window_rule=True, lane_lock_time=None, realign_at=()):
    """Generator to checker for one port.

    `line_flips` holds (pcs_lane, lane_block, block_bit) errors on the line.
    `skew` delays PCS lanes at the deskew, in blocks. With `phy` the lanes go
    through the transmit gearbox and interleave, and `partition_delay` puts
    that many bits ahead of each partition's received line.
    `lane_lock_time` holds each lane's entries back until its first marker at
    or after that time, as a late marker lock would. `realign_at` lists times
    at which REALIGN is written. A lane counts as locked at the deskew from
    its first entry after a lock until its lane_locked falls.
    """
    generator = Generator(am_spacing, seed, spacing)
    for injection in injections:
        generator.request(injection)
    streams = lane_streams(generator.rounds(rounds))

    for lane, index, bit in line_flips:
        streams[lane][index] ^= 1 << bit

    receivers = []
    if phy:
        words = (len(streams[0]) * 66) // SLOT_BITS - SLOTS
        delay = partition_delay or [0] * GROUPS
        for partition in range(GROUPS):
            line = transmit_words(streams, partition, words)
            for bits in deinterleave_delayed(line, delay[partition]):
                receivers.append(LaneReceiver(am_spacing).run(bits))
    else:
        for lane in range(LANES):
            bits = "".join(block_bits(block) for block in streams[lane])
            receivers.append(LaneReceiver(am_spacing).run(bits))

    skew = skew or [0] * LANES
    lock_time = lane_lock_time or [0] * LANES
    events = []
    for receiver in receivers:
        lane_events = [(item.time, 1, item) for item in receiver.items]
        lane_events += [(time, 0, lane) for time, lane in receiver.losses]
        lane_events.sort(key=lambda event: (event[0], event[1]))
        locked = False
        for time, kind, value in lane_events:
            if kind == 0:
                if locked:
                    events.append((time + skew[value], -1, "loss", value))
                locked = False
                continue
            item = value
            if not locked:
                if item.time < lock_time[item.lane] or not item.marker:
                    continue
                locked = True
                events.append((item.time + skew[item.lane], -1, "lock", item.lane))
            events.append((item.time + skew[item.lane], item.lane, "item", item))
    for time in realign_at:
        events.append((time, -1, "realign", None))
    # Skewed lanes run past the end of the others; cut the run where the first lane ends.
    events = [event for event in events if event[0] < rounds]
    events.sort(key=lambda event: (event[0], event[1]))

    deskew = Deskew(am_spacing, depth, limit, window_rule)
    checker = Checker()
    index = 0
    while index < len(events):
        time = events[index][0]
        while index < len(events) and events[index][0] == time:
            _, _, kind, value = events[index]
            if kind == "item":
                deskew.write(value, time)
            elif kind == "lock":
                deskew.lock(value, time)
            elif kind == "loss":
                deskew.loss(value, time)
            else:
                deskew.restart("realign", time)
            index += 1
        deskew.read_rounds(time)
        checker.consume(deskew.output)
        deskew.output = []
    return PortResult(receivers, deskew, checker, generator)


def deinterleave_delayed(words, delay_bits):
    line = "0" * delay_bits + "".join(word_bits(w) for w in words)
    usable = (len(line) // WORD_BITS) * WORD_BITS
    shifted = [bits_word(line[i:i + WORD_BITS]) for i in range(0, usable, WORD_BITS)]
    return deinterleave(shifted)
