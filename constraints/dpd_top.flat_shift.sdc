source constraints/dpd_top.shift.sdc

# FUNCTIONAL DATA INPUTS IN SHIFT
# With scan_en high every scan flop loads SCD, so its D input is not sampled in shift and the paths into it are
# not timed (tests/unit/scan_flop). Read flat, the lanes' paths between their two domains would otherwise show
# the 0.6 ns by which dac_clk reaches each lane ahead of core_clk, which the DAC pin budget sets, as hold misses.
set_false_path -to [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == D"]
