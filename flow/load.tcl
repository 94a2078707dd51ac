source flow/config.tcl
set_thread_count $threads

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_lib($corner) {
    read_liberty -corner $corner $lib
  }
}

# Once the tree is built, the SDC's port delays count from the registers' mean clock arrival.
proc read_checkpoint {odb {clock_tree_built 0}} {
  set ::clock_tree_built $clock_tree_built
  read_db $odb
  read_sdc $::sdc
  source $::platform/setRC.tcl
  top_metal_rc
  set_dont_use $::dont_use
}

# The platform gives TopMetal1 and TopMetal2 no resistance or capacitance, so at the top, whose signals may use
# TopMetal1, a wire that global routing lays there would look free to estimation and repair. Their values per
# micron follow from the tech LEF at minimum width (TopMetal1 1.64 um, TopMetal2 2 um): resistance RPERSQ / width,
# capacitance CPERSQDIST x width + 2 x EDGECAPACITANCE. On the top of runs/top_routed.rst it changed no figure:
# the worst nets there run on Metal1 to Metal5.
proc top_metal_rc {} {
  set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.109E-04
  set_layer_rc -layer TopMetal2 -resistance 7.25E-06 -capacitance 9.00E-05
}

# STAGE REPORT
proc stage_report {stage} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match {sg13g2_fill*} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match {sg13g2_buf*} [$master getName]]} { incr buffers }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set file $::build/$stage.rpt
  set report [open $file w]
  puts $report "stage         $stage"
  puts $report "cells         $cells ($buffers buffers)"
  puts $report [format "cell area     %.0f um2" $cell_area]
  puts $report [format "macro area    %.0f um2" $macro_area]
  puts $report [format "core area     %.0f um2" $core_area]
  puts $report [format "utilization   %.1f %% (cells and macros over the core)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $report
  report_worst_slack -max -digits 3 >> $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout >> $file
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $file
  puts [exec cat $file]
}
