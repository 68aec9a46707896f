"""Tests of flow/lib/gds_dates.py on small streams written here."""
import importlib.util
import pathlib
import struct
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("gds_dates", ROOT / "flow/lib/gds_dates.py")
gds_dates = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(gds_dates)


def record(rtype, dtype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), rtype, dtype) + payload


def stream(year):
    date = struct.pack(">12h", year, 12, 22, 11, 30, 0, year, 12, 22, 11, 30, 0)
    name = b"TOP\x00"
    return (record(0x00, 0x02, struct.pack(">h", 600))      # HEADER
            + record(0x01, 0x02, date)                       # BGNLIB
            + record(0x02, 0x06, b"LIB\x00")                 # LIBNAME
            + record(0x05, 0x02, date)                       # BGNSTR
            + record(0x06, 0x06, name)                       # STRNAME
            + record(0x07, 0x00)                             # ENDSTR
            + record(0x04, 0x00)                             # ENDLIB
            + b"\x00" * 6)


class GdsDatesTest(unittest.TestCase):
    def test_two_runs_give_one_file(self):
        first, dated = gds_dates.fix_dates(stream(2026))
        second, _ = gds_dates.fix_dates(stream(2031))
        self.assertEqual(dated, 2)
        self.assertEqual(first, second)
        self.assertNotEqual(stream(2026), stream(2031))

    def test_only_dates_change(self):
        original = stream(2026)
        fixed, _ = gds_dates.fix_dates(original)
        self.assertEqual(len(fixed), len(original))
        self.assertIn(gds_dates.FIXED, fixed)
        self.assertTrue(fixed.endswith(b"TOP\x00" + record(0x07, 0x00) + record(0x04, 0x00) + b"\x00" * 6))

    def test_truncated_stream_fails(self):
        with self.assertRaises(ValueError):
            gds_dates.fix_dates(stream(2026)[:30])

    def test_stream_without_endlib_fails(self):
        with self.assertRaises(ValueError):
            gds_dates.fix_dates(stream(2026)[:-10])

    def test_odd_record_length_fails(self):
        bad = bytearray(stream(2026))
        bad[0:2] = struct.pack(">H", 5)
        with self.assertRaises(ValueError):
            gds_dates.fix_dates(bytes(bad))


if __name__ == "__main__":
    unittest.main()
