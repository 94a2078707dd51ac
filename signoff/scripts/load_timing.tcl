# KIT
# The lane is read as its netlist here, never as its abstract, so only the kit's lists are taken from the flow.
set design $::env(LEVEL)
set ::env(LEVEL) dpd_lane
source flow/config.tcl
unset -nocomplain lane_views
set ::env(LEVEL) $design
if {[llength [info commands set_thread_count]]} {
  set_thread_count 1
}

set corner $::env(CORNER)
define_corners $corner
foreach lib $corner_lib($corner) {
  read_liberty -corner $corner $lib
}

# DESIGN
# A database alone is read by openroad, with parasitics estimated from placement. The final netlists are read by
# sta, which keeps the hierarchy, so that each lane instance takes the lane's SPEF under its own path.
set estimated [expr {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""}]
if {$estimated} {
  read_db $::env(DATABASE)
} else {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $design
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

if {$estimated} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "TIMING parasitics estimated from placement"
} else {
  foreach {path spef} $::env(SPEFS) {
    if {$path eq "."} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  puts "TIMING parasitics from [expr {[llength $::env(SPEFS)] / 2}] SPEF readings"

  # ANNOTATION
  # Drivers with no net, such as the tree's dummy loads, need no parasitics and are not counted.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated [list]
  set partial [list]
  set list ""
  set read 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set list unannotated
      incr read
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
      set list partial
      incr read
    } elseif {$list ne "" && [regexp {^\s+(\S+)} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend $list $name }
    }
  }
  if {$read == 2} {
    puts "TIMING unannotated [llength $unannotated] partial [llength $partial]"
  } else {
    puts "TIMING unannotated -1 partial -1"
  }
  foreach name [lrange [concat $unannotated $partial] 0 9] { puts "TIMING without parasitics $name" }
}

# ARRIVAL AT A PIN
# The rise and fall of the source clock at a pin, as {clock {rise min max} ...}, from report_arrival.
proc clock_arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 4 $pin
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach {- clock sense rise_min rise_max fall_min fall_max} [regexp -all -inline \
      {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    if {$sense eq "^" && $rise_min ne "---"} {
      dict set found $clock [list $rise_min $rise_max]
    }
  }
  return $found
}
