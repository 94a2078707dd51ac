source constraints/dpd_top.func.sdc

# Six of the 7.4 ns are taken as setup uncertainty, which no register path meets.
set_clock_uncertainty -setup 6.0 [all_clocks]
