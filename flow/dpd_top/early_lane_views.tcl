source flow/config.tcl
set_thread_count [expr {min($threads, 4)}]
set corner $::env(CORNER)
set views $::env(LANE_VIEWS)
file mkdir $views

# Until the lane is routed, the top reads views of its clock-treed database. They carry placement-estimated
# wires, so every figure that rests on them is an estimate.
foreach lib $corner_lib($corner) { read_liberty $lib }
read_lef $tech_lef
foreach lef $lefs { read_lef $lef }
read_db $::env(LANE_DB)

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dpd_lane.lef
}

# TIMING MODEL
# One corner per session, and no driving cell in the views SDC, as for the routed views.
set ::clock_tree_built 1
read_sdc constraints/dpd_lane.views.sdc
wire_rc
estimate_parasitics -placement
write_timing_model -library_name dpd_lane_$corner -cell_name dpd_lane $views/dpd_lane_$corner.lib
