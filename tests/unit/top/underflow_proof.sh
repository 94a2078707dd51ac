#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top_rtl/underflow_proof}
SHADOW=${SHADOW:-$ROOT/tests/unit/top/underflow_shadow.sv}
mkdir -p "$BUILD"

# The capture's own rules are cut, because the formal front end takes only immediate assertions.
sed '/^  \/\/ RULES/,$d' "$ROOT/rtl/top/capture_core_side.sv" > "$BUILD/capture_core_side.sv"
cat "$SHADOW" >> "$BUILD/capture_core_side.sv"

cat > "$BUILD/underflow.sby" <<SBY
[options]
mode prove
depth 12

[engines]
smtbmc z3

[script]
read_slang --top capture_core_side sync_2ff.sv capture_core_side.sv
prep -top capture_core_side

[files]
$ROOT/rtl/common/sync_2ff.sv
$BUILD/capture_core_side.sv
SBY

cd "$BUILD"
sby -f underflow.sby > underflow.log 2>&1 || true
grep -E "summary|DONE" underflow.log | tail -4
grep -q "DONE (PASS" underflow.log
