#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${LANE_UNIT_BUILD:-$root/build/lane_rtl/unit}
here=$root/tests/unit/lane
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

sources=(
  "$here/lane_unit_tb.sv"
  "$here/sg13g2_slgcp_1_model.sv"
  "$root"/rtl/common/*.sv
  "$root"/rtl/lane/*.sv
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

build_tb() {
  local taps=$1
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
    -DFUNCTIONAL -GTAPS="$taps" --top-module lane_unit_tb \
    --Mdir "$build/obj_taps$taps" -o lane_unit_tb "${sources[@]}" > "$build/build_taps$taps.log" 2>&1 \
    || { tail -20 "$build/build_taps$taps.log"; exit 1; }
}

# name taps seed modulation skew index_shift extra-generator-options plusargs
scenarios=(
  "qpsk_taps6 6 1 0 0 15 - -"
  "apsk_taps6_maxskew 6 2 2 300 14 - -"
  "8psk_taps4_hot 4 3 1 17 15 --hot -"
  "qpsk_taps8 8 4 0 5 16 - +dac_phase=6.9"
  "drift_taps6 6 5 0 10 15 - +dac_period=7.35"
)

failed=0
for taps in 4 6 8; do
  build_tb "$taps"
done
for line in "${scenarios[@]}"; do
  read -r name taps seed modulation skew shift extra plusargs <<< "$line"
  options=()
  [ "$extra" != "-" ] && options+=("$extra")
  python3 "$here/make_vectors.py" --taps "$taps" --seed "$seed" --modulation "$modulation" \
    --skew-write "$skew" --index-shift "$shift" "${options[@]}" --out "$build/$name"
  run_args=("+vectors=$build/$name")
  [ "$plusargs" != "-" ] && run_args+=("$plusargs")
  "$build/obj_taps$taps/lane_unit_tb" "${run_args[@]}" > "$build/$name.log" 2>&1 || true
  if grep -q "LANE UNIT PASS" "$build/$name.log"; then
    echo "PASS $name: $(grep -h 'FIGURE\|level' "$build/$name.log" | tr '\n' ' ')"
  else
    echo "FAIL $name"
    grep -m 12 "MISMATCH\|FAIL\|Assertion\|Error" "$build/$name.log" || tail -5 "$build/$name.log"
    failed=$((failed + 1))
  fi
done
echo "$((${#scenarios[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
