#!/usr/bin/env bash
# Pack the synthesized design for LFE5U-85F in CABGA756 with the real LPF and report the utilization.
set -uo pipefail
json=$1
out=$2
mkdir -p "$out"
if nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/hr_top.lpf --json "$json" --pack-only \
     --log "$out/nextpnr.log" > /dev/null 2>&1; then
  echo "PASS pack: the design packs into the device"
else
  reason=$(grep -m1 -E "ERROR" "$out/nextpnr.log" || echo "nextpnr failed without an ERROR line")
  echo "FAIL pack: $reason"
fi
grep -A14 "Device utilisation" "$out/nextpnr.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL" || true
