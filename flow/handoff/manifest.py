#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

LEVELS = ("pcs_lane", "pcs_tgc")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "loopback", "shift")

# File name after the level's name: kind, and the corner or mode it holds
KINDS = [
    (r"\.gds$", "layout", "-"),
    (r"\.lef$", "abstract", "-"),
    (r"_(SS|TT|FF)\.lib$", "timing view", None),
    (r"_lvs\.v$", "netlist, physical cells and supplies, for LVS", "-"),
    (r"\.v$", "netlist with scan, for timing and simulation", "-"),
    (r"\.spef$", "parasitics", " ".join(CORNERS)),
    (r"_(func|loopback|shift)\.sdc$", "constraints", None),
    (r"_pins\.csv$", "pin map", "-"),
    (r"_scan\.txt$", "scan chains", "-"),
]

NOTES = [
    "One SPEF serves SS, TT and FF, since the kit has one set of extraction rules.",
    "pcs_tgc.gds holds the eight pcs_lane partitions in full. The eight fakeregfile_128x64 banks are",
    "empty cells, since the kit has only an abstract (LEF) of that macro and no layout.",
    "The pcs_lane Liberty views were written by write_timing_model from the routed partition with its",
    "SPEF, one corner a session, under the flow constraints (func with scan_en free, so that they carry",
    "the scan_en arcs). The SDC files name time in ps and capacitance in fF.",
    "Timing reads the kit's SEQ libraries with the enable condition removed from the clock gates'",
    "CLK to GCLK arcs, as the flow does. With the condition, OpenSTA passes no clock through a gate",
    "whose enable is held at 1, and every register behind a clock gate goes untimed in shift.",
]


def classify(level, name):
    if not name.startswith(level):
        return None
    for pattern, kind, condition in KINDS:
        match = re.search(pattern, name)
        if match:
            return kind, condition if condition is not None else match.group(1)
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--checkout", required=True)
    args = parser.parse_args()
    root = Path(args.handoff)

    rows = []
    faults = []
    for level in LEVELS:
        for path in sorted((root / level).iterdir()):
            found = classify(level, path.name)
            if not found:
                faults.append(f"{path} is no hand-off view")
                continue
            kind, condition = found
            rows.append((f"{level}/{path.name}", level, kind, condition, path.stat().st_size, sha256(path)))

    # Every view that the set promises
    expected = {"pcs_lane/pcs_lane.lef"} | {f"pcs_lane/pcs_lane_{corner}.lib" for corner in CORNERS}
    for level in LEVELS:
        expected |= {f"{level}/{level}{suffix}" for suffix in (".gds", ".v", "_lvs.v", ".spef", "_pins.csv", "_scan.txt")}
        expected |= {f"{level}/{level}_{mode}.sdc" for mode in MODES}
    missing = sorted(expected - {row[0] for row in rows})
    faults += [f"{name} is missing" for name in missing]
    if faults:
        print(f"manifest: {len(faults)} faults, the first: {faults[0]}", file=sys.stderr)
        return 1

    with open(root / "manifest.tsv", "w") as out:
        out.write(f"# Kasama-PCS hand-off views, built from commit {args.commit} (build {args.build})\n")
        out.write(f"# Constraints, pin maps and scan tables written by the checkout at {args.checkout}\n")
        for note in NOTES:
            out.write(f"# {note}\n")
        out.write("file\tlevel\tkind\tcorner_or_mode\tbytes\tsha256\tcommit\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + f"\t{args.commit}\n")
    print(f"manifest: {len(rows)} files in {root / 'manifest.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
