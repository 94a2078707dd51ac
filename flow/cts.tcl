source flow/load.tcl
read_checkpoint $build/place.odb
estimate_parasitics -placement

# SHARED CLOCK PORTS
# The shift clock shares its ports with the functional clocks, which stops the tree builder (CTS-0114). It is
# deleted for the build, and reading the SDC again after the tree brings it back.
set seen [list]
foreach clock [all_clocks] {
  set ports [lmap source [get_property $clock sources] {get_full_name $source}]
  set shared 0
  foreach port $ports {
    if {$port in $seen} { set shared 1 }
  }
  if {$shared} {
    puts "clock tree: [get_name $clock] shares [join $ports] and is left out of the build"
    delete_clock $clock
  } else {
    lappend seen {*}$ports
  }
}

# CLOCK TREE
# The Liberty fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement

# PROPAGATED CLOCKS
# The SDC is read again with the tree in place, so that port delays follow the measured clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin -max_utilization 85
repair_timing -hold -hold_margin $hold_margin -max_utilization 85 -max_buffer_percent 20
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
global_connect
estimate_parasitics -placement
stage_report cts
report_clock_skew >> $build/cts.rpt
report_clock_latency >> $build/cts.rpt
save_image -width 1200 $build/cts.png
write_db $build/cts.odb
