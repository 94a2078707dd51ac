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

# PLACEMENT PICTURE
# The congestion heat map is filled only when the GUI exists before global routing, so this picture comes first.
save_image -width 1200 $build/route_placed.png

# MACRO SHADOWS
if {$level eq "dpd_lane"} { source flow/dpd_lane/shadows.tcl }

# ANTENNA DIODES AT THE LANES' EDGES
if {$level eq "dpd_top"} { source flow/dpd_top/lane_antennas.tcl }

# GLOBAL ROUTE
# A failed route still leaves its heat map for diagnosis.
set failed [catch {
  global_route -congestion_iterations 50 -congestion_report_file $build/route_congestion.rpt -verbose
} message]
gui::set_heatmap Routing rebuild
save_image -width 1200 -display_option {{Heat Maps/Routing Congestion} true} $build/route_congestion.png
if {$failed} { error $message }
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR ON GLOBAL WIRES
# sg13g2_buf_1 is barred from here on, because its fanout chains on reset and control nets drove 0.2 to 0.4 pF of
# real wire at slews up to 2.6 ns. The slew limit of 1.2 ns is the flow's own and stays out of the SDC. The top's
# utilization counts the four lanes, which fill most of its core, so its repair may go further.
global_route -start_incremental
set repair_limit [expr {$level eq "dpd_top" ? 95 : 90}]
set_dont_use [concat $dont_use sg13g2_buf_1]
set_max_transition 1.2 [current_design]
repair_design -max_utilization $repair_limit
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_limit
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_limit -max_buffer_percent 20
detailed_placement
global_route -end_incremental -guide_file $build/route.guide

# ANTENNAS
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30

# FILL CELLS
# Fill cells go in before detailed routing, where they route clean. The kit's decap cells are left out.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
write_db $build/route_global.odb
set route_args [list -output_drc $build/route_drc.rpt -or_seed $seed -verbose 1]
detailed_route {*}$route_args

# ANTENNAS AFTER ROUTING
# A diode needs a free site, so the fill cells make way for each round and come back after it.
set round 0
while {[check_antennas -report_file $build/route_antennas.rpt] > 0 && $round < 3} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  incr round
}

# REPORTS
estimate_parasitics -placement
stage_report route
save_image -width 1200 $build/route.png
write_db $build/route.odb
