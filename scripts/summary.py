#!/usr/bin/env python3
"""Total the results of the checks that make test ran, from the output each check saved.

A check's result is its own closing tally ("N passed, M failed", with the known-miss count before
it where the check compares against the list), or else its PASS and FAIL lines. A check with no
saved output, or with neither, fails the run, so does any failure.
"""

import os
import re
import sys

TALLY = re.compile(r"^(\d+) passed, (\d+) failed$")
KNOWN = re.compile(r"^(\d+) known misses, each listed")


def read_check(path):
    # (passed, failed, known misses), or None when the output holds no result
    passed = failed = known = 0
    tally = None
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        match = TALLY.match(line)
        if match:
            tally = (int(match.group(1)), int(match.group(2)))
            continue
        match = KNOWN.match(line)
        if match:
            known += int(match.group(1))
            continue
        if line.startswith("PASS"):
            passed += 1
        elif line.startswith("FAIL"):
            failed += 1
    if tally is not None:
        return tally[0], tally[1], known
    if passed + failed == 0:
        return None
    return passed, failed, known


def main():
    # Usage: summary.py LOG_FOLDER CHECK...
    folder, checks = sys.argv[1], sys.argv[2:]
    if not checks:
        print("FAIL summary: no checks named")
        return 1

    totals = [0, 0, 0]
    problems = []
    print(f"{'check':<12} {'passed':>7} {'failed':>7} {'known':>6}")
    for check in checks:
        path = os.path.join(folder, check + ".txt")
        if not os.path.exists(path):
            problems.append(f"{check}: no saved output")
            print(f"{check:<12} {'-':>7} {'-':>7} {'-':>6}  no output")
            continue
        result = read_check(path)
        if result is None:
            problems.append(f"{check}: no result line in {path}")
            print(f"{check:<12} {'-':>7} {'-':>7} {'-':>6}  no result")
            continue
        passed, failed, known = result
        if failed:
            problems.append(f"{check}: {failed} failed")
        print(f"{check:<12} {passed:>7} {failed:>7} {known:>6}")
        totals = [totals[0] + passed, totals[1] + failed, totals[2] + known]

    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} make test: {totals[0]} passed, {totals[1]} failed, {totals[2]} known misses "
          f"in {len(checks)} checks")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
