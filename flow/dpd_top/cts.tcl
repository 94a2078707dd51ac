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
# sg13g2_buf_1 stays barred, as at placement. Setup repair after the tree strung 41 sg13g2_buf_1 in one chain
# between two registers of the reciprocal (4.9 ns, -1.318 ns slack), so chains of three or more are removed as
# at placement (the same rule as flow/place.tcl), the wires buffered again and setup repaired once more.
set_dont_use [concat $dont_use sg13g2_buf_1]
proc rebuffer_chains {minimum} {
  set next [dict create]
  set has_previous [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads [list]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set members [list]
  dict for {head following} $next {
    if {[dict exists $has_previous $head]} continue
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $minimum} { lappend members {*}$chain }
  }
  return $members
}
proc remove_rebuffer_chains {} {
  set chained [rebuffer_chains 3]
  puts "buffer chains: [llength $chained] buffers removed"
  if {[llength $chained] > 0} { remove_buffers {*}$chained }
}
repair_timing -setup -setup_margin $setup_margin -max_utilization 95
remove_rebuffer_chains
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization 95
remove_rebuffer_chains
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
