source flow/load.tcl
read_checkpoint $build/global_place.odb

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Both corners are loaded, so sizing for setup at slow is checked against the fast corner's limits too.
repair_timing -setup -setup_margin $setup_margin -max_utilization 85

# Timing repair and legalization move drivers away from their loads, so slew and fanout are repaired again.
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
stage_report place
save_image -width 1200 $build/place.png
write_db $build/place.odb
write_def $build/place.def
