#!/usr/bin/env python3
"""Set every date in a GDSII stream to one fixed date, in place.

The GDS writer stamps the library and each structure with the time of the
run (the modification and access dates of BGNLIB and BGNSTR), so two
streams of the same layout differ and their checksums with them. Sign-off's
levels check compares the partition's GDS checksum with that of its passing
run, and the hand-off manifest lists checksums: with the dates fixed, a
layout streamed again from the same database gives the same file.

Usage: gds_dates.py FILE.gds
Exits non-zero on a stream that does not parse as GDSII records.
"""
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
INT16 = 0x02
# 2000-01-01 00:00:00, twice (modified, accessed)
FIXED = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fix_dates(data):
    """Return the stream with every BGNLIB and BGNSTR date set to FIXED."""
    out = bytearray(data)
    offset = 0
    dated = 0
    ended = False
    while offset < len(out):
        if ended:
            # Padding after ENDLIB is zeros only
            if any(out[offset:]):
                raise ValueError(f"data after ENDLIB at byte {offset}")
            break
        if offset + 4 > len(out):
            raise ValueError(f"truncated record header at byte {offset}")
        length, rtype, dtype = struct.unpack_from(">HBB", out, offset)
        if length < 4 or length % 2 or offset + length > len(out):
            raise ValueError(f"bad record length {length} at byte {offset}")
        if rtype in (BGNLIB, BGNSTR):
            if dtype != INT16 or length != 4 + len(FIXED):
                raise ValueError(f"bad date record at byte {offset}")
            out[offset + 4:offset + length] = FIXED
            dated += 1
        elif rtype == ENDLIB:
            ended = True
        offset += length
    if not ended:
        raise ValueError("no ENDLIB record")
    if dated == 0:
        raise ValueError("no BGNLIB or BGNSTR record")
    return bytes(out), dated


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    path = argv[1]
    with open(path, "rb") as stream:
        data = stream.read()
    try:
        fixed, dated = fix_dates(data)
    except ValueError as error:
        print(f"gds_dates: {path}: {error}", file=sys.stderr)
        return 1
    with open(path, "wb") as stream:
        stream.write(fixed)
    print(f"gds_dates: {path}: {dated} dates set to 2000-01-01")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
