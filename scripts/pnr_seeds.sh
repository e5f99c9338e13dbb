#!/usr/bin/env bash
# Place and route the whole design on several seeds side by side, then summarize and pack the first.
# A seed that misses timing still writes its routed netlist, so the first seed is always checked.
# router1 is the default, because it routed all four seeds of run 37, while router2's overuse turned
# upward on both of its seeds of the same netlist (runs/pnr-whole.md).
set -euo pipefail
out=$1
seeds=$2
json=${JSON:-build/synth/hr_top.json}
placer=${PLACER:-static}
threads=${THREADS:-3}
router=${ROUTER:-router1}
# Further nextpnr options for a trial, e.g. NEXTPNR_ARGS="--placer-heap-beta 0.8"; a run record names them.
read -r -a extra <<< "${NEXTPNR_ARGS:-}"
# HEATMAP=1 writes router2's congestion maps for every iteration into each seed's folder.
heatmap=${HEATMAP:-0}
mkdir -p "$out"

# Each seed has a wall-clock limit, so that a seed that stalls in legalisation or routing fails on its
# own and the other seeds are still checked and reported. Run 18 had a seed still legalising after
# 39 minutes while the others routed.
limit=${PNR_LIMIT_S:-21600}

# The routed netlist is read back once more for the worst path into every core-clock register.
pids=()
for seed in $seeds; do
  mkdir -p "$out/seed$seed"
  heat=()
  [ "$heatmap" = 1 ] && heat=(--router2-heatmap "$out/seed$seed/heat")
  (
    status=0
    PNR_PLACER="$placer" CROSSINGS_OUT="$out/seed$seed/crossings.txt" CAPTURE_OUT="$out/seed$seed/capture.txt" \
    PATHS_OUT="$out/seed$seed/placed_paths.txt" \
    PLACEMENT_OUT="$out/seed$seed/placement.tsv" \
    timeout "$limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/hr_top.lpf --json "$json" \
      --placer "$placer" --router "$router" --threads "$threads" --seed "$seed" "${extra[@]}" "${heat[@]}" \
      --pre-place flow/regions.py --pre-route flow/legalise.py \
      --post-route flow/capture.py \
      --report "$out/seed$seed/report.json" --write "$out/seed$seed/routed.json" --sdf "$out/seed$seed/routed.sdf" \
      --textcfg "$out/seed$seed/hr_top.config" --log "$out/seed$seed/nextpnr.log" \
      > "$out/seed$seed/stdout.txt" 2>&1 || status=$?
    if [ "$status" = 124 ]; then
      echo "FAIL pnr seed $seed: stopped at the limit of $limit s" | tee -a "$out/seed$seed/stdout.txt"
    fi
    if [ -f "$out/seed$seed/routed.json" ]; then
      ENDPOINTS_OUT="$out/seed$seed/endpoints.txt" \
      nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/hr_top.lpf \
        --json "$out/seed$seed/routed.json" --run flow/endpoints.py > "$out/seed$seed/endpoints.log" 2>&1 || status=1
    fi
    exit $status
  ) &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done

# HOLD
# nextpnr-ecp5 prints hold only when it finds a violation, and takes a late capture clock as early, so every
# seed's hold is computed from its SDF (runs/hold-check.md). The summary fails on a missing or failing report.
for seed in $seeds; do
  python3 scripts/hold_check.py "$out/seed$seed/routed.sdf" --out "$out/seed$seed/hold.txt" > /dev/null || true
done

python3 scripts/pnr_summary.py "$out" $seeds | tee "$out/summary.txt" || status=1

# CROSSINGS
for seed in $seeds; do
  report="$out/seed$seed/crossings.txt"
  if ! grep -q " 0 over their bound" "$report" 2>/dev/null; then
    echo "FAIL crossings seed $seed: $(tail -n 1 "$report" 2>/dev/null || echo "no crossing report")"
    status=1
  fi
done

# EMMC CAPTURE REGISTERS
for seed in $seeds; do
  report="$out/seed$seed/capture.txt"
  if ! grep -q " 0 channels with a register over" "$report" 2>/dev/null; then
    echo "FAIL capture seed $seed: $(tail -n 1 "$report" 2>/dev/null || echo "no capture report")"
    status=1
  fi
done

# I/O BUDGET
# nextpnr reads each routed netlist back, and the budget script measures every external pin's paths in it.
pids=()
for seed in $seeds; do
  IOBUDGET_OUT="$out/seed$seed/iobudget.txt" \
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/hr_top.lpf --json "$out/seed$seed/routed.json" \
    --run flow/iobudget.py --log "$out/seed$seed/iobudget.log" > /dev/null 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid" || true; done
for seed in $seeds; do
  report="$out/seed$seed/iobudget.txt"
  if ! grep -qE "^iobudget: .* 0 failing$" "$report" 2>/dev/null; then
    echo "FAIL iobudget seed $seed: $(tail -n 1 "$report" 2>/dev/null || echo "no I/O budget report")"
    status=1
  fi
done

# PACK AND PLACEMENT OF THE COMMITTED SEED
# The placement is checked from the routed netlist, or from the placement list when routing failed.
first=$(echo "$seeds" | awk '{print $1}')
placed="$out/seed$first/routed.json"
[ -f "$placed" ] || placed="$out/seed$first/placement.tsv"
if [ -f "$placed" ]; then
  python3 scripts/check_placement.py "$placed" | tee "$out/placement.txt" || status=1
  python3 scripts/placement_png.py "$placed" "$out/placement.png" || status=1
else
  echo "FAIL pnr: seed $first was not placed"
  status=1
fi
if [ -f "$out/seed$first/hr_top.config" ]; then
  ecppack --compress "$out/seed$first/hr_top.config" "$out/hr_top.bit" || status=1
else
  echo "FAIL pnr: seed $first wrote no configuration"
  status=1
fi
exit $status
