WORD_BITS = 50
LOCK_WORDS = 64

PRBS31 = (31, 28)
PRBS9 = (9, 5)


class PrbsGenerator:
    """Bit n = bit n-a XOR bit n-b for x^a + x^b + 1, the a bits before bit 0 all ones."""

    def __init__(self, taps=PRBS31):
        self.length, self.tap = taps
        self.history = (1 << self.length) - 1

    def next_bit(self):
        bit = ((self.history >> (self.length - self.tap)) ^ self.history) & 1
        self.history = (self.history >> 1) | (bit << (self.length - 1))
        return bit

    def bits(self, count):
        return [self.next_bit() for _ in range(count)]

    def word(self, inject=False):
        value = 0
        for index in range(WORD_BITS):
            value |= self.next_bit() << index
        # PRBS_INJECT flips bit 0 of the word and leaves the LFSR alone.
        return value ^ 1 if inject else value


class PrbsChecker:
    """Seeds from the newest bits of one word, locks after 64 clean words, then runs free."""

    def __init__(self, taps=PRBS31):
        self.length, self.tap = taps
        self.seeded = False
        self.locked = False
        self.clean_words = 0
        self.errors = 0
        self.locked_words = 0
        self.seeds = 0
        self.history = 0

    def _predict_word(self):
        value = 0
        for index in range(WORD_BITS):
            bit = ((self.history >> (self.length - self.tap)) ^ self.history) & 1
            self.history = (self.history >> 1) | (bit << (self.length - 1))
            value |= bit << index
        return value

    def word(self, value):
        if not self.seeded:
            self.history = value >> (WORD_BITS - self.length)
            self.seeds += 1
            # The all-zero seed is the lock-up state, so a lane stuck at 0 never locks.
            self.seeded = self.history != 0
            self.clean_words = 0
            return

        wrong = bin(self._predict_word() ^ value).count("1")
        if self.locked:
            self.errors += wrong
            self.locked_words += 1
            return
        if wrong:
            self.seeded = False
            return
        self.clean_words += 1
        if self.clean_words == LOCK_WORDS:
            self.locked = True
            self.errors = 0
            self.locked_words = 0
