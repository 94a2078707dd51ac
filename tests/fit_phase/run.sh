#!/usr/bin/env bash
# Closed-loop fits at the feedback sampling phases 0, 0.25, 0.5 and 0.7 of a DAC sample (top testbench, frac_delay).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FIT_PHASE_BUILD:-$root/build/fit_phase}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

sources=(
  "$root/tests/unit/lane/sg13g2_slgcp_1_model.sv"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root"/rtl/common/*.sv
  "$root"/rtl/lane/*.sv
  "$root"/rtl/top/*.sv
  "$root"/tb/top_*.sv
  "$root/tb/dpd_top_tb.sv"
)

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module dpd_top_tb --Mdir "$build/obj" -o dpd_top_tb "${sources[@]}" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/dpd_top_tb" +test=frac_delay +period_ns=7.407 > "$build/frac_delay.log" 2>&1 || true
grep -h "feedback sampled\|carrier error after" "$build/frac_delay.log" || true
# Verilator's run report follows the bench's last line, each of its lines starting with "- ".
if [ "$(grep -v '^- ' "$build/frac_delay.log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$build/frac_delay.log"; then
  echo "FIT PHASE PASS"
else
  grep -m 6 "ERROR\|BENCH FAIL" "$build/frac_delay.log" || tail -5 "$build/frac_delay.log"
  echo "FIT PHASE FAIL"
  exit 1
fi
