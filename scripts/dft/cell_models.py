#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

# The libraries that flow/lib/kit.tcl reads, at one corner. Function does not
# depend on the corner.
FAMILIES = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}
VT_TAGS = ("L", "R", "SL")
ICG_PINS = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}


def kit_paths():
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    libs = []
    for tag in VT_TAGS:
        for family, date in FAMILIES.items():
            stem = f"asap7sc7p5t_{family}_{tag}VT_SS_nldm_{date}.lib"
            path = platform / "lib" / "NLDM" / stem
            if not path.exists():
                path = path.with_name(stem + ".gz")
            libs.append(path)
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VT_TAGS]
    return libs, lefs


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    """Cell name, whether it is an integrated clock gate, and its signal pins."""
    cells = {}
    text = read_text(path)
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        pins = {}
        pin_starts = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
        for pin_index, pin in enumerate(pin_starts):
            pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
            direction = re.search(r"\bdirection\s*:\s*(\w+)", body[pin.end():pin_end])
            pins[pin.group(1)] = direction.group(1) if direction else "unknown"
        cells[match.group(1)] = {
            "gate": "clock_gating_integrated_cell" in body,
            "pins": {name: kind for name, kind in pins.items() if kind != "internal"},
        }
    return cells


def lef_physical_cells(path):
    """LEF macros whose only pins are supplies (taps, fillers, decaps)."""
    physical = []
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read_text(path), re.M | re.S):
        uses = re.findall(r"^\s*PIN\s+\S+.*?^\s*USE\s+(\w+)", macro.group(2), re.M | re.S)
        signal_pins = [use for use in uses if use not in ("POWER", "GROUND")]
        if not signal_pins:
            physical.append(macro.group(1))
    return physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)

    libs, lefs = kit_paths()
    for path in libs + lefs:
        if not path.exists():
            sys.exit(f"cell_models: missing kit file {path}")

    # FUNCTIONAL MODELS
    # Yosys skips a cell whose output has no function, which leaves out the
    # clock gates (their state is a statetable).
    functional = output.with_suffix(".yosys.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libs)
    script += f"write_verilog -noattr {functional}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cell_models: yosys failed\n{result.stdout}{result.stderr}")
    functional_text = functional.read_text()
    modeled = set(re.findall(r"^module\s+(\w+)\(", functional_text, re.M))

    # CLOCK GATES
    wrappers = []
    missing = []
    cells = {}
    for path in libs:
        cells.update(liberty_cells(path))
    for name, cell in sorted(cells.items()):
        if name in modeled:
            continue
        if cell["gate"] and cell["pins"] == ICG_PINS:
            wrappers.append(
                f"module {name} (CLK, ENA, SE, GCLK);\n"
                "  input CLK;\n  input ENA;\n  input SE;\n  output GCLK;\n\n"
                "  asap7_icg model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n\n"
                "endmodule\n")
            modeled.add(name)
        else:
            missing.append(name)
    if missing:
        sys.exit("cell_models: no model for " + " ".join(missing))

    # PHYSICAL CELLS
    physical = []
    for path in lefs:
        for name in lef_physical_cells(path):
            if name not in modeled:
                physical.append(f"module {name} ();\nendmodule\n")
                modeled.add(name)

    with open(output, "w") as handle:
        handle.write("// Written by scripts/dft/cell_models.py from the ASAP7 Liberty and LEF.\n")
        handle.write(functional_text)
        handle.write("\n".join(wrappers + physical))
    functional.unlink()
    print(f"cell_models: {len(modeled)} cells, {len(wrappers)} clock gates, "
          f"{len(physical)} physical-only, in {output}")


if __name__ == "__main__":
    main()
