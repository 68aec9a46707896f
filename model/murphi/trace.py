import re
import sys

SHOWN = re.compile(r"^(port|up\[|losses|marker_id|marker_address|have_marker|since|"
                   r"read_address\.(pair|rows)|unread|skew_flag)")
FINAL = re.compile(r"^(read_address|bank_input|crossbar|unread)")
CLOCK = ("time", "phase")


def events(lines):
    state = {}
    rule = None
    changes = []
    in_trace = False
    for line in lines:
        line = line.strip()
        if "error trace" in line or line.endswith("violated:"):
            in_trace = True
            continue
        if not in_trace:
            continue
        if line.startswith("End of the error trace") or line.startswith("Status:"):
            break
        match = re.match(r'^(Startstate|Rule) "([^"]+)"(.*) fired\.$', line)
        if match:
            if rule is not None:
                yield rule, changes, dict(state)
            rule = match.group(2) + match.group(3).replace(",", "")
            changes = []
            continue
        match = re.match(r"^([^:\s]+):(.*)$", line)
        if match and rule is not None:
            name, value = match.group(1), match.group(2)
            state[name] = value
            changes.append((name, value))
    if rule is not None:
        yield rule, changes, dict(state)


def main(path):
    with open(path) as log:
        lines = log.readlines()
    failure = [lines[index + 2].strip() for index, line in enumerate(lines[:-2])
               if "error trace for the error" in line]
    failure += [line.strip().rstrip(":") for line in lines if line.strip().endswith("violated:")]
    print(failure[0] if failure else "no error trace")
    state = {}
    for rule, changes, state in events(lines):
        shown = ["%s=%s" % (name, value) for name, value in changes
                 if SHOWN.match(name) and value != "Undefined"]
        if rule.startswith("skew"):
            continue
        if rule.startswith("Startstate") or (not shown and rule.startswith("cycle")):
            continue
        clock = ".".join(state.get(name, "?") for name in CLOCK if name in state)
        print("%-6s %-22s %s" % (clock, rule, " ".join(shown)))
    print("skews: " + " ".join("%s=%s" % (name, value) for name, value in sorted(state.items())
                               if name.startswith("skew[")))
    print("last state: " + " ".join("%s=%s" % (name, value) for name, value in sorted(state.items())
                                    if FINAL.match(name) and value != "Undefined"))


if __name__ == "__main__":
    main(sys.argv[1])
