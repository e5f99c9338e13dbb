#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${1:-$ROOT/build/unit/regs}
[ $# -gt 0 ] && shift
RTL=${REGS_RTL:-$ROOT/rtl}
mkdir -p "$OUT"
cd "$ROOT"

# RTL in the order of rtl/files.f, packages first. REGS_RTL points it at another copy of rtl/.
[ -f rtl/files.f ] || { echo "FAIL rtl/files.f missing"; exit 1; }
FILES=$(sed -e '/^[[:space:]]*$/d' -e "s|^rtl/|$RTL/|" rtl/files.f)
for f in $FILES; do
  [ -f "$f" ] || { echo "FAIL missing $f"; exit 1; }
done
INCLUDES=$(for f in $FILES; do dirname "$f"; done | sort -u | sed 's/^/-I/')

status=0
for ndata in 8 9; do
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps $INCLUDES \
    --top-module regs_tb -GNDATA=$ndata -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    -Mdir "$OUT/ndata$ndata" -o regs_tb $FILES tb/unit/regs/regs_tb.sv > "$OUT/build$ndata.log" 2>&1 ||
    { cat "$OUT/build$ndata.log"; echo "FAIL build NDATA=$ndata"; exit 1; }
done

for ndata in 8 9; do
  timeout 300 "$OUT/ndata$ndata/regs_tb" "$@" > "$OUT/run$ndata.log" 2>&1 || true
  cat "$OUT/run$ndata.log"
  grep -q "^regs_tb NDATA=$ndata: [0-9]* passed, 0 failed" "$OUT/run$ndata.log" || status=1
done

[ $status -eq 0 ] && echo "regs: PASS" || echo "regs: FAIL"
exit $status
