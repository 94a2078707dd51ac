source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name dac_clk -period 7.407 [get_ports dac_clk]
create_clock -name scan_clk -period 40.0 -add [get_ports {core_clk dac_clk}]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester's clock stands in for both functional clocks on the same ports, so the two sets never meet.
set_clock_groups -physically_exclusive -group {core_clk dac_clk} -group {scan_clk}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CORE_CLK PORTS
set core_inputs [get_ports {in_data* in_valid in_last lrb_en lrb_we lrb_addr* lrb_wdata* align_start scan_in*}]
set core_outputs [get_ports {in_ready lrb_rdata* lrb_rvalid pd_data* pd_valid scan_out*}]
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 1.5 $core_inputs
set_input_delay {*}$core_reference -min -0.1 $core_inputs
set_output_delay {*}$core_reference -max 1.5 $core_outputs
set_output_delay {*}$core_reference -min -0.2 $core_outputs

# DAC_CLK PORTS
set dac_reference [at_mean_arrival dac_clk]
set_input_delay {*}$dac_reference -max 2.5 [get_ports align_dac]
set_input_delay {*}$dac_reference -min -0.1 [get_ports align_dac]
set_output_delay -clock dac_clk -max 4.3 [get_ports {dac_data* dac_valid}]
set_output_delay -clock dac_clk -min -0.3 [get_ports {dac_data* dac_valid}]

# SHIFT PORTS
# scan_en is left free here, so that placement and repair see the shift paths as well as the functional ones.
set shift_inputs [get_ports {in_data* in_valid in_last lrb_en lrb_we lrb_addr* lrb_wdata* align_start align_dac scan_in*}]
set shift_reference [at_mean_arrival scan_clk]
set_input_delay {*}$shift_reference -max 10.0 -add_delay $shift_inputs
set_input_delay {*}$shift_reference -min 0.0 -add_delay $shift_inputs
set_input_delay {*}$shift_reference -max 10.0 [get_ports scan_en]
set_input_delay {*}$shift_reference -min 0.0 [get_ports scan_en]
set_output_delay {*}$shift_reference -max 10.0 -add_delay [all_outputs]
set_output_delay {*}$shift_reference -min 0.0 -add_delay [all_outputs]

# RESETS
# Asynchronous assertion, release through the lane's synchronizers: bounded to one core_clk period, no hold check.
set_max_delay 7.4 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 7.4 -ignore_clock_latency -from [get_ports dac_rst_n]
set_false_path -hold -from [get_ports dac_rst_n]

# CORE_CLK AND DAC_CLK
# Gray pointer, W0 and status bits cross through synchronizers or are held while read: bounded both ways, no hold check.
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dac_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dac_clk]
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks core_clk]
