#!/usr/bin/env bash
# Pack the synthesized design for LFE5U-85F in CABGA756 with the real LPF, then check that every
# resource nextpnr counts fits; its pack-only mode reports an overfull device without failing.
set -uo pipefail
json=$1
out=$2
mkdir -p "$out"
if ! nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/hr_top.lpf --json "$json" --pack-only \
     --log "$out/nextpnr.log" > /dev/null 2>&1; then
  reason=$(grep -m1 -E "ERROR" "$out/nextpnr.log" || echo "nextpnr failed without an ERROR line")
  echo "FAIL pack: $reason"
  exit 0
fi

usage=$(grep -A40 "Device utilisation" "$out/nextpnr.log" | grep -E "^Info:[[:space:]]+[A-Z0-9_]+:[[:space:]]+[0-9]+/[[:space:]]+[0-9]+" || true)
if [ -z "$usage" ]; then
  echo "FAIL pack: no utilisation table in the nextpnr log"
  exit 0
fi
echo "$usage" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL"
over=$(echo "$usage" | awk '{split($3, u, "/"); if (u[1] + 0 > $4 + 0) print $2, u[1], "of", $4}')
if [ -n "$over" ]; then
  echo "FAIL pack: more cells than the device has: $(echo "$over" | tr '\n' ' ')"
else
  echo "PASS pack: the design packs into the device"
fi
