#!/bin/sh
# With SCAN_ENABLE=0 the flop takes D, so the same checks must fail: that is the bad input.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/scan_flop}
SCAN_ENABLE=${SCAN_ENABLE:-1}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$BUILD"
iverilog -g2012 -DSCAN_ENABLE=1\'b$SCAN_ENABLE -o "$BUILD/scan_flop_tb" "$ROOT/tests/unit/scan_flop/scan_flop_tb.sv" \
  "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }
vvp -n "$BUILD/scan_flop_tb" | tee "$BUILD/scan_flop_$SCAN_ENABLE.log" | grep -E "PASS|FAIL|MISMATCH"
grep -q "^PASS" "$BUILD/scan_flop_$SCAN_ENABLE.log"
