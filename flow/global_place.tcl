source flow/load.tcl
read_checkpoint $build/floorplan.odb

# GLOBAL PLACEMENT
# Timing-driven global placement stays off, as it has for scan netlists on IHP. Timing is repaired after it.
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/scan_stitch.tcl
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
write_db $build/global_place.odb
