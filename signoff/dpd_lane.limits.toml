# Erubescite-DPD lane partition (dpd_lane), from the statement of work.
# Port budgets of the partition follow the top's and stay in the project's own configuration.

kind = "block"
kit = "ihp-sg13g2"
cells = 72000                      # twice the corrected estimate of 36,000 for one lane at four taps per phase

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail; the top takes the other half

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1

[timing]
max_delay_ns = 7.4                 # a crossing or asynchronous input, within one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.407                  # 135 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "dac_clk"
modes = ["func"]
period_ns = 7.407                  # 135 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "bench_lane_latency_cycles"   # symbol in to DAC port, less the programmed skew
max = 28

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 1,109.76 x 1,330.56 um, 56% with macros and halos
min = 1470000
max = 1476700
