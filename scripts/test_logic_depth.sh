#!/usr/bin/env bash
# Runs the depth check on a shallow and on a deep register-to-register chain; the deep one must fail.
set -euo pipefail
out=${1:-build/unit/depth}
mkdir -p "$out"
root=$(cd "$(dirname "$0")/.." && pwd)
status=0
for levels in 3 12; do
  yosys -q -l "$out/synth_$levels.log" -p "read_slang --keep-hierarchy $root/tests/cases/depth/chain.sv --top chain -G LEVELS=$levels; \
    synth_ecp5 -top chain -nowidelut -json $out/chain_$levels.json" > /dev/null
  CLOCK=clk BUDGET=8 "$root/scripts/depth.sh" "$out/chain_$levels.json" "$out/run_$levels" > "$out/check_$levels.txt"
  result=$(grep -oE "^(PASS|FAIL) depth" "$out/check_$levels.txt" | cut -d' ' -f1 || echo none)
  expected=$([ "$levels" = 3 ] && echo PASS || echo FAIL)
  echo "depth check, chain of $levels levels: $result (expected $expected)"
  [ "$result" = "$expected" ] || status=1
done
exit $status
