source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name dac_clk -period 7.407 [get_ports dac_clk]
create_clock -name fb_clk -period 7.407 [get_ports fb_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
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
# The hand-off timing views are written without a driving cell, because write_timing_model adds its delay to every arc.
if {![info exists ::top_views]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ENCODERS
set encoder_inputs [get_ports {enc*_tdata* enc*_tvalid enc*_tlast enc*_tdest*}]
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 3.3 $encoder_inputs
set_input_delay {*}$core_reference -min 0.4 $encoder_inputs
set_output_delay {*}$core_reference -max 3.0 [get_ports enc*_tready]
set_output_delay {*}$core_reference -min 0.0 [get_ports enc*_tready]

# DAC
# The DAC interface captures on the clock that it returns, so the budget counts from the dac_clk pin.
set_output_delay -clock dac_clk -max 3.0 [get_ports {dac*_data* dac*_valid}]
set_output_delay -clock dac_clk -min -0.3 [get_ports {dac*_data* dac*_valid}]

# FEEDBACK ADC
# The ADC launches with the clock that it sends, so the budget counts from the fb_clk pin.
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

# SCAN PORTS
# Unused in this mode, they keep the encoder budget so that no endpoint is left unconstrained.
set_input_delay {*}$core_reference -max 3.3 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0.4 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 3.0 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]

# RESETS
# Every reset is asserted asynchronously and released through a synchronizer of its own domain, in the top and in each lane.
# Each is bounded to one core_clk period without a hold check. hresetn is the exception below.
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

# CORE_CLK AND DAC_CLK
# The align toggle and the core-ready status enter align_sync through two-stage synchronizers.
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dac_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dac_clk]

# CORE_CLK AND FB_CLK
# Capture request, its number and the coarse delay go to the fb side, which holds the delay stable while the request is up.
# The acknowledge, its number and the fb-ready status come back through two-stage synchronizers.
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fb_clk]
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks fb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks core_clk]

# CORE_CLK AND HCLK
# Register bridge: request and acknowledge through two-stage synchronizers, address and data held stable while the request is up.
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
