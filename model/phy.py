from .pcs import GROUPS, SLOTS

WORD_BITS = 50
SLOT_BITS = 10
FRAME_WORDS = 33
BLOCK_STARTS = (0, 6, 13, 19, 26)


def block_bits(block):
    return format(block, "066b")[::-1]


def bits_block(bits):
    return int(bits[::-1], 2)


def word_bits(word):
    return format(word, "050b")[::-1]


def bits_word(bits):
    return int(bits[::-1], 2)


def partition_lanes(partition):
    """PCS lanes of a partition, in slot order."""
    return [partition + GROUPS * slot for slot in range(SLOTS)]


# TRANSMIT GEARBOX AND INTERLEAVE

def transmit_words(lane_blocks, partition, words):
    """tx_data words of one partition. Slot g starts g words after slot 0, zeros before."""
    streams = []
    for slot, lane in enumerate(partition_lanes(partition)):
        serial = "0" * (SLOT_BITS * slot) + "".join(block_bits(b) for b in lane_blocks[lane])
        needed = SLOT_BITS * words
        if len(serial) < needed:
            raise ValueError("not enough blocks for %d words on lane %d" % (words, lane))
        streams.append(serial[:needed])
    line = "".join(map("".join, zip(*streams)))
    return [bits_word(line[WORD_BITS * w:WORD_BITS * (w + 1)]) for w in range(words)]


def block_start_words(blocks):
    """Word (from the slot's own start) in which each block's first bit is sent."""
    return [(66 * index) // SLOT_BITS for index in range(blocks)]


# RECEIVE DE-INTERLEAVE

def deinterleave(words, offset=0):
    """Five slot bit strings from received words, optionally dropping `offset` leading bits."""
    line = "".join(word_bits(w) for w in words)[offset:]
    return [line[slot::SLOTS] for slot in range(SLOTS)]
