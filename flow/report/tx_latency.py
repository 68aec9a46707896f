#!/usr/bin/env python3
import math
import os
import re
import sys

SCOPE = "workload"
failures = 0


def result(ok, item, message):
    global failures
    if not ok:
        failures += 1
    print("%s %-22s %-30s %s" % ("PASS" if ok else "FAIL", SCOPE, item, message))


# A limit may be tightened for the selftest, never loosened
def limit(name, required):
    value = os.environ.get("REPORT_LIMIT_" + name.upper())
    if value is None:
        return required
    if float(value) > required:
        raise SystemExit("REPORT_LIMIT_%s = %s would loosen the limit of %s" % (name.upper(), value, required))
    return float(value)


def main(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        result(False, "workload log", "cannot read '%s'" % path)
        return 1
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()

    most = limit("latency", 16.0)
    verdicts = [line for line in lines if not line.startswith("- ")]
    result(bool(verdicts) and verdicts[-1] == "BENCH PASS", "bench verdict",
           "last line '%s'" % (verdicts[-1] if verdicts else ""))

    # FIGURES
    latency = {}
    for line in lines:
        match = re.fullmatch(r"port (\d): transmit latency (-?[\d.]+) core cycles on lane 0", line)
        if match:
            latency.setdefault(int(match.group(1)), []).append(float(match.group(2)))
    figure = [int(match.group(1)) for match in
              (re.fullmatch(r"FIGURE max_tx_latency_cycles (-?\d+)", line) for line in lines) if match]

    # LANE FAILURES
    # The bench prints only lane 0's figure for each port, and fails a check
    # for each lane that differs from it by more than 0.01 cycle or has no
    # marker round, so equality on the 20 lanes is read from the absence of
    # those failures.
    lane_faults = {}
    for line in lines:
        match = re.match(r"BENCH FAIL \S+ port (\d) lane (\d+): (transmit latency|no marker round|first marker)", line)
        if match:
            lane_faults.setdefault(int(match.group(1)), []).append(line)

    for port in (0, 1):
        values = latency.get(port, [])
        if not values:
            result(False, "port %d latency" % port, "no 'transmit latency' line for port %d" % port)
            continue
        worst = max(values)
        result(worst <= most, "port %d latency" % port,
               "%.2f core cycles (limit %.0f) on lane 0, the only lane the log gives" % (worst, most))
        faults = lane_faults.get(port, [])
        if faults:
            result(False, "port %d equal on 20 lanes" % port,
                   "lanes that differ from lane 0 or have no marker round: %d, the first: %s" % (len(faults), faults[0]))
        else:
            result(True, "port %d equal on 20 lanes" % port,
                   "the bench found lanes 1 to 19 within 0.01 cycle of lane 0")

    if len(figure) != 1:
        result(False, "max_tx_latency_cycles", "%d FIGURE lines, expected one" % len(figure))
    elif latency:
        largest = math.floor(max(max(values) for values in latency.values()) + 0.5)
        result(figure[0] == largest and figure[0] <= most, "max_tx_latency_cycles",
               "%d (limit %.0f), the port lines give %d" % (figure[0], most, largest))

    if failures:
        print("%s: failed items: %d" % (SCOPE, failures))
        return 1
    print("%s: every item passed" % SCOPE)
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: tx_latency.py WORKLOAD_LOG")
    sys.exit(main(sys.argv[1]))
