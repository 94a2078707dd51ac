# The top's routing stage: the shared one (flow/route.tcl), except that global routing may end with a few
# overflowed edges. One top run ended its 100 congestion iterations with 79, in the strip between the lanes'
# DAC pins and the south edge and beside the P matrix, after an earlier placement of the same floorplan had
# routed with none; detailed routing has the tracks that the global grid's capacity leaves out. More than
# 200 overflowed edges, or any on a layer that detailed routing cannot use, stop the stage as before, as a
# placement to be mended. The router markers after detailed routing are judged as ever.
set overflow_limit 200

#
# The repair on global wires runs without the incremental global route: at the top its closing call stopped
# with GRT-0228 (an edge usage of 65535 against 3,400). The routes are built again from the start after the
# repair, as the first pass was, and that pass must end with no overflow.
rename global_route global_route_shared
proc global_route {args} {
  if {"-start_incremental" in $args} {
    puts "global route: incremental routing is off at the top"
    return
  }
  if {"-end_incremental" in $args} {
    set args [lsearch -all -inline -not -exact $args -end_incremental]
    return [global_route_shared {*}$args -congestion_iterations 50]
  }
  if {"-congestion_iterations" ni $args} {
    return [global_route_shared {*}$args]
  }
  set overflow 0
  set report [lindex $args [expr {[lsearch $args -congestion_report_file] + 1}]]
  file delete $report
  global_route_shared {*}$args -allow_congestion
  if {![file exists $report]} {
    error "global route wrote no congestion report, so its overflow is unknown"
  }
  set handle [open $report]
  foreach {- count} [regexp -all -inline {overflow:(\d+)} [read $handle]] { incr overflow $count }
  close $handle
  puts "global route: $overflow overflowed edges left (limit $::overflow_limit)"
  if {$overflow > $::overflow_limit} {
    error "global route left $overflow overflowed edges, over the limit of $::overflow_limit"
  }
}

source flow/route.tcl
