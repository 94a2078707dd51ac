source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name dac_clk -period 7.407 [get_ports dac_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: scan_en is low, so every scan flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Views for the top are written without a driving cell, because write_timing_model adds its delay to every arc.
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# CORE_CLK PORTS
# Stream, register bus, align_start and the predistorter tap run to and from the register stage that the top places above the lane.
set core_inputs [get_ports {in_data* in_valid in_last lrb_en lrb_we lrb_addr* lrb_wdata* align_start scan_in*}]
set core_outputs [get_ports {in_ready lrb_rdata* lrb_rvalid pd_data* pd_valid scan_out*}]
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 1.5 $core_inputs
set_input_delay {*}$core_reference -min -0.1 $core_inputs
set_output_delay {*}$core_reference -max 1.5 $core_outputs
set_output_delay {*}$core_reference -min -0.2 $core_outputs

# DAC_CLK PORTS
# align_dac comes from the single synchronizer at the middle of the die's south edge, up to 1.9 mm away.
set dac_reference [at_mean_arrival dac_clk]
set_input_delay {*}$dac_reference -max 2.5 [get_ports align_dac]
set_input_delay {*}$dac_reference -min -0.1 [get_ports align_dac]

# The DAC budget counts from the dac_clk pin. The top's trunk and port buffers are added to its 3.0 ns here.
set_output_delay -clock dac_clk -max 4.3 [get_ports {dac_data* dac_valid}]
set_output_delay -clock dac_clk -min -0.3 [get_ports {dac_data* dac_valid}]

# RESETS
# Both resets are asserted asynchronously and released through the lane's own synchronizers, so they are bounded to one core_clk period without a hold check.
set_max_delay 7.4 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 7.4 -ignore_clock_latency -from [get_ports dac_rst_n]
set_false_path -hold -from [get_ports dac_rst_n]

# CORE_CLK TO DAC_CLK
# Skew FIFO Gray write pointer, W0 and the core-ready status cross through two-stage synchronizers or are held stable while read.
# The bound keeps the Gray bits within one period of each other, and hold is meaningless between asynchronous clocks.
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dac_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dac_clk]

# DAC_CLK TO CORE_CLK
# Level, slip, aligned and dac-ready status return through two-stage synchronizers.
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks core_clk]
