#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/lane_rtl/skew_status}
SKEW_WRITE_RTL=${SKEW_WRITE_RTL:-$ROOT/rtl/lane/lane_skew_write.sv}
mkdir -p "$BUILD"
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module skew_status_tb --Mdir "$BUILD" -o skew_status_tb \
  "$ROOT/tests/unit/lane/skew_status_tb.sv" "$SKEW_WRITE_RTL" "$ROOT/rtl/common/sync_2ff.sv" \
  > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }
"$BUILD/skew_status_tb" "$@" | tee "$BUILD/skew_status.log" | grep -E "PASS|FAIL|MISMATCH|level copies|Assert|Error"
grep -q "^PASS" "$BUILD/skew_status.log"
