#!/bin/sh
# Builds the fitter unit testbench with Verilator and runs every case of tests/cases/fitter.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/fitter/sim}
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"
verilator --binary --timing -j 3 --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb_fitter --Mdir "$BUILD" -o tb_fitter \
  "$ROOT/tests/unit/fitter/tb_fitter.sv" \
  "$ROOT/rtl/top/fitter.sv" "${EVALUATOR_RTL:-$ROOT/rtl/top/evaluator.sv}" \
  "$ROOT"/rtl/top/fit_*.sv \
  "$ROOT/rtl/common/sram_2p_256x32.sv" "$ROOT/rtl/common/clock_gate.sv" \
  "${SLGCP_MODEL:-$ROOT/tests/unit/lane/sg13g2_slgcp_1_model.sv}" \
  "$KIT/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$KIT/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$BUILD/build.log" 2>&1
status=0
for file in "$ROOT"/tests/cases/fitter/*.hex; do
  "$BUILD/tb_fitter" +case="$file" "$@" | tee "$BUILD/$(basename "$file" .hex).log" | grep -E "PASS|FAIL|fit_cycles|Assert|Error" || status=1
  grep -q "^PASS" "$BUILD/$(basename "$file" .hex).log" || status=1
done

# lane bus stalls and capture errors
for option in +stall=40 +capture_error=1 +capture_error=2; do
  name=aligned_${option#+}
  "$BUILD/tb_fitter" +case="$ROOT/tests/cases/fitter/aligned.hex" $option "$@" > "$BUILD/$name.log"
  grep -E "PASS|FAIL" "$BUILD/$name.log" | sed "s|\$| ($option)|" | tail -1
  grep -q "^PASS" "$BUILD/$name.log" || status=1
done
exit $status
