#!/bin/sh
# Build and run the link unit testbench with Verilator.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=$ROOT/build/link_opt/tb
mkdir -p "$OUT"
cd "$ROOT"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module link_tb -Mdir "$OUT" -o link_tb \
  rtl/common/hr_pkg.sv rtl/link/link_pkg.sv rtl/common/tmr_vote.sv rtl/common/sync_copy.sv rtl/common/sync_tmr.sv \
  rtl/common/reset_sync_tmr.sv rtl/common/held_copy.sv rtl/common/held_reg.sv rtl/link/link_scrub_ctl.sv rtl/link/link_scrub.sv rtl/link/link_ram_sdp.sv \
  rtl/link/link_rx_ctl.sv rtl/link/link_rx.sv rtl/link/link_rx_fifo.sv rtl/link/link_clkmon_ctl.sv \
  rtl/link/link_clkmon.sv rtl/link/link_tx_ctl.sv rtl/link/link_tx.sv rtl/link/link_cmd_ctl.sv rtl/link/link_cmd.sv \
  rtl/link/link_top.sv tb/unit/link/link_tb.sv > "$OUT/build.log" 2>&1 || { cat "$OUT/build.log"; exit 1; }
"$OUT/link_tb" | tee "$OUT/run.log"
grep -q "link_tb: [0-9]* passed, 0 failed" "$OUT/run.log"
