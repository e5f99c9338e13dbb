#!/usr/bin/env bash
set -euo pipefail
: "${REAL_VERILATOR:?}"

# The build's -j is cut to COVERAGE_JOBS to leave the machine to other runs.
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

# Verilator's own main writes coverage.dat in the working folder, where the next testbench of the
# suite overwrites it. This main names the file by testbench and process instead.
exec "$REAL_VERILATOR" "${args[@]}" --cc --exe --build --timing --coverage-line -CFLAGS "-DCOVERAGE_TOP=V$top" \
  "$(cd "$(dirname "$(readlink -f "$0")")" && pwd)/coverage_main.cpp"
