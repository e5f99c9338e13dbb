#!/bin/sh
# Build and run the lock table testbench.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${1:-$ROOT/build/unit/lock}
mkdir -p "$OUT"
cd "$ROOT"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module lock_table_tb -Mdir "$OUT" -o lock_table_tb \
  rtl/common/hr_pkg.sv rtl/cache/cache_pkg.sv rtl/common/tmr_vote.sv rtl/common/ram_scrub_ctl.sv \
  rtl/common/ram_scrub_tmr.sv rtl/common/ecc_ram_sdp.sv rtl/common/held_copy.sv rtl/common/held_reg.sv rtl/cache/lock_table_ctl.sv rtl/cache/lock_table.sv \
  tb/unit/lock/lock_table_tb.sv > "$OUT/build.log" 2>&1 || { cat "$OUT/build.log"; exit 1; }
"$OUT/lock_table_tb" | tee "$OUT/run.log"
grep -q "lock_table_tb: [0-9]* passed, 0 failed" "$OUT/run.log"
