#!/usr/bin/env bash
# Lint with Verilator and slang for both array sizes.
set -euo pipefail
out=${1:-build/lint}
mkdir -p "$out"
files=$(cat rtl/files.f)
prims=$(ls sim/prims/*.sv)
blackbox=$(for f in $prims; do echo "--blackboxed-module $(basename "$f" .sv)"; done)

for ndata in 8 9; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module hr_core -GNDATA=$ndata $files \
    > "$out/verilator_core_$ndata.log" 2>&1 || { cat "$out/verilator_core_$ndata.log"; echo "lint: verilator hr_core NDATA=$ndata failed"; exit 1; }
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module hr_top -GNDATA=$ndata $prims $files \
    > "$out/verilator_top_$ndata.log" 2>&1 || { cat "$out/verilator_top_$ndata.log"; echo "lint: verilator hr_top NDATA=$ndata failed"; exit 1; }
  yosys -q -l "$out/slang_$ndata.log" -p "read_slang --top hr_top -G NDATA=$ndata $prims $files $blackbox; hierarchy -check -top hr_top" \
    > /dev/null 2>&1 || { tail -30 "$out/slang_$ndata.log"; echo "lint: slang NDATA=$ndata failed"; exit 1; }
  echo "lint NDATA=$ndata: verilator and slang clean"
done
