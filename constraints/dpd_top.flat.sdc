source constraints/dpd_top.func.sdc

# DAC_CLK TO CORE_CLK INSIDE THE LANES
# Read flat, each lane's status crossings (level, slip, aligned and dac-ready through two-stage synchronizers) join
# the top's paths. They keep the bound that the lane's own constraints give them. The top alone has no such path,
# so this pair stays out of its functional constraints.
set_max_delay 7.4 -ignore_clock_latency -from [get_clocks dac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks core_clk]
