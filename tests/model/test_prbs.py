import unittest

from model.prbs import LOCK_WORDS, PRBS9, PRBS31, PrbsChecker, PrbsGenerator


def berlekamp_massey(bits):
    """Shortest connection polynomial over GF(2), bit i = coefficient of x^i."""
    connection, previous = 1, 1
    length, shift = 0, 1
    for n in range(len(bits)):
        discrepancy = bits[n]
        for i in range(1, length + 1):
            discrepancy ^= ((connection >> i) & 1) & bits[n - i]
        if discrepancy:
            saved = connection
            connection ^= previous << shift
            if 2 * length <= n:
                length, previous, shift = n + 1 - length, saved, 1
                continue
        shift += 1
    return connection, length


def poly_mulmod(a, b, modulus, degree):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if (a >> degree) & 1:
            a ^= modulus
    return product


def order_is(modulus, degree, order):
    result, base, exponent = 1, 2, order
    while exponent:
        if exponent & 1:
            result = poly_mulmod(result, base, modulus, degree)
        base = poly_mulmod(base, base, modulus, degree)
        exponent >>= 1
    return result == 1


def reciprocal(poly, degree):
    return sum(((poly >> i) & 1) << (degree - i) for i in range(degree + 1))


class PrbsTest(unittest.TestCase):
    def test_prbs9_period(self):
        bits = PrbsGenerator(PRBS9).bits(3 * 511)
        self.assertEqual(berlekamp_massey(bits[:100]), (1 | (1 << 5) | (1 << 9), 9))
        self.assertEqual(bits[:511], bits[511:1022])
        for divisor in (7, 73):
            self.assertNotEqual(bits[:511], bits[divisor:511 + divisor])

    def test_prbs31_period(self):
        # 2^31 - 1 is prime, so x^(2^31-1) = 1 with x != 1 gives exactly that order
        bits = PrbsGenerator(PRBS31).bits(200)
        connection, length = berlekamp_massey(bits)
        self.assertEqual(length, 31)
        self.assertEqual(connection, 1 | (1 << 28) | (1 << 31))
        characteristic = reciprocal(connection, 31)
        self.assertTrue(order_is(characteristic, 31, (1 << 31) - 1))

    def test_first_bits(self):
        bits = PrbsGenerator(PRBS31).bits(34)
        self.assertEqual(bits[:28], [0] * 28)
        self.assertEqual(bits[28:31], [1, 1, 1])

    def feed(self, taps, words, inject=(), invert=False, stuck=None, flip=None):
        generator = PrbsGenerator(taps)
        checker = PrbsChecker(taps)
        for index in range(words):
            word = generator.word(index in inject)
            if invert:
                word ^= (1 << 50) - 1
            if stuck is not None:
                word = stuck
            if flip and index in flip:
                word ^= 1 << flip[index]
            checker.word(word)
        return checker

    def test_one_injection_counts_once(self):
        for taps in (PRBS31, PRBS9):
            checker = self.feed(taps, 300, inject={150})
            self.assertTrue(checker.locked)
            self.assertEqual(checker.errors, 1)

    def test_line_error_counts_once(self):
        # A flip among the newest bits of a word would also reach a checker
        # that reseeded from the data, and then count again.
        for taps in (PRBS31, PRBS9):
            self.assertEqual(self.feed(taps, 300, flip={150: 45}).errors, 1)

    def test_each_injection_counts_once(self):
        checker = self.feed(PRBS31, 300, inject={100, 101, 140})
        self.assertEqual(checker.errors, 3)

    def test_dead_lane_never_locks(self):
        for taps in (PRBS31, PRBS9):
            for stuck in (0, (1 << 50) - 1):
                self.assertFalse(self.feed(taps, 400, stuck=stuck).locked)

    def test_inverted_pattern_does_not_lock(self):
        self.assertFalse(self.feed(PRBS31, 400, invert=True).locked)

    def test_error_during_acquisition_reseeds(self):
        checker = self.feed(PRBS31, 300, flip={30: 3})
        self.assertTrue(checker.locked)
        self.assertEqual(checker.seeds, 2)
        self.assertEqual(checker.errors, 0)
        self.assertEqual(checker.locked_words, 300 - 31 - 1 - 64)


if __name__ == "__main__":
    unittest.main()
