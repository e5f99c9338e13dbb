#!/usr/bin/env bash
# Place and route the whole design on several seeds side by side, then summarize and pack the first.
set -euo pipefail
out=$1
seeds=$2
json=${JSON:-build/synth/hr_top.json}
mkdir -p "$out"

pids=()
for seed in $seeds; do
  mkdir -p "$out/seed$seed"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/hr_top.lpf --json "$json" \
    --placer static --seed "$seed" --pre-place flow/regions.py \
    --report "$out/seed$seed/report.json" --write "$out/seed$seed/routed.json" \
    --textcfg "$out/seed$seed/hr_top.config" --log "$out/seed$seed/nextpnr.log" \
    > /dev/null 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done

python3 scripts/pnr_summary.py "$out" $seeds | tee "$out/summary.txt"
first=$(echo "$seeds" | awk '{print $1}')
if [ -f "$out/seed$first/hr_top.config" ]; then
  ecppack --compress "$out/seed$first/hr_top.config" "$out/hr_top.bit"
  python3 scripts/check_placement.py "$out/seed$first/routed.json" | tee "$out/placement.txt"
  python3 scripts/placement_png.py "$out/seed$first/routed.json" "$out/placement.png"
fi
exit $status
