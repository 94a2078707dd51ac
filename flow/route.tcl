source flow/load.tcl
read_checkpoint $build/cts.odb 1

# LAYERS
# Crowding Metal2 slows detailed routing most, so global routing leaves the most room on the lower layers.
set_routing_layers -signal $signal_layers -clock $signal_layers
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
set in_range 0
foreach {layer adjustment} $route_adjustment {
  if {$layer eq $bottom} { set in_range 1 }
  if {$in_range} { set_global_routing_layer_adjustment $layer $adjustment }
  if {$layer eq $top} { set in_range 0 }
}

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR ON GLOBAL WIRES
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -max_utilization 90
repair_timing -hold -hold_margin $hold_margin -max_utilization 90 -max_buffer_percent 20
detailed_placement
global_route -end_incremental -guide_file $build/route.guide

# ANTENNAS
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30

# FILL CELLS
# Fill cells go in before detailed routing, where they route clean. The kit's decap cells are left out.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -or_seed $seed -verbose 1
check_antennas -report_file $build/route_antennas.rpt

# REPORTS
estimate_parasitics -placement
stage_report route
save_image -width 1200 $build/route.png
write_db $build/route.odb
