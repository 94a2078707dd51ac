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
# repair, as the first pass was, under the same limit.
rename global_route global_route_shared

# A route that may end with overflow is counted from its final congestion report: the Total row's last
# figure is the number of overflowed edges that it leaves. The report file and its markers are no measure,
# since they are written at the first pass, before the congestion iterations. The file is named at each call
# all the same: the router keeps an earlier call's name by reference, and a route after the repair that named
# none stopped with ODB-0269 on a file called after a GUI display option.
proc route_counting_overflow {report args} {
  file delete $report
  utl::redirectStringBegin
  set failed [catch {global_route_shared {*}$args -verbose -allow_congestion -congestion_report_file $report} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} { error $message }
  set at [string last "Final congestion report:" $text]
  if {$at < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
                    [string range $text $at end] - overflow]} {
    error "global route printed no final congestion report that could be read, so its overflow is unknown"
  }
  puts "global route: $overflow overflowed edges left (limit $::overflow_limit)"
  if {$overflow > $::overflow_limit} {
    error "global route left $overflow overflowed edges, over the limit of $::overflow_limit"
  }
}

proc global_route {args} {
  if {"-start_incremental" in $args} {
    puts "global route: incremental routing is off at the top"
    return
  }
  if {"-end_incremental" in $args} {
    set args [lsearch -all -inline -not -exact $args -end_incremental]
    return [route_counting_overflow $::build/route_congestion_repair.rpt {*}$args -congestion_iterations 50]
  }
  if {"-congestion_iterations" ni $args} {
    return [global_route_shared {*}$args]
  }
  set at [lsearch $args -congestion_report_file]
  set report [lindex $args [expr {$at + 1}]]
  return [route_counting_overflow $report {*}[lreplace $args $at [expr {$at + 1}]]]
}

source flow/route.tcl
