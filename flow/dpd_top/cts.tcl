source flow/load.tcl
read_checkpoint $build/place.odb
estimate_parasitics -placement

# CLOCK TREES
source flow/dpd_top/clock_tree.tcl

# PROPAGATED CLOCKS
# The SDC is read again with the tree in place, so that port delays follow the measured clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin -max_utilization 95
repair_timing -hold -hold_margin $hold_margin -max_utilization 95 -max_buffer_percent 20
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
global_connect
estimate_parasitics -placement
stage_report cts
source flow/dpd_top/clock_report.tcl
save_image -width 1200 $build/cts.png
write_db $build/cts.odb
