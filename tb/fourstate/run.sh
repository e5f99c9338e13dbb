#!/usr/bin/env bash
set -uo pipefail
out=${1:-build/fourstate}
files=${2:-rtl/files.f}
mkdir -p "$out"

fail() {
  echo "FAIL fourstate: $1"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# ELABORATE
# Icarus cannot parse the packages and several units, so Yosys writes the design as plain Verilog
# without technology mapping. Its own cell library supplies the one cell that has no Verilog form.
OUT=$out NDATA=8 FILES=$files yosys -c tb/fourstate/elaborate.tcl > "$out/yosys.log" 2>&1 \
  || { tail -n 20 "$out/yosys.log"; fail "Yosys elaboration failed (log: $out/yosys.log)"; }

simlib=$(yosys-config --datdir)/simlib.v
[ -f "$simlib" ] || fail "$simlib not found"

# COMPILE
iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" \
  tb/fourstate/fourstate_tb.sv "$out/hr_top_elab.v" sim/prims/*.sv "$simlib" > "$out/iverilog.log" 2>&1 \
  || { tail -n 20 "$out/iverilog.log"; fail "Icarus compile failed (log: $out/iverilog.log)"; }

# RUN
run_us=${RUN_US:-400}
start=$SECONDS
timeout 1800 vvp -n "$out/fourstate.vvp" +run_us="$run_us" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
echo "fourstate: simulation took $((SECONDS - start)) s"

[ "$status" -eq 0 ] || fail "vvp ended with status $status"
! grep -q "^FAIL" "$out/run.log" || exit 1
grep -q "^PASS fourstate" "$out/run.log" || fail "no result line in $out/run.log"
