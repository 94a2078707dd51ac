# Erubescite-DPD top level (dpd_top), from the statement of work.

kind = "block"
kit = "ihp-sg13g2"
cells = 120000                     # twice the corrected estimate of 60,000 cells of the top's own

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; each lane takes the other half

[routing]
top_layer = "TopMetal1"            # signals up to TopMetal1
top_supply_layer = "TopMetal2"     # TopMetal2 for power

[timing]
max_delay_ns = 7.4                 # a crossing or asynchronous input, within one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.407                  # 135 MHz, transmitter synthesizer
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "dac_clk"
modes = ["func"]
period_ns = 7.407                  # 135 MHz, returned by the DAC interface
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fb_clk"
modes = ["func"]
period_ns = 7.407                  # 135 MHz, from the feedback ADC
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz fabric clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz, shift only
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

# Encoder, west edge, against the mean clock arrival (the encoders' clock is matched to ours)
[[timing.port]]
name = ["enc*"]
modes = ["func"]
input_ns = [0.4, 3.3]
output_ns = [0.0, 3.0]

# DAC, south edge: the DAC interface captures on the clock it returns
[[timing.port]]
name = ["dac*_data*", "dac*_valid"]
modes = ["func"]
output_ns = [-0.3, 3.0]
against = "pin"

# Feedback ADC, east edge: data launched with the fb_clk that the ADC sends
[[timing.port]]
name = ["fb_data*", "fb_valid"]
modes = ["func"]
input_ns = [0.5, 3.7]
against = "pin"

# AHB-Lite, north edge
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# Tester budget for any port timed in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_fit_cycles"        # core_clk cycles per captured sample over a whole fit with its table update
max = 256
