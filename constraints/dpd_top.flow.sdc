source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name dac_clk -period 7.407 [get_ports dac_clk]
create_clock -name fb_clk -period 7.407 [get_ports fb_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name scan_clk -period 40.0 -add [get_ports {core_clk dac_clk fb_clk hclk}]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The tester's clock stands in for the functional clocks on the same ports, so the two sets never meet.
set_clock_groups -physically_exclusive -group {core_clk dac_clk fb_clk hclk} -group {scan_clk}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ENCODERS
set encoder_inputs [get_ports {enc*_tdata* enc*_tvalid enc*_tlast enc*_tdest*}]
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 3.3 $encoder_inputs
set_input_delay {*}$core_reference -min 0.4 $encoder_inputs
set_output_delay {*}$core_reference -max 3.0 [get_ports enc*_tready]
set_output_delay {*}$core_reference -min 0.0 [get_ports enc*_tready]

# DAC
set_output_delay -clock dac_clk -max 3.0 [get_ports {dac*_data* dac*_valid}]
set_output_delay -clock dac_clk -min -0.3 [get_ports {dac*_data* dac*_valid}]

# FEEDBACK ADC
set_input_delay -clock fb_clk -max 3.7 [get_ports {fb_data* fb_valid}]
set_input_delay -clock fb_clk -min 0.5 [get_ports {fb_data* fb_valid}]

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq}]
set hclk_reference [at_mean_arrival hclk]
set_input_delay {*}$hclk_reference -max 8.0 $ahb_inputs
set_input_delay {*}$hclk_reference -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_reference -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_reference -min 0.0 $ahb_outputs

# AHB-Lite releases hresetn on an hclk edge, so it is timed as a bus input. It also holds
# ahb_hreadyout low, through one gate, in the two cycles before the slave's synchronizer releases it.
set_input_delay {*}$hclk_reference -max 8.0 [get_ports hresetn]
set_input_delay {*}$hclk_reference -min 0.0 [get_ports hresetn]

# SCAN PORTS IN FUNCTIONAL TIMING
set_input_delay {*}$core_reference -max 3.3 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0.4 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 3.0 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]

# TESTER BUDGET
# scan_en is left free here, so that placement and repair see the shift paths as well as the functional ones.
set shift_inputs [get_ports {enc*_tdata* enc*_tvalid enc*_tlast enc*_tdest* fb_data* fb_valid ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in*}]
set shift_reference [at_mean_arrival scan_clk]
set_input_delay {*}$shift_reference -max 8.0 -add_delay $shift_inputs
set_input_delay {*}$shift_reference -min 0.0 -add_delay $shift_inputs
set_input_delay {*}$shift_reference -max 8.0 [get_ports scan_en]
set_input_delay {*}$shift_reference -min 0.0 [get_ports scan_en]
set_output_delay {*}$shift_reference -max 8.0 -add_delay [all_outputs]
set_output_delay {*}$shift_reference -min 0.0 -add_delay [all_outputs]

# RESETS
# Asynchronous assertion, release through synchronizers of each domain: bounded to one core_clk period, no hold check.
set_max_delay 7.4 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 7.4 -ignore_clock_latency -from [get_ports dac_rst_n]
set_false_path -hold -from [get_ports dac_rst_n]
set_max_delay 7.4 -ignore_clock_latency -from [get_ports fb_rst_n]
set_false_path -hold -from [get_ports fb_rst_n]

# The lane views carry no check on their reset pins, since each lane synchronizes its resets itself.
# The pins are made endpoints here, so that the wire from the reset port to every lane keeps the same bound.
set lane_resets [get_pins {u_lane*/core_rst_n u_lane*/dac_rst_n}]
set_max_delay 7.4 -ignore_clock_latency -to $lane_resets
set_false_path -hold -to $lane_resets

# ASYNCHRONOUS CROSSINGS
# Align toggle, capture handshake and register bridge: synchronized or held stable, so bounded to one core_clk period with no hold check.
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dac_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dac_clk]
# The scan chain through align_sync leaves dac_clk through a lockup latch into a core_clk flop. The hop is used
# only in shift, where scan_clk times it, so here it keeps the crossings' bound and no hold check.
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks core_clk]
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fb_clk]
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks core_clk]
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# LOCKUP LATCHES
# With the functional and the tester's clocks both on the clock ports, the timer lets a lockup latch borrow up to
# 2.96 ns, which showed as a 2.26 ns setup miss into each lane's scan input that the functional constraints alone
# do not have. A lockup latch only holds the last bit of a chain for half a cycle, so it is given no borrow here.
# The latches exist from scan stitching on.
set lockup_latches [get_cells -quiet scan_lockup*]
if {[llength $lockup_latches] > 0} {
  set_max_time_borrow 0.0 $lockup_latches
}
