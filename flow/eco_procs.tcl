# Procedures that the ECO rounds (flow/eco.tcl) use more than once.

proc write_text {file mode text} {
  set handle [open $file $mode]
  puts $handle $text
  close $handle
}

proc pin_centre {dbpin} {
  set box [$dbpin getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# CLOCK PIN SLEW
# Sign-off holds clock pins to 150 ps at typical, where slews run at about two thirds of slow's. A limit of
# 0.20 ns at slow leaves 12% of margin.
proc slow_clock_pins {} {
  set pins [list]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 0.20} { lappend pins $pin }
  }
  return $pins
}

# PORT BUFFERS
# Every switching port, clock ports aside, must meet only buffers or delay cells, antenna diodes aside. Ports held
# by a tie cell do not switch.
proc unbuffered_ports {} {
  set clock_ports [join [lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]]
  set ports [list]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in $clock_ports} continue
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    set logic [lsearch -all -inline -not -regexp $masters "^sg13g2_(buf_\\d+|dlygate\\w+|tie\\w+)\$|^$::antenna_diode\$"]
    if {[llength $logic] > 0} { lappend ports $bterm }
  }
  return $ports
}

# The clock input of a buffer or a clock gate.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return NULL
}

# Arrivals at slow of the registers of a clock, the earliest, median and latest, with the arrivals below each cell
# of its tree (::tree_below) and the cell that drives each tree cell (::tree_parent).
proc tree_arrivals {clock} {
  set ::tree_below [dict create]
  set ::tree_parent [dict create]
  set values [list]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set dbpin [sta::sta_to_db_pin $pin]
    set inst [$dbpin getInst]
    if {[[$inst getMaster] isBlock]} continue
    sta::redirect_string_begin
    report_arrival -scene slow -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text - late]} continue
    lappend values $late
    dict lappend ::tree_below [$inst getName] $late
    set child $inst
    set net [$dbpin getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set up [$driver getInst]
      dict lappend ::tree_below [$up getName] $late
      dict set ::tree_parent [$child getName] $up
      set child $up
      set input [clock_input $up]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

# FANOUT
# The tree builder left a dac_clk leaf net with 13 loads, and repair can leave a buffer with 9 or 10. Such a
# buffer is cloned, and the loads are split between the two by position, the clone standing amid its own half.
# A driver split in an earlier round already has a clone of the plain name.
proc split_loads {net} {
  set block [ord::get_db_block]
  set inst [[$net getFirstOutput] getInst]
  set loads [list]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
  }
  set loads [lsort -integer -index 0 $loads]
  set moved [lmap load [lrange $loads [expr {[llength $loads] / 2}] end] {lindex $load 1}]
  set x_sum 0
  set y_sum 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  set name [$inst getName]_split
  for {set copy 2} {[$block findInst $name] ne "NULL"} {incr copy} { set name [$inst getName]_split$copy }
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  $clone setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  set net_name [$net getName]_split
  for {set copy 2} {[$block findNet $net_name] ne "NULL"} {incr copy} { set net_name [$net getName]_split$copy }
  set split_net [odb::dbNet_create $block $net_name]
  $split_net setSigType [$net getSigType]
  [$clone findITerm X] connect $split_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $split_net
  }
  puts "fanout: [$net getName] split at [llength $loads] loads"
}

# DRIVER SIZING
# A driver is sized up one step of its own family; a macro output, or a cell at its largest size, gets a
# sg13g2_buf_4 at its pin. Returns the new cell, or "" where a buffer went in.
proc larger_cell {master} {
  if {![regexp {^(.*_)(\d+)$} $master - base size]} { return "" }
  set best ""
  foreach cell [get_lib_cells -quiet */${base}*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base](\\d+)\$" $name - other]} continue
    if {$other <= $size || $name in $::dont_use || $name eq "sg13g2_buf_1"} continue
    if {$best eq "" || $other < [lindex $best 0]} { set best [list $other $name] }
  }
  return [lindex $best 1]
}

proc strengthen {driver buffer_name} {
  set dbpin [sta::sta_to_db_pin $driver]
  set inst [$dbpin getInst]
  set larger ""
  if {![[$inst getMaster] isBlock]} { set larger [larger_cell [[$inst getMaster] getName]] }
  if {$larger ne ""} {
    replace_cell [get_cells -of_objects $driver] $larger
    return $larger
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] -location [pin_centre $dbpin] \
    -buffer_name $buffer_name -net_name $buffer_name
  return ""
}

# HOLD CELL SIZING
# Hold repair before the tree's final wires can leave a delay cell that is longer than the path needs, and setup
# repair never shortens one. A delay cell on a setup miss steps down the delay cells, one size a step, while every
# path through it keeps the hold margin at both corners (lane dac_valid: 0.81 ns at slow, 0.27 ns of hold spare).
proc shorten_delay_cells {} {
  set shorter_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set shortened 0
  foreach inst [[ord::get_db_block] getInsts] {
    set original [[$inst getMaster] getName]
    set index [lsearch -exact $shorter_cells $original]
    if {$index < 0 || $original eq "sg13g2_buf_2"} continue
    set cell [sta::find_instance [$inst getName]]
    set output [sta::find_pin "[$inst getName]/X"]
    if {[get_property $output slack_max] >= 0} continue
    set master $original
    foreach smaller [lrange $shorter_cells [expr {$index + 1}] end] {
      replace_cell $cell $smaller
      if {[get_property $output slack_min] < $::hold_margin} {
        replace_cell $cell $master
        break
      }
      set master $smaller
    }
    if {$master ne $original} {
      puts "hold cell sizing: [$inst getName] from $original to $master"
      incr shortened
    }
  }
  puts "hold cell sizing: $shortened delay cells shortened"
}

# DIODE FANOUT
# The tool counts antenna diodes into a net's fanout, sign-off does not. A net over the limit only by its diodes is
# kept from repair_design, which otherwise split the lane's lrb_addr port nets with sg13g2_buf_2 cells that later
# drove 0.34 pF at 1.0 ns of slew and cost 0.1 ns of setup.
proc repair_design_keeping_diode_nets {} {
  set nets [list]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} { incr diodes }
    }
    if {$loads <= 8 || $loads - $diodes > 8} continue
    set found [sta::find_net [$net getName]]
    if {$found eq "NULL" || $found eq ""} { error "diode fanout: no timing net for [$net getName]" }
    lappend nets $found
  }
  puts "repair: [llength $nets] nets over the fanout limit by their antenna diodes alone are kept"
  set_dont_touch $nets
  repair_design -max_utilization $::repair_limit
  unset_dont_touch $nets
}
