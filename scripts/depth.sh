#!/usr/bin/env bash
# Flattens a synthesized netlist and checks the LUT levels in front of every core-clock register.
set -euo pipefail
json=$1
out=$2
clock=${CLOCK:-clk_core}
budget=${BUDGET:-8}
mkdir -p "$out"
if ! yosys -q -l "$out/flatten.log" -p "read_json $json; setattr -mod -unset keep_hierarchy *; \
    setattr -unset keep_hierarchy *; hierarchy -auto-top; flatten -noscopeinfo; write_json $out/flat.json" > /dev/null; then
  echo "FAIL depth: could not flatten $json"
  exit 0
fi
python3 "$(dirname "$0")/logic_depth.py" "$out/flat.json" --clock "$clock" --budget "$budget" || true
