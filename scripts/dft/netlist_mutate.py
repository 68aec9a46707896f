#!/usr/bin/env python3

import argparse
import re
import sys


def instance_span(text, name):
    escaped = re.escape(name)
    pattern = re.compile(r"^\s*\w+\s+(?:\\" + escaped + r" |" + escaped + r")\s*\((.*?)\);", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"netlist_mutate: {len(matches)} instances named {name}")
    return matches[0]


def pin_span(text, name, pin):
    instance = instance_span(text, name)
    connection = re.search(r"\." + pin + r"\(\s*((?:\\\S+ |[^()\s])*?)\s*\)", instance.group(1))
    if not connection:
        sys.exit(f"netlist_mutate: {name} has no pin {pin}")
    start = instance.start(1) + connection.start(1)
    return start, start + len(connection.group(1)), connection.group(1)


def main():
    parser = argparse.ArgumentParser(description="Break a netlist on purpose, for the selftest of a check.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("operation", choices=["tie", "swap"],
                        help="tie INSTANCE PIN VALUE cuts a net, swap INSTANCE INSTANCE PIN exchanges two nets")
    parser.add_argument("arguments", nargs=3)
    args = parser.parse_args()
    text = open(args.netlist).read()

    if args.operation == "tie":
        name, pin, value = args.arguments
        start, end, old = pin_span(text, name, pin)
        text = text[:start] + f"1'b{value}" + text[end:]
        print(f"netlist_mutate: {name}.{pin} moved from {old.strip()} to 1'b{value}")
    else:
        first, second, pin = args.arguments
        first_start, first_end, first_net = pin_span(text, first, pin)
        second_start, second_end, second_net = pin_span(text, second, pin)
        edits = sorted([(first_start, first_end, second_net), (second_start, second_end, first_net)], reverse=True)
        for start, end, net in edits:
            text = text[:start] + net + text[end:]
        print(f"netlist_mutate: {pin} of {first} and {second} swapped")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
