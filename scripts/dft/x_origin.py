#!/usr/bin/env python3

import argparse
import bisect
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import ChainError, read_netlist  # noqa: E402

STATE = ("DFF", "SDF", "DHL", "DLL")


def read_vcd(path):
    """Value changes of every signal in the dumped scope, by name."""
    names = defaultdict(list)
    changes = defaultdict(list)
    time = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$var":
                names[fields[4].lstrip("\\")].append(fields[3])
            elif fields[0][0] == "#":
                time = int(fields[0][1:])
            elif fields[0][0] in "01xzXZ":
                changes[fields[0][1:]].append((time, fields[0][0].lower()))
            elif fields[0][0] == "b" and len(fields) > 1:
                changes[fields[1]].append((time, fields[0][1:].lower()))
    return names, changes


class Waves:
    def __init__(self, module, names, changes):
        self.changes = changes
        self.bit_source = {}
        for name, net in module["netnames"].items():
            codes = names.get(name)
            if not codes:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_source:
                    self.bit_source[bit] = (codes[0], len(net["bits"]), index)
        self.times = {code: [time for time, _ in history] for code, history in changes.items()}

    def history(self, bit):
        code, width, index = self.bit_source[bit]
        for time, value in self.changes.get(code, []):
            value = value.rjust(width, value[0] if value[0] in "xz" else "0")
            yield time, value[width - 1 - index]

    def value(self, bit, time):
        if not isinstance(bit, int):
            return bit
        if bit not in self.bit_source:
            return "?"
        code, width, index = self.bit_source[bit]
        position = bisect.bisect_right(self.times.get(code, []), time) - 1
        if position < 0:
            return "x"
        value = self.changes[code][position][1]
        value = value.rjust(width, value[0] if value[0] in "xz" else "0")
        return value[width - 1 - index]

    def unknown_since(self, bit, time):
        """Start of the unknown stretch that holds this bit at this time."""
        start = 0
        for change, value in self.history(bit):
            if change > time:
                break
            if value not in "xz":
                start = None
            elif start is None:
                start = change
        return start or 0


def origins(module, waves, start_bits, time):
    """Where the unknown values on these bits came from.

    Each state cell in the unknown cone is either unknown since time zero
    (never loaded with a known value) or became unknown at some edge. For the
    latter the result lists the state cells behind its unknown inputs just
    before that edge, found through the logic between.
    """
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = name

    def sources(bits, moment):
        found = {}
        stack = [bit for bit in bits if waves.value(bit, moment) in "xz"]
        visited = set()
        while stack:
            bit = stack.pop()
            if bit in visited:
                continue
            visited.add(bit)
            name = drivers.get(bit)
            if name is None:
                found["input"] = bit
                continue
            cell = module["cells"][name]
            if cell["type"] not in module["_leaf"] or cell["type"].startswith(STATE):
                found[name] = bit
                continue
            for pin, nets in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    stack.extend(net for net in nets if waves.value(net, moment) in "xz")
        return found

    def last_edge(cell, moment):
        if "CLK" not in cell["connections"] or not cell["type"].startswith(("DFF", "SDF")):
            return None
        falling = cell["type"].startswith(("DFFL", "SDFL"))
        edge = None
        previous = None
        for change, value in waves.history(cell["connections"]["CLK"][0]):
            if change > moment:
                break
            if previous is not None and value != previous:
                if (not falling and previous != "1" and value != "0") or (falling and previous != "0" and value != "1"):
                    edge = change
            previous = value
        return edge

    events = {}
    never = set()
    pending = [(name, bit, time) for name, bit in sources(start_bits, time).items()]
    visited = set()
    while pending:
        name, bit, moment = pending.pop()
        if name in visited:
            continue
        visited.add(name)
        cell = module["cells"].get(name)
        if cell is None or cell["type"] not in module["_leaf"]:
            never.add(name if cell is None else f"{name} ({cell['type']} output)")
            continue
        since = waves.unknown_since(bit, moment)
        if since == 0:
            # Unknown from the start: follow what it last loaded, if it was
            # ever clocked
            since = last_edge(cell, moment)
            if since is None:
                never.add(name)
                continue
        # A scan flop takes only one of D and SI while SE is known
        ignored = set()
        if "SE" in cell["connections"]:
            enable = waves.value(cell["connections"]["SE"][0], since - 1)
            ignored = {"0": {"SI"}, "1": {"D"}}.get(enable, set())
        inputs = [net for pin, nets in cell["connections"].items()
                  if cell["port_directions"].get(pin) == "input" and pin not in ignored for net in nets]
        feeding = sources(inputs, since - 1)
        if not feeding:
            never.add(name)
            continue
        events[name] = (since, sorted(feeding))
        pending.extend((source, source_bit, since - 1) for source, source_bit in feeding.items())
    return events, never


def main():
    parser = argparse.ArgumentParser(description="Registers behind unknown outputs of a netlist simulation.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--vcd", required=True, help="dump of the top module's nets, one level deep")
    parser.add_argument("--json", required=True, help="scratch file for the netlist")
    parser.add_argument("--time", type=int, required=True, help="in the dump's time unit")
    parser.add_argument("--events", type=int, default=8, help="earliest changes to unknown to list")
    parser.add_argument("outputs", nargs="+")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist, args.top, args.liberty, args.json)
    except ChainError as error:
        print(f"x origin: {error}")
        return 1
    module = modules[args.top]
    module["_leaf"] = {name for name, data in modules.items() if data.get("attributes", {}).get("blackbox")}
    names, changes = read_vcd(args.vcd)
    waves = Waves(module, names, changes)

    for output in args.outputs:
        if output not in module["ports"]:
            print(f"x origin: {args.top} has no port {output}")
            return 1
        events, never = origins(module, waves, module["ports"][output]["bits"], args.time)
        if not events and not never:
            print(f"{output}: known at {args.time}")
            continue
        print(f"{output}: unknown at {args.time}")
        for name, (since, feeding) in sorted(events.items(), key=lambda item: item[1][0])[:args.events]:
            print(f"  {since:>9} {name} took an unknown value from {', '.join(feeding[:6])}"
                  f"{' and more' if len(feeding) > 6 else ''}")
        print(f"  unknown from the start or from a partition: {len(never)}, e.g. {', '.join(sorted(never)[:8])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
