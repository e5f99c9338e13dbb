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

# Derived registers: 1 lets one hold its own value, 2 leaves an output that reads one unvoted in the
# parent, 3 loads one from the own state copy, 4 gives them no reset, 5 loads two from each other.
derived="$root/rtl/common/tmr_vote.sv $root/tests/cases/tmr/derived_tmr.sv"
for fault in 0 1 2 3 4 5; do
  check "derived_$fault" derived_tmr "$fault" "$derived"
done

# Held registers: 1 leaves a register out of a vote term, 2 reads one past the vote, 3 lets
# synthesis merge them, 4 leaves one without a reset, 5 feeds one the complement, 6 gives one another
# reset value, 7 writes the three by hand.
held="$counter $root/rtl/common/held_copy.sv $root/rtl/common/held_reg.sv $root/tests/cases/tmr/held_tmr.sv"
for fault in 0 1 2 3 4 5 6 7; do
  check "held_$fault" held_tmr "$fault" "$held"
done

# The held check must also say why.
reason() {
  grep -qF "$2" "$out/check_$1.txt" || { echo "tmr check, $1: wrong reason"; status=1; }
}
reason held_1 "word_held bit 0: one flip of reg_"
reason held_2 "word_held bit 0: one flip of reg_a changes a module output"
reason held_3 "word_held: the registers of a held_copy were flattened into the module, and two registers share one flip-flop"
reason held_4 "word_held: the three registers do not share one rst"
reason held_5 "word_held: the three registers do not share one d"
reason held_6 "word_held bit 0: the three registers differ after the reset (reg_a=0, reg_b=0, reg_c=1)"
reason held_7 "word_by_hand.word: a hand-written held register"
reason held_0 "held registers: 2 voted triplets, 16 bits in 48 flip-flops checked"
reason counter_2 "feeds its own input"
reason derived_1 "derived_ctl\$derived_tmr.copy_a: derived flip-flop low_TRELLIS_FF_Q feeds its own input"
reason derived_2 "derived_tmr: copy_a.low[0] leaves the parent unvoted, so the derived flip-flops"
reason derived_3 "one own copy changes the next value of derived flip-flop"
reason derived_4 "does not have the copy's asynchronous reset"
reason derived_5 "derived flip-flops feed each other in a loop"
reason derived_0 "derived_ctl: 3 copies, 24 voted bits, 18 derived bits"

# The site list of the good counter names its three copies and their eight voted bits, and that of the
# derived counter every bit of each copy's derived register.
python3 "$root/scripts/check_tmr.py" --sites "$out/sites_0.txt" "$out/counter_0.json" > /dev/null
if [ "$(sort "$out/sites_0.txt" | tr '\n' ' ')" = "copy copy_a 8 0-7 copy copy_b 8 0-7 copy copy_c 8 0-7 " ]; then
  echo "tmr check site list: pass"
else
  echo "tmr check site list: fail"; cat "$out/sites_0.txt"; status=1
fi
python3 "$root/scripts/check_tmr.py" --sites "$out/sites_derived_0.txt" "$out/derived_0.json" > /dev/null
if [ "$(grep -c '^derived copy_[abc]\.derived 6 0-5 0$' "$out/sites_derived_0.txt")" = 3 ]; then
  echo "tmr check derived site list: pass"
else
  echo "tmr check derived site list: fail"; cat "$out/sites_derived_0.txt"; status=1
fi
python3 "$root/scripts/check_tmr.py" --sites "$out/sites_held_0.txt" "$out/held_0.json" > /dev/null
if [ "$(grep -c '^held \(ring\|word\)_held 8 \(ring\|word\)_held\.reg_a\.value,\(ring\|word\)_held\.reg_b\.value,\(ring\|word\)_held\.reg_c\.value$' "$out/sites_held_0.txt")" = 2 ]; then
  echo "tmr check held site list: pass"
else
  echo "tmr check held site list: fail"; cat "$out/sites_held_0.txt"; status=1
fi
exit $status
