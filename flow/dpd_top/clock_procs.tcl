# Procedures that the top's clock-tree stage (flow/dpd_top/clock_tree.tcl) uses more than once.

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc clock_sinks {net} {
  set sinks [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A trunk buffer is placed at x y and drives a new net of its own name.
proc clock_buffer {name master input x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [clock_net ${name}_net]
  [$inst findITerm X] connect $output
  return $output
}

# Repeaters every trunk_step along a straight run from x0 y0 to x1 y1, the last one at the far end.
proc trunk_run {name input x0 y0 x1 y1} {
  set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    set net [clock_buffer ${name}_$stage $::trunk_buffer $net $x $y]
  }
  return $net
}

# The band column (0 to 3) of an x coordinate: each spans its lane and half of each channel beside it.
proc column_of {x} {
  return [expr {max(0, min(3, int(floor(($x - $::lane_pin_x(0) + $::lane_step / 2.0) / $::lane_step))))}]
}

# The sinks below a clock net through its buffers, by the net that drives them, in breadth-first order.
proc tree_leaves {root} {
  set leaves [dict create]
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [clock_sinks $net] {
      if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } else {
        dict lappend leaves $net $iterm
      }
    }
  }
  return $leaves
}
proc leaf_sinks {net} { return [concat {*}[dict values [tree_leaves $net]]] }

# BALANCE
# A group is a tap cell, the sinks below it and an offset added to their mean arrival at slow. Padding buffers go
# in front of the tap, at its clock input.
proc group_arrivals {groups} {
  set arrivals [dict create]
  dict for {name group} $groups {
    lassign $group tap sinks offset
    set sum 0.0
    foreach iterm $sinks {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set arrivals $name [expr {$sum / [llength $sinks] + $offset}]
  }
  return $arrivals
}

proc pad_tap {tap stages} {
  set pin [$tap findITerm A]
  if {$pin eq "NULL"} { set pin [$tap findITerm CLK] }
  lassign [pin_location $pin] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set count [incr ::pad_count]
    insert_buffer -buffer_cell $::pad_buffer -load_pins [list "[$tap getName]/[[$pin getMTerm] getName]"] \
      -location [list $x $y] -buffer_name clock_pad_$count -net_name clock_pad_net_$count
  }
}

# Two passes bring each group to the target, by default the latest group's mean at that pass. The first counts
# 0.2 ns a stage, and the second the delay per stage that the first showed. Each is measured after legalization,
# which spreads the padding buffers.
proc balance_groups {groups {target ""}} {
  set before [group_arrivals $groups]
  set goal [expr {$target eq "" ? [tcl::mathfunc::max {*}[dict values $before]] : $target}]
  set first [dict create]
  dict for {name group} $groups {
    set stages [expr {max(0, int(floor(($goal - [dict get $before $name]) / 0.2)))}]
    dict set first $name $stages
    pad_tap [lindex $group 0] $stages
  }
  detailed_placement
  estimate_parasitics -placement
  set after [group_arrivals $groups]
  set goal [expr {$target eq "" ? [tcl::mathfunc::max {*}[dict values $after]] : $target}]
  set second [dict create]
  dict for {name group} $groups {
    set stages [dict get $first $name]
    set gained [expr {[dict get $after $name] - [dict get $before $name]}]
    set stage_delay [expr {$stages > 0 ? max(0.03, $gained / $stages) : 0.12}]
    dict set second $name [expr {max(0, int(round(($goal - [dict get $after $name]) / $stage_delay)))}]
    pad_tap [lindex $group 0] [dict get $second $name]
  }
  detailed_placement
  estimate_parasitics -placement
  set final [group_arrivals $groups]
  dict for {name group} $groups {
    puts $::balance_report [format "  %-36s %5d  %6.3f  %6d  %6d  %6.3f" $name [llength [lindex $group 1]] \
      [dict get $before $name] [dict get $first $name] [dict get $second $name] [dict get $final $name]]
  }
}

# The tree builder can give the root buffer of a large gated net one branch per cluster (16 for the fitter's
# 130-register gain gate). Such a buffer gets a clone beside its input for the half of its loads furthest east,
# until no tree buffer drives more than the Liberty limit of 8.
proc split_wide_buffers {} {
  set splits 0
  set again 1
  while {$again} {
    set again 0
    foreach net [$::block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
      set loads [lsort -real -index 0 [lmap iterm [clock_sinks $net] {list [lindex [pin_location $iterm] 0] $iterm}]]
      if {[llength $loads] <= 8} continue
      set inst [$driver getInst]
      set moved [lmap load [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $load 1}]
      lassign [centroid $moved] x y
      set name [$inst getName]_split
      for {set copy 2} {[$::block findInst $name] ne "NULL"} {incr copy} { set name [$inst getName]_split$copy }
      set output [clock_buffer $name [[$inst getMaster] getName] [[$inst findITerm A] getNet] $x $y]
      move_sinks $moved $output
      puts "clock fanout: [$inst getName] split at [llength $loads] loads"
      incr splits
      set again 1
      break
    }
  }
  return $splits
}
