source constraints/dpd_top.func.sdc

# No clock tree in this kit reaches 20 ps, so every clock pin is over the limit.
set_max_transition 0.02 -clock_path [all_clocks]
