#!/bin/sh
# Builds the fit_cmul unit testbench with Verilator and runs it.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/fitter/cmul_sim}
CMUL_RTL=${CMUL_RTL:-$ROOT/rtl/top/fit_cmul.sv}
PARTS=$(ls "$ROOT"/rtl/top/fit_*.sv | grep -v "/fit_cmul.sv$")
mkdir -p "$BUILD"
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module cmul_tb --Mdir "$BUILD" -o cmul_tb \
  "$ROOT/tests/unit/fitter/cmul_tb.sv" "$CMUL_RTL" $PARTS > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; exit 1; }
"$BUILD/cmul_tb" "$@" | tee "$BUILD/cmul.log" | grep -E "PASS|FAIL|MISMATCH|Assert|Error"
grep -q "^PASS" "$BUILD/cmul.log"
