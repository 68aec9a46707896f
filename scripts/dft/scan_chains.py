#!/usr/bin/env python3

import argparse
import json
import math
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import kit_paths, lef_physical_cells  # noqa: E402

# Scan flops store SI while SE is high and drive QN, so each one inverts.
# Lockup latches pass D to Q while open (DLL while CLK is low, DHL while high).
SCAN_FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D([HL])Lx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF)\w+_ASAP7_75t_\w+$")


class ChainError(Exception):
    pass


def read_netlist(netlists, top, extra_libs, work):
    """The netlists as yosys JSON, with cell pins from the kit's Liberty."""
    libs, lefs = kit_paths()
    physical = Path(work).with_suffix(".physical.v")
    physical.write_text("".join(f"module {name} ();\nendmodule\n" for lef in lefs for name in lef_physical_cells(lef)))
    script = "".join(f"read_liberty -lib {path}; " for path in libs + extra_libs)
    script += f"read_verilog -lib {physical}; "
    script += "".join(f"read_verilog {path}; " for path in netlists)
    # Every cell is kept, so that a scan flop with an unused output still
    # counts, while opt_clean merges the nets of assign statements.
    script += f"hierarchy -check -top {top}; setattr -set keep 1 t:*; opt_clean; write_json {work}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ChainError(f"yosys could not read the netlist\n{result.stdout}{result.stderr}")
    return json.loads(Path(work).read_text())["modules"]


class Module:
    def __init__(self, name, data, modules):
        self.name = name
        self.cells = data["cells"]
        self.ports = data["ports"]
        self.loads = defaultdict(list)
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    for index, bit in enumerate(bits):
                        self.loads[bit].append((cell_name, pin, index))
        self.outputs = {}
        for index, bit in enumerate(self.ports.get("scan_out", {}).get("bits", [])):
            self.outputs.setdefault(bit, []).append(("scan_out", index))
        self.submodules = {cell_name for cell_name, cell in self.cells.items() if cell["type"] in modules}


def port_label(port, index, width):
    return f"{port}[{index}]" if width > 1 else port


def trace_net(design, module, bit, path):
    """Follow one net through buffers and inverters to the next chain element.

    A chain element is a scan flop's SI, a latch's D, the scan_in pin of a
    submodule or the module's own scan_out. Any other load is functional.
    """
    found = []
    stack = [(bit, False)]
    visited = set()
    while stack:
        net, invert = stack.pop()
        if net in visited or not isinstance(net, int):
            continue
        visited.add(net)
        for port, index in module.outputs.get(net, []):
            found.append(("port", port, index, invert))
        for cell_name, pin, index in module.loads.get(net, []):
            cell = module.cells[cell_name]
            kind = cell["type"]
            if SCAN_FLOP.match(kind) and pin == "SI":
                found.append(("flop", cell_name, invert))
            elif LATCH.match(kind) and pin == "D":
                found.append(("latch", cell_name, invert))
            elif BUFFER.match(kind) and pin == "A":
                stack.append((cell["connections"]["Y"][0], invert))
            elif INVERTER.match(kind) and pin == "A":
                stack.append((cell["connections"]["Y"][0], not invert))
            elif cell_name in module.submodules and pin == "scan_in":
                found.append(("instance", cell_name, pin, index, invert))
    if len(found) != 1:
        where = f"{path}{module.name}"
        if not found:
            raise ChainError(f"chain ends in {where} at a net that reaches no scan input or scan_out")
        raise ChainError(f"chain branches in {where} to {len(found)} places: {found[:4]}")
    return found[0]


def trace_from(design, module, bit, path, elements, invert, seen):
    """Walk a chain from a net until a module output, appending the elements."""
    while True:
        try:
            step = trace_net(design, module, bit, path)
        except ChainError as error:
            after = elements[-1][1] if elements else "scan_in"
            raise ChainError(f"after {after}: {error}") from None
        kind = step[0]
        invert ^= step[-1]
        if kind == "port":
            return step[1], step[2], invert
        if kind in ("flop", "latch"):
            if path + step[1] in seen:
                raise ChainError(f"chain loops back to {path + step[1]}")
            seen.add(path + step[1])
        if kind == "flop":
            cell = module.cells[step[1]]
            edge = "rise" if SCAN_FLOP.match(cell["type"]).group(1) == "H" else "fall"
            elements.append((edge, path + step[1], cell["type"]))
            invert = not invert
            bit = cell["connections"]["QN"][0]
        elif kind == "latch":
            cell = module.cells[step[1]]
            phase = "high" if LATCH.match(cell["type"]).group(1) == "H" else "low"
            elements.append((phase, path + step[1], cell["type"]))
            bit = cell["connections"]["Q"][0]
        else:
            instance = step[1]
            cell = module.cells[instance]
            child = design[cell["type"]]
            child_bit = child.ports[step[2]]["bits"][step[3]]
            port, index, invert = trace_from(design, child, child_bit, f"{path}{instance}/", elements, invert, seen)
            bit = cell["connections"][port][index]


def latency(elements):
    """Whole scan_clk cycles from a bit at scan_in to the same bit at scan_out.

    Times are in scan periods. A bit is driven a quarter period before rising
    edge k and scan_out is sampled at the same point, so the result is the
    number of samples between them.
    """
    arrival = -0.25
    settle = 0.001
    for kind, _, _ in elements:
        if kind == "rise":
            arrival = math.floor(arrival) + 1 + settle
        elif kind == "fall":
            arrival = math.floor(arrival - 0.5) + 1.5 + settle
        elif kind == "low" and (arrival % 1.0) < 0.5:
            arrival = math.floor(arrival) + 0.5 + settle
        elif kind == "high" and (arrival % 1.0) >= 0.5:
            arrival = math.floor(arrival) + 1 + settle
    return math.ceil(arrival + 0.25)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--expect", required=True, help="chain expectations for the testbench")
    parser.add_argument("--elements", help="every chain element in shift order")
    parser.add_argument("--json", required=True, help="scratch file for the netlist")
    args = parser.parse_args()

    try:
        raw = read_netlist(args.netlist, args.top, args.liberty, args.json)
        names = {name for name, data in raw.items() if not data.get("attributes", {}).get("blackbox")}
        design = {name: Module(name, raw[name], names) for name in names}
        top = design[args.top]

        scan_in = top.ports.get("scan_in")
        scan_out = top.ports.get("scan_out")
        if not scan_in or not scan_out:
            raise ChainError(f"{args.top} has no scan_in or scan_out port")

        # CHAINS
        chains = []
        errors = []
        for index, bit in enumerate(scan_in["bits"]):
            elements = []
            try:
                port, end, invert = trace_from(design, top, bit, "", elements, False, set())
            except ChainError as error:
                errors.append(f"chain {index}: {error}")
                continue
            if (port, end) != ("scan_out", index):
                errors.append(f"chain {index}: scan_in[{index}] reaches {port_label(port, end, 2)}")
                continue
            chains.append((index, elements, invert))

        # SCAN FLOPS OFF EVERY CHAIN
        on_chain = Counter(path for _, elements, _ in chains for _, path, _ in elements)
        all_flops = []
        other_flops = Counter()

        def collect(module, path):
            for cell_name, cell in module.cells.items():
                if cell_name in module.submodules:
                    collect(design[cell["type"]], f"{path}{cell_name}/")
                elif SCAN_FLOP.match(cell["type"]):
                    all_flops.append(path + cell_name)
                elif FLOP.match(cell["type"]):
                    other_flops[cell["type"]] += 1

        collect(top, "")
        for path, count in on_chain.items():
            if count > 1:
                errors.append(f"scan flop {path} is on {count} chains")
        orphans = [path for path in all_flops if path not in on_chain]
        if orphans:
            errors.append(f"{len(orphans)} scan flops on no chain, e.g. {orphans[:3]}")
    except ChainError as error:
        print(f"scan chains: FAIL {error}")
        return 1

    # REPORT
    print(f"{'chain':>5} {'flops':>6} {'SDFH':>6} {'SDFL':>5} {'latches':>7} {'inverting':>9} {'cycles':>6}")
    lines = []
    for index, elements, invert in chains:
        kinds = Counter(kind for kind, _, _ in elements)
        flops = kinds["rise"] + kinds["fall"]
        cycles = latency(elements)
        print(f"{index:>5} {flops:>6} {kinds['rise']:>6} {kinds['fall']:>5} {kinds['low'] + kinds['high']:>7} "
              f"{'yes' if invert else 'no':>9} {cycles:>6}")
        lines.append(f"{index} {cycles} {int(invert)} {flops}")
    print(f"scan flops {len(all_flops)}, other flops " +
          (", ".join(f"{count} {kind}" for kind, count in sorted(other_flops.items())) or "none"))
    Path(args.expect).write_text("\n".join(lines) + "\n")
    if args.elements:
        with open(args.elements, "w") as handle:
            for index, elements, _ in chains:
                for position, (kind, path, cell_type) in enumerate(elements):
                    handle.write(f"{index} {position} {kind} {path} {cell_type}\n")
    for error in errors:
        print(f"scan chains: FAIL {error}")
    if not chains:
        print("scan chains: FAIL no chain traced")
        return 1
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
