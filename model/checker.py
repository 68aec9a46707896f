from .pcs import IDLE_PAYLOAD, Descrambler


class Checker:
    """Descrambler and counters after the deskew.

    The first block after each alignment only loads the descrambler. Every
    other block must have header 10 and descramble to the idle block.
    """

    def __init__(self):
        self.descrambler = Descrambler()
        self.load_next = True
        self.checked = 0
        self.errored = 0
        self.bit_errors = 0
        self.errored_blocks = []
        self.alignment_checked = []

    def consume(self, output):
        for entry in output:
            if entry == "aligned":
                self.load_next = True
                self.alignment_checked.append(self.checked)
                continue
            for item in entry:
                self.block(item)

    def block(self, item):
        data = self.descrambler.descramble(item.payload)
        if self.load_next:
            self.load_next = False
            return
        self.checked += 1
        bits = bin(data ^ IDLE_PAYLOAD).count("1")
        self.bit_errors += bits
        if bits or not item.header_ok:
            self.errored += 1
            self.errored_blocks.append((self.checked - 1, item.lane, bits))
