import random
import unittest

from model.pcs import IDLE_PAYLOAD, MASK58, Descrambler, Scrambler


def serial_scramble(bits, register):
    # IEEE 802.3 49.2.6: out = in ^ S38 ^ S57, S0 the newest scrambled bit
    out = []
    for bit in bits:
        value = bit ^ register[38] ^ register[57]
        register.insert(0, value)
        register.pop()
        out.append(value)
    return out


def to_bits(value, width):
    return [(value >> i) & 1 for i in range(width)]


def from_bits(bits):
    return sum(bit << i for i, bit in enumerate(bits))


class ScramblerTest(unittest.TestCase):
    def test_matches_serial_form(self):
        generator = random.Random(5)
        seed = generator.getrandbits(58)
        scrambler = Scrambler(seed)
        register = [(seed >> (57 - i)) & 1 for i in range(58)]
        for _ in range(50):
            payload = generator.getrandbits(64)
            expected = from_bits(serial_scramble(to_bits(payload, 64), register))
            self.assertEqual(scrambler.scramble(payload), expected)

    def test_descrambler_inverts(self):
        scrambler = Scrambler()
        descrambler = Descrambler(scrambler.state)
        generator = random.Random(7)
        for _ in range(100):
            payload = generator.getrandbits(64)
            self.assertEqual(descrambler.descramble(scrambler.scramble(payload)), payload)

    def test_self_synchronizing(self):
        scrambler = Scrambler(0x2AAAAAAAAAAAAAA & MASK58)
        descrambler = Descrambler(0x155555555555555)
        first = descrambler.descramble(scrambler.scramble(IDLE_PAYLOAD))
        wrong = first ^ IDLE_PAYLOAD
        self.assertNotEqual(wrong, 0)
        self.assertEqual(wrong >> 58, 0, "errors past the first 58 bits")
        for _ in range(20):
            self.assertEqual(descrambler.descramble(scrambler.scramble(IDLE_PAYLOAD)), IDLE_PAYLOAD)

    def test_line_error_gives_three(self):
        scrambler = Scrambler()
        descrambler = Descrambler(scrambler.state)
        line = [scrambler.scramble(IDLE_PAYLOAD) for _ in range(4)]
        line[1] ^= 1 << 30
        errors = [bin(descrambler.descramble(word) ^ IDLE_PAYLOAD).count("1") for word in line]
        self.assertEqual(errors, [0, 1, 2, 0])


if __name__ == "__main__":
    unittest.main()
