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
  wire_rc
  set_dont_use $::dont_use
}

# WIRE RESISTANCE AND CAPACITANCE
# Estimates follow sign-off's extraction, whose rules give 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a via, and
# whose capacitance is 12% above nominal at slow and 12% below at fast, resistance unchanged. The platform's
# values read 1.5 to 6 times that resistance, a tenth of the via resistance, and half the capacitance on
# Metal5. The capacitance per micron of each layer is fitted to extraction of the level's own routed nets
# (scripts/rc_fit.py), and the placement estimate takes the layers' mean weighted by routed length.
# The lane keeps the platform's values, with TopMetal1 and TopMetal2 from the tech LEF at minimum width: with its own
# fitted values its placement left three nets across the macro column that global routing could not take round
# (runs/rc_correlation.rst), and its ECO rounds work from extraction in any case.
proc wire_rc {} {
  if {$::level eq "dpd_lane"} {
    source $::platform/setRC.tcl
    set_layer_rc -layer TopMetal1 -resistance 1.28E-05 -capacitance 1.109E-04
    set_layer_rc -layer TopMetal2 -resistance 7.25E-06 -capacitance 9.00E-05
    return
  }
  set layer_cap {Metal1 0.152 Metal2 0.152 Metal3 0.164 Metal4 0.150 Metal5 0.186 TopMetal1 0.111 TopMetal2 0.090}
  set wire_cap 0.170
  set layer_res {Metal1 0.6875 Metal2 0.44 Metal3 0.44 Metal4 0.44 Metal5 0.44 TopMetal1 0.011 TopMetal2 0.0055}
  set via_res {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2}
  set factors {slow 1.12 typ 1.0 fast 0.88}
  foreach corner $::corners {
    set factor [dict get $factors $corner]
    dict for {layer cap} $layer_cap {
      set_layer_rc -corner $corner -layer $layer -resistance [expr {[dict get $layer_res $layer] / 1000.0}] \
        -capacitance [expr {$cap * $factor / 1000.0}]
    }
    dict for {via res} $via_res {
      set_layer_rc -corner $corner -via $via -resistance [expr {$res / 1000.0}]
    }
    set_wire_rc -corner $corner -signal -resistance 0.00044 -capacitance [expr {$wire_cap * $factor / 1000.0}]
    set_wire_rc -corner $corner -clock -resistance 0.00044 -capacitance [expr {$wire_cap * $factor / 1000.0}]
  }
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
