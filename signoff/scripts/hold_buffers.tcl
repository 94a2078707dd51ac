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

proc is_sequential {master} {
  return [regexp {^sg13g2_(s?df|dl[lh])} [$master getName]]
}

# CLOCK ROOTS
# A register's clock is found by walking its clock net back through buffers, inverters and gates to a port.
set roots [dict create]
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set key [$net getName]
  if {[dict exists $::roots $key]} { return [dict get $::roots $key] }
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

proc register_clock {inst} {
  foreach pin {CLK GATE_N GATE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { return [clock_root $iterm] }
  }
  return ""
}

# An SRAM pin belongs to the clock of its own port, A or B.
proc pin_clock {inst pin} {
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {^([AB])_} $pin -> port]} {
      set iterm [$inst findITerm ${port}_CLK]
      if {$iterm ne "NULL"} { return [clock_root $iterm] }
    }
    return ""
  }
  return [register_clock $inst]
}

# START CLOCKS
# The clocks that launch into a net, found by walking back through combinational cells to registers and macros.
proc start_clocks {net visited_name} {
  upvar $visited_name visited
  set clocks [list]
  if {[dict exists $visited [$net getName]] || [dict size $visited] > 2000} { return $clocks }
  dict set visited [$net getName] 1
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_sequential $master]} {
      set clock [pin_clock $inst [[$driver getMTerm] getName]]
      if {$clock ne ""} { lappend clocks $clock }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend clocks {*}[start_clocks [$input getNet] visited]
      }
    }
  }
  return [lsort -unique $clocks]
}

# ENDPOINTS OF A BUFFER
# Loads are followed forward through combinational cells and further hold buffers to register, macro and port pins.
proc endpoints {net depth} {
  set found [list]
  if {$depth > 8} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] ""] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || [is_sequential $master]} {
      lappend found [list pin "[$inst getName]/$pin" $inst]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[endpoints [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# CLASSES
proc endpoint_class {kind name inst} {
  if {$kind eq "port"} {
    return [expr {[string match scan_out* $name] ? "scan" : "functional"}]
  }
  set pin [lindex [split $name /] end]
  set master [[$inst getMaster] getName]
  if {$pin eq "SCD" || [string match sg13g2_dllrq* $master] || [string match scan_in* $pin]} {
    return "scan"
  }
  set clock [pin_clock $inst $pin]
  set net [[$inst findITerm $pin] getNet]
  if {$clock ne "" && $net ne "NULL"} {
    set visited [dict create]
    foreach start [start_clocks $net visited] {
      if {$start ne $clock} { return "crossing" }
    }
  }
  if {[string match RM_IHPSG13* $master]} { return "macro" }
  return "functional"
}

proc slack_of {kind name} {
  if {$kind eq "port"} {
    set object [get_ports $name]
  } else {
    set object [get_pins $name]
  }
  set slack [get_property $object slack_min]
  if {$slack eq "" || abs($slack) > 1e20} { return "" }
  return $slack
}

# CELL AREA
set cell_area 0.0
set buffers [list]
set other_delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[dict size $before] > 0} {
    set inserted [expr {![dict exists $before [$inst getName]] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]}]
  } else {
    set inserted [regexp $pattern [$inst getName]]
  }
  if {$inserted} {
    lappend buffers $inst
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    incr other_delay_cells
  }
}

# TABLE
set rank {crossing 0 macro 1 scan 2 functional 3}
set file [open $output w]
puts $file "corner,mode,buffer,master,area_um2,class,endpoints,worst_endpoint,worst_slack_ns"
foreach inst $buffers {
  set net [[$inst findITerm X] getNet]
  set class functional
  set worst ""
  set worst_name ""
  set found [expr {$net eq "NULL" ? [list] : [endpoints $net 0]}]
  foreach endpoint $found {
    lassign $endpoint kind name endpoint_inst
    set this [endpoint_class $kind $name $endpoint_inst]
    if {[dict get $rank $this] < [dict get $rank $class]} { set class $this }
    set slack [slack_of $kind $name]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_name $name
    }
  }
  if {[llength $found] == 0} { set class unconnected }
  puts $file [join [list $corner $mode [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [area_of [$inst getMaster]]] $class [llength $found] $worst_name \
    [expr {$worst eq "" ? "" : [format %.4f $worst]}]] ,]
}
close $file
puts [format "HOLD cell_area %.3f" $cell_area]
puts "HOLD buffers [llength $buffers]"
puts "HOLD other_delay_cells $other_delay_cells"
puts "HOLD done"
