#!/usr/bin/env python3
"""Power-virus figures of the bench's workload run, held to the specification's targets."""

import argparse
import re
import sys

# Power virus section of the specification
EXPAND_MIN_PCT = 90
L2_MIN_PCT = 90
WRITEBACK_ABOVE_PCT = 50
RESPONSE_DERIVED_PCT = 50
RESPONSE_TOLERANCE = 0.10
CYCLES_BELOW = 50000

FIGURES = ["virus_expand_pct", "virus_l2_pct", "virus_writeback_pct", "virus_response_pct", "cycles"]

PENDING_KEY = "virus_check"

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")


def read_log(path):
    figures = {}
    passed = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("FIGURE "):
                match = FIGURE.match(line)
                if not match or not re.fullmatch(r"-?\d+", match.group(2)):
                    raise ValueError(f"unreadable figure line: {line!r}")
                if match.group(1) in figures:
                    raise ValueError(f"figure {match.group(1)} printed twice")
                figures[match.group(1)] = int(match.group(2))
            elif line == "BENCH PASS":
                passed = True
    return figures, passed


def judge(figures):
    low = RESPONSE_DERIVED_PCT * (1 - RESPONSE_TOLERANCE)
    high = RESPONSE_DERIVED_PCT * (1 + RESPONSE_TOLERANCE)
    return [
        ("virus_expand_pct", f"at least {EXPAND_MIN_PCT}", figures["virus_expand_pct"] >= EXPAND_MIN_PCT),
        ("virus_l2_pct", f"at least {L2_MIN_PCT}", figures["virus_l2_pct"] >= L2_MIN_PCT),
        ("virus_writeback_pct", f"above {WRITEBACK_ABOVE_PCT}", figures["virus_writeback_pct"] > WRITEBACK_ABOVE_PCT),
        ("virus_response_pct", f"{low:g} to {high:g}", low <= figures["virus_response_pct"] <= high),
        ("cycles", f"below {CYCLES_BELOW}", figures["cycles"] < CYCLES_BELOW),
    ]


def listed(pending):
    with open(pending) as handle:
        return any(line.split()[:1] == [PENDING_KEY] for line in handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the bench run +test=workload")
    parser.add_argument("--pending", help="open items; a row keyed virus_check keeps a miss open")
    args = parser.parse_args()

    try:
        figures, passed = read_log(args.log)
    except (OSError, ValueError) as error:
        print(f"virus check: FAIL, {error}")
        return 1
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        print(f"virus check: FAIL, no figure line for {', '.join(missing)} in {args.log}")
        return 1
    if not passed:
        print(f"virus check: FAIL, the run in {args.log} did not end with BENCH PASS")
        return 1

    failed = 0
    for name, target, met in judge(figures):
        print(f"{name:22s} {figures[name]:6d}  target {target:14s} {'met' if met else 'MISSED'}")
        failed += not met

    try:
        open_row = args.pending is not None and listed(args.pending)
    except OSError as error:
        print(f"virus check: FAIL, {error}")
        return 1
    if open_row and not failed:
        print(f"virus check: FAIL, every figure is met, so the {PENDING_KEY} row must leave {args.pending}")
        return 1
    if open_row:
        print(f"virus check: OPEN, {failed} of {len(FIGURES)} figures missed, listed in {args.pending}")
        return 0
    print(f"virus check: {'FAIL' if failed else 'PASS'}, {failed} of {len(FIGURES)} figures missed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
