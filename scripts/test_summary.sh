#!/usr/bin/env bash
# Runs the totals of make test on saved outputs; only the clean set may pass.
set -uo pipefail
out=${1:-build/unit/check_summary}
summary="$(cd "$(dirname "$0")" && pwd)/summary.py"
rm -rf "$out"
status=0

expect() {
  local name=$1 expected=$2
  shift 2
  if python3 "$summary" "$out/$name" "$@" > "$out/$name.txt" 2>&1; then result=PASS; else result=FAIL; fi
  echo "totals, $name: $result (expected $expected)"
  [ "$result" = "$expected" ] || status=1
}

# CLEAN
mkdir -p "$out/clean"
printf 'PASS lint a\nPASS lint b\n' > "$out/clean/lint.txt"
printf 'KNOWN MISS depth: too deep\n1 known misses, each listed with its reason in list\n0 passed, 0 failed\n' > "$out/clean/depth.txt"
printf '12 passed, 0 failed\n' > "$out/clean/unit.txt"
expect clean PASS lint depth unit

# MISSING OUTPUT
mkdir -p "$out/missing"
cp "$out/clean/lint.txt" "$out/clean/unit.txt" "$out/missing/"
expect missing FAIL lint depth unit

# NO RESULT LINE
mkdir -p "$out/silent"
cp "$out/clean/"*.txt "$out/silent/"
printf 'make: Entering directory\n' > "$out/silent/unit.txt"
expect silent FAIL lint depth unit

# FAILED TALLY
mkdir -p "$out/failed"
cp "$out/clean/"*.txt "$out/failed/"
printf '11 passed, 1 failed\n' > "$out/failed/unit.txt"
expect failed FAIL lint depth unit

# FAIL LINE WITHOUT TALLY
mkdir -p "$out/failline"
cp "$out/clean/"*.txt "$out/failline/"
printf 'PASS lint a\nFAIL lint b\n' > "$out/failline/lint.txt"
expect failline FAIL lint depth unit

exit $status
