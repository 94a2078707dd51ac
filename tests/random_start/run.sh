#!/bin/sh
# Register reset values from random start states, at the RTL.
#
# Builds the top testbench on the RTL of both levels with Verilator, every register starting at a random value
# (--x-initial unique), and runs its registers test from each seed given (default 1 to 10). The test reads every
# register after reset, so a register that the reset does not reach shows its start value. Signoff's gate-level
# simulation starts from three seeds; this runs more, on the RTL, in about two minutes.
#
# Usage: tests/random_start/run.sh [SEED...]   Exit 0 only if every seed passes.
# CLOCK_GATE_RTL replaces rtl/common/clock_gate.sv (tests/cases/random_start_bad/clock_gate.sv must fail).
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/random_start}
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SEEDS=${*:-1 2 3 4 5 6 7 8 9 10}
mkdir -p "$BUILD"
cd "$ROOT"
verilator --binary --timing -j 3 --no-assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique --top-module dpd_top_tb --Mdir "$BUILD/obj" -o bench -Itb \
  tests/unit/lane/sg13g2_slgcp_1_model.sv \
  "$KIT/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$KIT/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$KIT/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $(ls rtl/common/*.sv | grep -v '/clock_gate.sv$') "${CLOCK_GATE_RTL:-rtl/common/clock_gate.sv}" \
  rtl/lane/*.sv rtl/top/*.sv \
  tb/top_ahb_master.sv tb/top_amplifier.sv tb/top_encoder.sv tb/top_lane_model.sv tb/dpd_top_tb.sv \
  > "$BUILD/build.log" 2>&1 || { tail -20 "$BUILD/build.log"; echo "RANDOM START FAIL: the bench did not build"; exit 1; }
set +e
failed=""
for seed in $SEEDS; do
  log="$BUILD/registers_seed$seed.log"
  timeout 300 "$BUILD/obj/bench" +verilator+seed+$seed +verilator+rand+reset+2 +test=registers +period_ns=7.407 > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL, $(grep -m1 -E 'ERROR|Error|FAIL' "$log" || echo 'no verdict in the log')"
    failed="$failed $seed"
  fi
done
if [ -n "$failed" ]; then echo "RANDOM START FAIL: seeds$failed"; exit 1; fi
echo "RANDOM START PASS: seeds $SEEDS"
