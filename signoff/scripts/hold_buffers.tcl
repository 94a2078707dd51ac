source flow/config.tcl
set_thread_count 1

# The lane SDC drops its driving cell when it sees this name, which only the view writer may do.
unset -nocomplain lane_views

set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(OUTPUT)
set pattern $::env(HOLD_PATTERN)

# LIBRARIES AND DATABASE
define_corners $corner
foreach lib $corner_lib($corner) {
  read_liberty -corner $corner $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# An earlier database from the same run tells hold buffers apart by absence instead of by name.
set before [dict create]
if {[info exists ::env(BEFORE)] && $::env(BEFORE) ne ""} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $::env(BEFORE)
  foreach inst [[[$reference getChip] getBlock] getInsts] { dict set before [$inst getName] 1 }
}

# CONSTRAINTS AND PARASITICS
# The tree is built, so the SDC's arrival helpers propagate every clock.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "HOLD parasitics $::env(SPEF)"
} else {
  estimate_parasitics -placement
  puts "HOLD parasitics estimated from placement"
}

proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# CLOCK DOMAINS
# A clock pin's domain is the port that its net is traced back to through buffers, inverters and clock gates. In
# shift mode every port carries scan_clk, so the domain is taken from the layout and not from the SDC.
set roots [dict create]
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {[dict exists $::roots $key]} { return [dict get $::roots $key] }
  dict set ::roots $key ""
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  if {$root eq ""} {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} { set root "[$inst getName]/[[$driver getMTerm] getName]"; break }
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} { set root [clock_root $input]; break }
      }
    }
  }
  dict set ::roots $key $root
  return $root
}

# The clock pin behind a path's start (its clock-to-output arc) or end (its hold or removal check).
proc clock_pin_of {pin roles} {
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] in $roles} { return [get_property $edge from_pin] }
  }
  return ""
}

proc domain_of {pin roles} {
  set clock [clock_pin_of $pin $roles]
  if {$clock eq ""} { return "" }
  set iterm [sta::sta_to_db_pin $clock]
  if {$iterm eq "NULL" || $iterm eq ""} { return "" }
  return [clock_root $iterm]
}

# CLASS OF A PATH
# The first rule that matches decides.
proc path_class {start end launch capture} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_inst [expr {[$start is_top_level_port] ? "" : [get_cells -of_objects $start]}]
  set end_inst [expr {[$end is_top_level_port] ? "" : [get_cells -of_objects $end]}]
  set end_pin [lindex [split $end_name /] end]
  set end_master [expr {$end_inst eq "" ? "" : [get_property $end_inst ref_name]}]

  if {$end_inst eq ""} {
    if {[string match scan_out* $end_name]} { return [list scan "scan port"] }
  } elseif {$end_pin in {SCD SCE} || [string match scan_* $end_pin]} {
    return [list scan "scan input $end_pin"]
  } elseif {[string match *lockup* [get_full_name $end_inst]]} {
    return [list scan "lockup latch"]
  }
  if {$start_inst eq ""} {
    if {[string match scan_* $start_name]} { return [list scan "scan port"] }
  } elseif {[string match *lockup* [get_full_name $start_inst]]} {
    return [list scan "lockup latch"]
  }

  if {$end_inst ne "" && [regexp {_sync\.stage1(\[\d+\])?_reg$} [get_full_name $end_inst]]} {
    return [list crossing "synchronizer first stage"]
  }
  if {$launch ne "" && $capture ne "" && $launch ne $capture} {
    return [list crossing "$launch to $capture"]
  }

  if {$end_inst ne "" && [[[sta::sta_to_db_inst $end_inst] getMaster] isBlock]} {
    return [list macro "$end_master input"]
  }

  return [list functional ""]
}

# HOLD BUFFERS
# Delay cells count whatever their name, unless they sit in a clock tree.
set cell_area 0.0
set buffers [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set cell_area [expr {$cell_area + [area_of $master]}]
  set delay_cell [string match sg13g2_dlygate* [$master getName]]
  if {[dict size $before] > 0} {
    set inserted [expr {![dict exists $before [$inst getName]] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]}]
  } else {
    set inserted [expr {[regexp $pattern [$inst getName]] || $delay_cell}]
  }
  if {$inserted && $delay_cell && ![regexp $pattern [$inst getName]]} {
    set pin [get_pins -quiet [$inst getName]/X]
    if {$pin ne "" && [sta::is_clock $pin]} { set inserted 0 }
  }
  if {$inserted} { lappend buffers $inst }
}

# WORST PATH THROUGH EACH BUFFER
# Taking the buffer out would shorten every path through it alike, so the path with the least hold slack is
# the one that it holds. Paths of equal slack are split by the order of the rules.
set rank {scan 0 crossing 1 macro 2 functional 3}
set file [open $output w]
puts $file "buffer,master,area_um2,class,reason,startpoint,endpoint,launch,capture,slack_ns"
set timed 0
foreach inst $buffers {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set best ""
  set output_pin [get_pins -quiet $name/X]
  if {$output_pin ne ""} {
    foreach path [find_timing_paths -through $output_pin -path_delay min -group_path_count 1] {
      set slack [get_property $path slack]
      if {$slack eq "" || abs($slack) > 1e20} continue
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set launch [domain_of $start {{Reg Clk to Q} {Latch En to Q}}]
      set capture [domain_of $end {hold removal}]
      lassign [path_class $start $end $launch $capture] class reason
      set candidate [list $slack [dict get $rank $class] $class $reason [get_full_name $start] [get_full_name $end] \
        $launch $capture]
      if {$best eq "" || [lindex $candidate 0] < [lindex $best 0] - 1e-12 \
          || (abs([lindex $candidate 0] - [lindex $best 0]) <= 1e-12 && [lindex $candidate 1] < [lindex $best 1])} {
        set best $candidate
      }
    }
  }
  if {$best eq ""} {
    set row [list $name $master [format %.3f [area_of [$inst getMaster]]] "" "" "" "" "" "" ""]
  } else {
    lassign $best slack - class reason start end launch capture
    set row [list $name $master [format %.3f [area_of [$inst getMaster]]] $class $reason $start $end $launch \
      $capture [format %.4f $slack]]
    incr timed
  }
  puts $file [join [lmap field $row {expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,]
}
close $file

puts [format "HOLD cell_area %.3f" $cell_area]
puts "HOLD buffers [llength $buffers]"
puts "HOLD timed $timed"
puts "HOLD done"
