#!/usr/bin/env bash
# Runs the crossing report on a routed design whose held bundle passes three LUT levels to a 250 MHz clock:
# within the held bound it must pass, and it must fail under the one-period rule, with eight levels, and
# with a held-bundle table that names a bundle the design does not have. The same design's reset from the
# slower clock into a synchronizer must be listed and pass directly, and fail through eight LUT levels.
set -euo pipefail
out=${1:-build/unit/check_crossings}
mkdir -p "$out"
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/crossings
lpf=$cases/held_pair.lpf
status=0

printf 'bundle,source,sink,enable,stages\n' > "$out/none.csv"
{ cat "$cases/held_pair.csv"; echo 'missing bundle,nothing_,taken_,request_meta_,2'; } > "$out/extra.csv"

for design in 3:3:0 8:8:0 reset8:3:8; do
  IFS=: read -r name levels reset_levels <<< "$design"
  yosys -q -l "$out/synth_$name.log" -p "read_slang --keep-hierarchy $cases/held_pair.sv --top held_pair \
    -G LEVELS=$levels -G RESET_LEVELS=$reset_levels; synth_ecp5 -top held_pair -json $out/held_$name.json" > /dev/null
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf "$lpf" --json "$out/held_$name.json" \
    --write "$out/routed_$name.json" --log "$out/pnr_$name.log" > /dev/null 2>&1 || true
done

# The routed design is loaded again for each table, without placing or routing it again.
for case in 3:held_pair:PASS 3:none:FAIL 8:held_pair:FAIL 3:extra:FAIL reset8:held_pair:FAIL; do
  IFS=: read -r design table expected <<< "$case"
  csv=$cases/$table.csv
  [ "$table" = held_pair ] || csv=$out/$table.csv
  report=$out/crossings_${design}_$table.txt
  rm -f "$report"
  (cd "$root" && CROSSINGS_LPF=$lpf CROSSINGS_HELD=$csv CROSSINGS_OUT=$report nextpnr-ecp5 --85k --package CABGA756 \
    --speed 8 --lpf "$lpf" --json "$out/routed_$design.json" --run flow/crossings.py > "$report.log" 2>&1) || true
  if grep -q " 0 over their bound" "$report" 2>/dev/null; then result=PASS; else result=FAIL; fi
  if ! awk '$3 == "reset"' "$report" 2>/dev/null | grep -q .; then
    result="FAIL (no reset crossing listed)"
  fi
  worst=$(awk '$3 == "test" || $3 == "one" || $3 == "reset" {printf "%s %s ns against %s; ", $3, $(NF-2), $(NF-1)}' \
    "$report" 2>/dev/null)
  echo "crossings, design $design, table $table: $result (expected $expected; ${worst:-no report})"
  [ "$result" = "$expected" ] || status=1
done
exit $status
