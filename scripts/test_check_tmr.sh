#!/usr/bin/env bash
# Runs the TMR netlist check on a good counter and on planted faults; each fault must be caught.
set -euo pipefail
out=${1:-build/unit/check_tmr}
mkdir -p "$out"
root=$(cd "$(dirname "$0")/.." && pwd)
status=0

check() {
  local name=$1 top=$2 fault=$3 sources=$4
  yosys -q -l "$out/synth_$name.log" -p "read_slang --keep-hierarchy $sources --top $top -G BREAK=$fault; synth_ecp5 -top $top -json $out/$name.json" >/dev/null
  if python3 "$root/scripts/check_tmr.py" "$out/$name.json" > "$out/check_$name.txt"; then result=pass; else result=fail; fi
  expected=$([ "$fault" = 0 ] && echo pass || echo fail)
  echo "tmr check, $name: $result (expected $expected)"
  [ "$result" = "$expected" ] || status=1
}

# Copies: 1 drops a copy from the voter, 2 adds a register outside the vote.
counter="$root/rtl/common/tmr_vote.sv $root/tests/cases/tmr/counter_tmr.sv"
for fault in 0 1 2; do
  check "counter_$fault" counter_tmr "$fault" "$counter"
done

# Held registers: 1 leaves a register out of a vote term, 2 reads one past the vote, 3 lets
# synthesis merge two of them, 4 leaves one without a reset.
for fault in 0 1 2 3 4; do
  check "held_$fault" held_tmr "$fault" "$counter $root/tests/cases/tmr/held_tmr.sv"
done

# The held check must also say why: a merged pair is not three flip-flops.
grep -q "two registers share one flip-flop" "$out/check_held_3.txt" || { echo "tmr check, held_3: wrong reason"; status=1; }
grep -q "word bit 0: the three registers differ after the reset (word_true=none" "$out/check_held_4.txt" \
  || { echo "tmr check, held_4: wrong reason"; status=1; }
grep -q "held registers: 2 voted triplets, 16 bits in 48 flip-flops checked" "$out/check_held_0.txt" || { echo "tmr check, held_0: triplets not all found"; status=1; }

# The site list of the good counter names its three copies and their eight voted bits.
python3 "$root/scripts/check_tmr.py" --sites "$out/sites_0.txt" "$out/counter_0.json" > /dev/null
if [ "$(sort "$out/sites_0.txt" | tr '\n' ' ')" = "copy copy_a 8 0-7 copy copy_b 8 0-7 copy copy_c 8 0-7 " ]; then
  echo "tmr check site list: pass"
else
  echo "tmr check site list: fail"; cat "$out/sites_0.txt"; status=1
fi
python3 "$root/scripts/check_tmr.py" --sites "$out/sites_held_0.txt" "$out/held_0.json" > /dev/null
if [ "$(grep -c '^held \(ring 8 ring_true,ring_inverted,ring_reset\|word 8 word_true,word_inverted,word_reset\)$' "$out/sites_held_0.txt")" = 2 ]; then
  echo "tmr check held site list: pass"
else
  echo "tmr check held site list: fail"; cat "$out/sites_held_0.txt"; status=1
fi
exit $status
