#!/usr/bin/env python3
"""Compare a test runner's PASS/FAIL lines with the list of known misses.

A known miss is a test that fails for a reason written in the list. The run fails on any other
failure, on a listed test that now passes (the list must then be updated), on a listed test that
did not run, and on output with no result lines.
"""

import re
import sys


def main():
    # Usage: known_misses.py RESULTS LIST GROUP. Entries of the list are GROUP/NAME followed by the reason.
    results_path, list_path, group = sys.argv[1], sys.argv[2], sys.argv[3]
    known = {}
    for line in open(list_path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        entry_group, _, entry_name = name.partition("/")
        if entry_group == group:
            known[entry_name] = reason.strip()

    results = {}
    for line in open(results_path):
        match = re.match(r"^(PASS|FAIL) (\S+?):? ", line)
        if match:
            results[match.group(2)] = (match.group(1), line.strip())
    if not results:
        print("FAIL: no test results found")
        return 1

    passed = failed = misses = 0
    for name, (verdict, line) in sorted(results.items()):
        if verdict == "PASS" and name in known:
            print(f"FAIL {name}: passes but is listed as a known miss; take it off the list")
            failed += 1
        elif verdict == "PASS":
            passed += 1
        elif name in known:
            print(f"KNOWN MISS {name}: {known[name]}")
            misses += 1
        else:
            print(f"FAIL {name}: not a known miss: {line}")
            failed += 1
    for name in known:
        if name not in results:
            print(f"FAIL {name}: listed as a known miss but did not run")
            failed += 1
    print(f"{misses} known misses, each listed with its reason in {list_path}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
