#!/usr/bin/env bash
# Lint with Verilator and slang for both array sizes. Unused signals and parameters and file names
# are counted, every other warning fails. UNOPTFLAT is waived here because Verilator reports it for
# whole vectors whose bits do not form a loop; real combinational loops are caught in synthesis.
set -euo pipefail
out=${1:-build/lint}
mkdir -p "$out"
files=$(tr '\n' ' ' < rtl/files.f)
core_files=$(grep -v -e hr_top.sv -e hr_io.sv rtl/files.f)
prims=$(ls sim/prims/*.sv | tr '\n' ' ')
blackbox=$(for f in $prims; do printf -- "--blackboxed-module %s " "$(basename "$f" .sv)"; done)
waived='UNUSEDSIGNAL|UNUSEDPARAM|DECLFILENAME|UNOPTFLAT'
status=0

for ndata in 8 9; do
  for top in hr_core hr_top; do
    log="$out/verilator_${top}_$ndata.log"
    sources=$([ "$top" = hr_core ] && echo "$core_files" || echo "$prims $files")
    verilator --lint-only -Wall -Wno-fatal -Irtl/parity --top-module "$top" -GNDATA=$ndata $sources > "$log" 2>&1 || true
    errors=$(grep -c '^%Error' "$log" || true)
    blocking=$(grep '^%Warning' "$log" | grep -Ev "^%Warning-($waived)" || true)
    counted=$(grep -Ec "^%Warning-($waived)" "$log" || true)
    if [ "$errors" -ne 0 ] || [ -n "$blocking" ]; then
      echo "FAIL lint verilator $top NDATA=$ndata"
      grep '^%Error' "$log" | head -20 || true
      echo "$blocking" | head -20
      status=1
    else
      echo "PASS lint verilator $top NDATA=$ndata ($counted waived warnings, listed in $log)"
    fi
  done
  if yosys -q -l "$out/slang_$ndata.log" -p "read_slang --top hr_top -G NDATA=$ndata $prims $files $blackbox; hierarchy -check -top hr_top" > /dev/null 2>&1; then
    echo "PASS lint slang NDATA=$ndata"
  else
    echo "FAIL lint slang NDATA=$ndata"
    grep -iE "error" "$out/slang_$ndata.log" | head -20
    status=1
  fi
done
exit $status
