source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives one 25 MHz clock onto both clock ports.
create_clock -name scan_clk -period 40.0 [get_ports {core_clk dac_clk}]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode: scan_en is high, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {core_rst_n dac_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS
# The tester's 8 ns plus up to 2 ns of top wiring between a lane pin and a top port.
set shift_inputs [get_ports {in_data* in_valid in_last lrb_en lrb_we lrb_addr* lrb_wdata* align_start align_dac scan_in*}]
set shift_reference [at_mean_arrival scan_clk]
set_input_delay {*}$shift_reference -max 10.0 $shift_inputs
set_input_delay {*}$shift_reference -min 0.0 $shift_inputs
set_output_delay {*}$shift_reference -max 10.0 [all_outputs]
set_output_delay {*}$shift_reference -min 0.0 [all_outputs]
