from .link import run_port
from .pcs import LANES, Injection
from .prbs import PRBS9, PRBS31, PrbsChecker, PrbsGenerator

TABLE_SPACING = 63
TABLE_ROUNDS = 196          # lanes lock at the marker of round 128, BIP counted at round 192
CLOSE_ROUNDS = 260          # a held request lands in the next period, counted at round 256
INJECT_AFTER = 20 * 133     # data block at which the request is written
FIELDS = ("bip_errors", "sh_errors", "errored", "bit_errors")


def measure(injections, rounds=TABLE_ROUNDS, spacing=True, **options):
    result = run_port(rounds, TABLE_SPACING, injections=injections, spacing=spacing, **options)
    counts = result.counts()
    counts["lanes_errored"] = sorted({lane for _, lane, _ in result.checker.errored_blocks})
    counts["bip_lanes"] = [lane for lane in range(LANES) for _ in range(result.bip_errors[lane])]
    counts["sh_lanes"] = [lane for lane in range(LANES) for _ in range(result.sh_errors[lane])]
    counts["applied"] = [i.applied_block for i in injections]
    return counts


def effect(kind, bit, lane=0):
    return measure([Injection(kind, lane, bit, INJECT_AFTER)])


def expected_effect(kind, bit):
    """The count a request must give, as doc/interface.rst states it."""
    if kind == 0:
        return {"bip_errors": 0, "sh_errors": 0, "errored": 1, "bit_errors": 1}
    if kind == 1:
        return {"bip_errors": 1, "sh_errors": 0, "errored": 2 if bit >= 6 else 1, "bit_errors": 3}
    if kind == 2:
        return {"bip_errors": 1, "sh_errors": 1, "errored": 1, "bit_errors": 0}
    return {"bip_errors": 0, "sh_errors": 0, "errored": 0, "bit_errors": 0}


def table_points():
    points = [(0, bit) for bit in range(64)]
    points += [(1, bit) for bit in range(64)]
    points += [(2, bit) for bit in range(2)]
    points += [(3, 0)]
    return points


def injection_table(lane=0):
    rows = []
    for kind, bit in table_points():
        counts = effect(kind, bit, lane)
        rows.append((kind, bit, {field: counts[field] for field in FIELDS}, counts))
    return rows


def prbs_injection(taps=PRBS31, words=200, inject_word=120):
    """Errors counted by the free-running checker for one PRBS_INJECT write."""
    generator = PrbsGenerator(taps)
    checker = PrbsChecker(taps)
    for index in range(words):
        checker.word(generator.word(index == inject_word))
    return checker


# CLOSE INJECTIONS

def close_cases():
    """Pairs of requests that the spacing rule keeps apart, with and without the rule.

    Each case gives the two requests, the sum of their table entries, and the
    counts measured with the rule off and on.
    """
    start = INJECT_AFTER
    cases = [
        ("kind 1 bit 20 twice on lane 3 in one marker period",
         [(1, 3, 20, start), (1, 3, 20, start + 100)]),
        ("kind 1 bit 20 on lanes 5 and 6 of one round (blocks n and n+1)",
         [(1, 5, 20, start), (1, 6, 20, start)]),
        ("kind 1 bit 50 on lane 5 and bit 25 on lane 6 (39 bits apart)",
         [(1, 5, 50, start), (1, 6, 25, start)]),
        ("kind 2 bit 0 and kind 1 bit 3 on lane 9 in one marker period",
         [(2, 9, 0, start), (1, 9, 3, start + 200)]),
        ("kind 1 bit 20 on lane 5 and kind 0 bit 20 on lane 6 of one round",
         [(1, 5, 20, start), (0, 6, 20, start)]),
    ]
    rows = []
    for name, requests in cases:
        expected = {field: 0 for field in FIELDS}
        for kind, _, bit, _ in requests:
            for field, value in expected_effect(kind, bit).items():
                expected[field] += value
        measured = {}
        for rule in (False, True):
            injections = [Injection(kind, lane, bit, after) for kind, lane, bit, after in requests]
            counts = measure(injections, rounds=CLOSE_ROUNDS, spacing=rule)
            measured[rule] = counts
        rows.append((name, requests, expected, measured[False], measured[True]))
    return rows


def format_table(rows):
    lines = ["kind  bit  bip  sh  errored  bit_errors  matches"]
    for kind, bit, counts, _ in rows:
        ok = all(counts[f] == expected_effect(kind, bit)[f] for f in FIELDS)
        lines.append("%4d %4d %4d %3d %8d %11d  %s" % (
            kind, bit, counts["bip_errors"], counts["sh_errors"], counts["errored"],
            counts["bit_errors"], "yes" if ok else "NO"))
    return lines


def format_close(rows):
    lines = []
    for name, _, expected, without, with_rule in rows:
        lines.append(name)
        for label, counts in (("table sum", expected), ("rule off", without), ("rule on", with_rule)):
            lines.append("  %-9s bip %d  sh %d  errored %d  bit errors %d" % (
                label, counts["bip_errors"], counts["sh_errors"], counts["errored"], counts["bit_errors"]))
    return lines


def prbs_rows():
    rows = []
    for name, taps in (("PRBS31", PRBS31), ("PRBS9", PRBS9)):
        checker = prbs_injection(taps)
        rows.append((name, checker.locked, checker.errors))
    return rows
