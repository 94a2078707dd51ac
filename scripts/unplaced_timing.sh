#!/bin/sh
# Synthesizes one module of the top with the flow's script and times it unplaced at the slow corner.
# Usage: unplaced_timing.sh MODULE OUT, from the checkout; writes OUT/synth.v, OUT/families.txt and OUT/paths.txt.
set -eu
module=$1
out=$2
mkdir -p "$out"
rtl="$(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv | tr '\n' ' ')"
env LEVEL="$module" BUILD="$out" SDC=none RTL="$rtl" LANE_VIEWS=none TMPDIR=/tmp \
  yosys -c flow/synth.tcl -q -l "$out/synth.log"
env OUT="$out" TOP="$module" sta -no_init -exit scripts/unplaced_timing.tcl > "$out/sta.log" 2>&1
grep -E "^(wns|tns)" "$out/sta.log"
