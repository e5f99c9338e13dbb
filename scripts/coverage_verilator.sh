#!/usr/bin/env bash
# Stands in for verilator on the path while the unit testbenches are built for coverage. A --binary
# build gets line coverage and a main that names its data file by testbench and process, because
# Verilator's own main writes coverage.dat in the working folder and a second run overwrites it.
# The build's -j is cut to COVERAGE_JOBS to keep the machine free for other runs.
set -euo pipefail
: "${REAL_VERILATOR:?}"

args=()
top=
binary=0
while [ $# -gt 0 ]; do
  case $1 in
    --binary) binary=1 ;;
    -j) args+=(-j "${COVERAGE_JOBS:-2}"); shift ;;
    --top-module|--top) top=$2; args+=("$1" "$2"); shift ;;
    *) args+=("$1") ;;
  esac
  shift
done

if [ "$binary" -eq 0 ] || [ -z "$top" ]; then
  [ "$binary" -eq 1 ] && args+=(--binary)
  exec "$REAL_VERILATOR" "${args[@]}"
fi

exec "$REAL_VERILATOR" "${args[@]}" --cc --exe --build --timing --coverage-line -CFLAGS "-DCOVERAGE_TOP=V$top" \
  "$(cd "$(dirname "$(readlink -f "$0")")" && pwd)/coverage_main.cpp"
