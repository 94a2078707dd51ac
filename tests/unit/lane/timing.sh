#!/usr/bin/env bash
set -euo pipefail

taps=${1:-6}
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${LANE_TIMING_BUILD:-$root/build/lane_rtl/synth}/taps$taps
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
mkdir -p "$work"

# SYNTHESIS
cat > "$work/synth.ys" <<YOSYS
read_liberty -lib $cells
read_liberty -lib $sram
read_slang -G TAPS=$taps --top dpd_lane $(ls "$root"/rtl/common/*.sv "$root"/rtl/lane/*.sv | tr '\n' ' ')
hierarchy -top dpd_lane
chformal -remove
synth -top dpd_lane -flatten ${SYNTH_OPTIONS:-}
dfflibmap -liberty $cells
abc -D 7400 -liberty $cells
opt_clean -purge
autoname
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
opt_clean
stat -liberty $cells -liberty $sram
write_verilog -noattr $work/dpd_lane.v
YOSYS
yosys -q -l "$work/synth.log" "$work/synth.ys" > /dev/null

# TIMING
# High-fanout nets (reset, enables, phase) are buffered by repair_design on the
# unplaced netlist first, since abc leaves them unbuffered and an unbuffered
# net would hide every real path. No wire load is applied.
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
cat > "$work/sta.tcl" <<STA
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_liberty $cells
read_liberty $sram
read_verilog $work/dpd_lane.v
link_design dpd_lane
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name dac_clk -period 7.407 [get_ports dac_clk]
set_clock_groups -asynchronous -group core_clk -group dac_clk
# setup uncertainty 0.22 ns plus 0.2 ns for the scan multiplexer that scan
# insertion adds in front of every flop, and 5% late derate on cells
set_clock_uncertainty -setup 0.42 [all_clocks]
set_timing_derate -late 1.05 -cell_delay
set_input_delay 3.0 -clock core_clk [get_ports {in_* lrb_* align_start scan_en core_rst_n}]
set_input_delay 3.0 -clock dac_clk [get_ports {align_dac dac_rst_n}]
set_output_delay 3.0 -clock core_clk [get_ports {in_ready lrb_r* pd_*}]
set_output_delay 3.0 -clock dac_clk [get_ports {dac_data* dac_valid}]
set_load 0.02 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_2 [delete_from_list [all_inputs] [get_ports {core_clk dac_clk}]]
# the reset trees are built at placement, so recovery is not judged here
set_false_path -to [get_pins -hierarchical */RESET_B]
set_max_fanout 16 [current_design]
repair_design
group_path -name reg2reg -from [all_registers] -to [all_registers]
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay max -format end -group_path_count 12
report_worst_slack -max
report_tns
report_design_area
STA
openroad -threads 4 -exit "$work/sta.tcl" > "$work/sta.log" 2>&1

cells_total=$(grep -m1 -E "^ +[0-9]+ +[^ ]+ +cells$" "$work/synth.log" | grep -oE "[0-9]+" | head -1)
area=$(grep -m1 "Chip area" "$work/synth.log" | grep -oE "[0-9.]+$")
flops=$(grep -cE "^ +sg13g2_dfrbp" "$work/dpd_lane.v" || true)
slack=$(grep -m1 "^worst slack" "$work/sta.log" | grep -oE "[-0-9.]+$")
buffers=$(grep -m1 -iE "inserted [0-9]+ buffers" "$work/sta.log" | grep -oE "[0-9]+ buffers" || echo "0 buffers")
echo "TAPS=$taps cells=$cells_total flops=$flops area_um2=$area worst_slack_ns=$slack repair=$buffers"
