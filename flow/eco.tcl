source flow/load.tcl
set round $::env(ECO_ROUND)
set input $build/route.odb
if {$round > 1} { set input $build/eco_[expr {$round - 1}].odb }
read_checkpoint $input 1
set block [ord::get_db_block]
set report_file $build/eco_$round.rpt

# EXTRACTED PARASITICS
# Extraction drops the router's patches and leaves wires that the router can no longer read (DRT-1010), so it
# runs in a session of its own. The rules hold one nominal model: as in sign-off, slow takes its capacitance 12%
# above nominal and fast 12% below, with the resistance unchanged.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $build/eco_${round}_$corner.spef
  }
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_${round}_$corner.spef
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
  set clock_ports [lmap clock [all_clocks] {lmap source [get_property $clock sources] {get_full_name $source}}]
  set ports [list]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in [join $clock_ports]} continue
    set masters [list]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master ne $::antenna_diode} { lappend masters $master }
    }
    set logic [lsearch -all -inline -not -regexp $masters {^sg13g2_(buf_\d+|dlygate\w+|tie\w+)$}]
    if {[llength $logic] > 0} { lappend ports $bterm }
  }
  return $ports
}

# CLOCK BALANCE
# The routed tree is late where its nets cross the macro column and early behind some clock gates and on
# registers hung on upper levels, which the tree builder could not see before routing. A late branch is fed one
# level higher, and an early branch gets a buffer ahead of it, until the arrivals at slow lie within 0.45 ns.
# A tree is balanced only once its arrivals spread beyond 0.5 ns, the limit that ends the ECO, since a second
# round that moved a tree at 0.461 ns left it at 0.485 ns and setup 0.05 ns worse (runs/lane_closure.rst).

# Arrivals at slow of the registers below each cell of a clock tree, and the cell that drives each tree cell.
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
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set up [$driver getInst]
      dict lappend ::tree_below [$up getName] $late
      dict set ::tree_parent [$child getName] $up
      set child $up
      set net "NULL"
      foreach iterm [$up getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set net [$iterm getNet] }
      }
    }
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

# Tree cells whose registers all arrive past the limit (late) or before it (early), the highest of each branch.
proc branch_tops {side limit} {
  set tops [list]
  dict for {name times} $::tree_below {
    set inside [expr {$side eq "late" ? [tcl::mathfunc::min {*}$times] > $limit : [tcl::mathfunc::max {*}$times] < $limit}]
    if {!$inside} continue
    set parent [expr {[dict exists $::tree_parent $name] ? [dict get $::tree_parent $name] : ""}]
    if {$parent ne "" && [dict exists $::tree_below [$parent getName]]} {
      set times [dict get $::tree_below [$parent getName]]
      set parent_inside [expr {$side eq "late" ? [tcl::mathfunc::min {*}$times] > $limit : [tcl::mathfunc::max {*}$times] < $limit}]
      if {$parent_inside} continue
    }
    lappend tops [[ord::get_db_block] findInst $name]
  }
  return $tops
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  return NULL
}


# FANOUT
# The tree builder left a dac_clk leaf net with 13 loads, and repair can leave a buffer with 9 or 10. Such a
# buffer is cloned, and the loads are split between the two by position, the clone standing amid its own half.
proc split_loads {net} {
  set inst [[$net getFirstOutput] getInst]
  set loads [list]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm] }
  }
  set loads [lsort -integer -index 0 $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  set x_sum 0
  set y_sum 0
  foreach load $moved {
    lassign [[[lindex $load 1] getInst] getLocation] x y
    incr x_sum $x
    incr y_sum $y
  }
  # A driver split in an earlier round already has a clone of the plain name.
  set name [$inst getName]_split
  for {set copy 2} {[[ord::get_db_block] findInst $name] ne "NULL"} {incr copy} { set name [$inst getName]_split$copy }
  set clone [odb::dbInst_create [ord::get_db_block] [$inst getMaster] $name]
  $clone setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  set net_name [$net getName]_split
  for {set copy 2} {[[ord::get_db_block] findNet $net_name] ne "NULL"} {incr copy} { set net_name [$net getName]_split$copy }
  set split_net [odb::dbNet_create [ord::get_db_block] $net_name]
  $split_net setSigType [$net getSigType]
  [$clone findITerm X] connect $split_net
  foreach load $moved {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $split_net
  }
  puts "fanout: [$net getName] split at [llength $loads] loads"
}

# Figures per corner, with the slew, capacitance and fanout misses that repair_design answers.
# The top's trunks are built and balanced by its own clock-tree stage, so only the lane's trees are balanced here.
set balance_clocks {}
if {$level eq "dpd_lane"} { set balance_clocks {core_clk dac_clk} }

proc eco_figures {} {
  set figures [dict create skew_core_clk 0.0 skew_dac_clk 0.0]
  foreach clock $::balance_clocks {
    lassign [tree_arrivals $clock] first median last
    dict set figures skew_$clock [expr {$last - $first}]
  }
  foreach corner {slow fast} {
    dict set figures setup_$corner [sta::worst_slack -corner $corner -max]
    dict set figures tns_$corner [sta::total_negative_slack -corner $corner -max]
    dict set figures hold_$corner [sta::worst_slack -corner $corner -min]
  }
  dict set figures ports [llength [unbuffered_ports]]
  dict set figures clock_slew [llength [slow_clock_pins]]
  foreach check {slew capacitance fanout} {
    sta::redirect_string_begin
    report_check_types -max_$check -violators
    set text [sta::redirect_string_end]
    dict set figures $check [regexp -all {\(VIOLATED\)} $text]
  }
  return $figures
}

proc write_figures {file title figures} {
  set handle [open $file a]
  puts $handle $title
  dict for {key value} $figures {
    if {$key ni {slew capacitance fanout ports clock_slew}} { set value [format %.3f $value] }
    puts $handle [format "  %-14s %s" $key $value]
  }
  close $handle
}

file delete $report_file
set before [eco_figures]
write_figures $report_file "round $round, extracted from [file tail $input]" $before
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_file

# CONVERGENCE
# A round that starts clean, or no better than the round before it, ends the ECO, and the better database is kept.
set status_file $build/eco_status
set clean [expr {[dict get $before setup_slow] >= 0 && [dict get $before setup_fast] >= 0 \
  && [dict get $before hold_slow] >= 0 && [dict get $before hold_fast] >= 0 \
  && [dict get $before slew] == 0 && [dict get $before capacitance] == 0 && [dict get $before ports] == 0 \
  && [dict get $before clock_slew] == 0 \
  && [dict get $before skew_core_clk] <= 0.5 && [dict get $before skew_dac_clk] <= 0.5}]
set score [expr {min(0, [dict get $before setup_slow]) + min(0, [dict get $before hold_slow]) \
  + min(0, [dict get $before hold_fast]) + 0.01 * min(0, [dict get $before tns_slow]) \
  - max(0, [dict get $before skew_core_clk] - 0.5) - 0.01 * [dict get $before ports] - 0.01 * [dict get $before clock_slew]}]
set previous_score ""
if {[file exists $build/eco_score]} {
  set handle [open $build/eco_score]
  set previous_score [string trim [read $handle]]
  close $handle
}
if {$clean || ($previous_score ne "" && $score <= $previous_score)} {
  set kept $input
  if {!$clean && $round > 2} { set kept $build/eco_[expr {$round - 2}].odb }
  if {!$clean && $round == 2} { set kept $build/route.odb }
  file copy -force $kept $build/eco.odb
  set handle [open $status_file w]
  puts $handle "done [file tail $kept]"
  close $handle
  exit
}
set handle [open $build/eco_score w]
puts $handle $score
close $handle

# SNAPSHOT
# Cells and connections as routed, so that only the wires of nets that the repair touches are destroyed.
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set old_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  dict set old_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# INCREMENTAL ROUTING
# Every change from here on, the clock tree's too, must come after this point, or its nets get no guides and stay open.
remove_fillers
global_route -start_incremental

# BALANCE
set balance_target 0.45
set balanced 0
foreach clock $balance_clocks {
  lassign [tree_arrivals $clock] first median last
  puts [format "clock balance: %s at slow from %.3f to %.3f ns" $clock $first $last]
  if {$last - $first <= 0.5} continue

  # A late branch is fed one level higher, from the net that drives its parent buffer. Each net takes one such
  # branch a round, because the new wire is unknown until the next extraction.
  set raised [dict create]
  foreach inst [branch_tops late [expr {$median + 0.2}]] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {![dict exists $::tree_parent [$inst getName]]} continue
    set feeding [dict get $::tree_parent [$inst getName]]
    if {![string match sg13g2_buf_* [[$feeding getMaster] getName]]} continue
    set upper [[clock_input $feeding] getNet]
    if {[$upper getITermCount] > 7 || [dict exists $raised [$upper getName]]} continue
    dict set raised [$upper getName] 1
    set clock_pin [clock_input $inst]
    $clock_pin disconnect
    $clock_pin connect $upper
    puts "clock balance: [$inst getName] moved up to [$upper getName]"
    incr balanced
  }
  lassign [tree_arrivals $clock] first median last
  puts [format "clock balance: %s at slow from %.3f to %.3f ns with late branches moved up" $clock $first $last]

  # An early branch gets a buffer ahead of its top, twice at most.
  for {set pass 0} {$pass < 2 && $last - $first > $balance_target} {incr pass} {
    foreach inst [branch_tops early [expr {$last - $balance_target}]] {
      set clock_pin [clock_input $inst]
      set name [$inst getName]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/[[$clock_pin getMTerm] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_delay_$balanced -net_name clock_delay_$balanced
      incr balanced
    }
    lassign [tree_arrivals $clock] first median last
    puts [format "clock balance: %s at slow from %.3f to %.3f ns after pass %d" $clock $first $last $pass]
  }
}
puts "clock balance: $balanced changes"

# PORT BUFFERS
# The buffer stands at the pin. An input's loads move behind it, and an output's old net keeps its other loads.
# Antenna diodes stay on the port's side. The port's net keeps the port's name, which the netlist writer gives
# the port.
set port_buffers 0
set core [$block getCoreArea]
foreach bterm [unbuffered_ports] {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 4000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 4000)}]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] port_buffer_$port_buffers]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    set new_net [odb::dbNet_create $block port_buffer_${port_buffers}_net]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} continue
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  } else {
    set name [$net getName]
    $net rename port_buffer_${port_buffers}_in
    set new_net [odb::dbNet_create $block $name]
    $bterm disconnect
    $bterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  }
  puts "port buffer: [$bterm getName]"
  incr port_buffers
}

# CLOCK DRIVERS
# A clock buffer whose pins exceed the clock slew limit is sized up to sg13g2_buf_16, or split once at that size.
set clock_drivers [dict create]
foreach pin [slow_clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { dict set clock_drivers [[$driver getInst] getName] $net }
}
dict for {name net} $clock_drivers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master]} {
    puts "clock driver: $name is a $master and is left as it is"
  } elseif {$master ne "sg13g2_buf_16"} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    puts "clock driver: $name sized to sg13g2_buf_16"
  } else {
    split_loads $net
  }
}

# DRIVER SIZING
# repair_design judges a net by its own wire estimate, which misses the detours around the macro column, so it
# leaves misses that the extracted wires show. Their drivers are sized up one step here, and a macro output or a
# cell at its largest size gets a buffer at its pin.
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

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set drivers [dict create]
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} { set pin [get_pins -quiet $name] }
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name $driver] $driver
  }
}
set sized 0
set output_buffers 0
dict for {name driver} $drivers {
  set dbpin [sta::sta_to_db_pin $driver]
  set inst [$dbpin getInst]
  set larger ""
  if {![[$inst getMaster] isBlock]} { set larger [larger_cell [[$inst getMaster] getName]] }
  if {$larger eq ""} {
    set box [$dbpin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] -location [list $x $y] \
      -buffer_name output_buffer_$output_buffers -net_name output_buffer_$output_buffers
    incr output_buffers
    continue
  }
  replace_cell [get_cells -of_objects $driver] $larger
  incr sized
}
puts "driver sizing: $sized drivers sized up, $output_buffers outputs buffered"

# WEAK DRIVERS
# The top's fourth round leaves repair_timing's setup repair out, since it stopped there with RSZ-0074 (a global
# route that reached 1 of 4 pins) on the third round's database (runs/top_signoff.rst). In its place a cell on a
# setup miss whose output slew at slow is over 0.5 ns is sized up one step, or, at its largest size, buffered at
# its pin: the last path of that database starts with an sg13g2_a22oi_1 that drives 1.3 mm of repeated wire at
# 0.754 ns of slew.
set last_round [expr {$level eq "dpd_top" && $round == 4}]
if {$last_round} {
  set weak [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.5} continue
      dict set weak [get_full_name $pin] $pin
    }
  }
  set weak_buffers 0
  dict for {name driver} $weak {
    set dbpin [sta::sta_to_db_pin $driver]
    set inst [$dbpin getInst]
    if {[[$inst getMaster] isBlock]} continue
    set larger [larger_cell [[$inst getMaster] getName]]
    if {$larger ne ""} {
      replace_cell [get_cells -of_objects $driver] $larger
      puts "weak driver: $name sized to $larger"
      continue
    }
    set box [$dbpin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] -location [list $x $y] \
      -buffer_name weak_driver_buffer_$weak_buffers -net_name weak_driver_buffer_$weak_buffers
    puts "weak driver: $name buffered at its pin"
    incr weak_buffers
  }
  puts "weak drivers: [dict size $weak] on setup misses"
}

# HOLD CELL SIZING
# Hold repair before the tree's final wires can leave a delay cell that is longer than the path needs, and setup
# repair never shortens one. A delay cell on a setup miss steps down the delay cells, one size a step, while every
# path through it keeps the hold margin at both corners (lane dac_valid: 0.81 ns at slow, 0.27 ns of hold spare).
# It runs before the repair, on the extracted wires, and again after hold repair, whose new cells see no wire yet.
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
shorten_delay_cells

# REPAIR
# sg13g2_buf_1 is barred, because its chains on reset and control nets gave slews of over 2 ns on the real wire.
# The slew limit of 1.2 ns is the flow's own, as in routing.
# The top's utilization counts the four lanes, which fill most of its core, so its repair may go further.
set repair_limit [expr {$level eq "dpd_top" ? 95 : 92}]
set_dont_use [concat $dont_use sg13g2_buf_1]
set_max_transition 1.2 [current_design]

# The tool counts antenna diodes into a net's fanout, sign-off does not. A net over the limit only by its diodes is
# kept from repair_design, which otherwise split the lane's lrb_addr port nets with sg13g2_buf_2 cells that later
# drove 0.34 pF at 1.0 ns of slew and cost 0.1 ns of setup.
proc diode_fanout_nets {} {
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
  return $nets
}
set diode_nets [diode_fanout_nets]
puts "repair: [llength $diode_nets] nets over the fanout limit by their antenna diodes alone are kept"
set_dont_touch $diode_nets
repair_design -max_utilization $repair_limit
unset_dont_touch $diode_nets
# At the top the first round is for hold and electrical misses alone, because a first round that also repaired
# setup touched 4,275 nets and rerouted some far beyond their pins (runs/top_eco.rst). The second round repairs
# the few setup misses left on the first round's extracted wires.
if {$level eq "dpd_lane" || ($round > 1 && !$last_round)} {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization $repair_limit
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_limit -max_buffer_percent 20
set diode_nets [diode_fanout_nets]
set_dont_touch $diode_nets
repair_design -max_utilization $repair_limit
unset_dont_touch $diode_nets
shorten_delay_cells

# FANOUT SPLIT
foreach net [$block getNets] {
  if {$level ne "dpd_lane"} break
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] <= 9} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { split_loads $net }
}

# LEGALIZATION
# Routed cells are locked, so that only new and resized cells move.
set locked [list]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [lindex [dict get $old_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
# The check judges legality alone. Cells that routing's repair placed without padding stand closer than the
# padding, which is no fault of the layout (1,352 such cells at the top).
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# TOUCHED NETS
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires destroyed"

# ROUTING
filler_placement $fill_cells
global_connect
global_route -end_incremental -guide_file $build/eco_$round.guide
set route_args [list -output_drc $build/eco_${round}_drc.rpt -or_seed $seed -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
set repairs 0
while {[check_antennas -report_file $build/eco_${round}_antennas.rpt] > 0 && $repairs < 3} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  incr repairs
}

# DATABASE
# Written before any extraction, which would drop the router's patches. A round whose routing leaves markers is
# kept for diagnosis only, and the ECO ends on its input.
write_db $build/eco_$round.odb
set markers 0
if {[file exists $build/eco_${round}_drc.rpt]} {
  set handle [open $build/eco_${round}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $report_file a]
puts $handle "round $round: $balanced clock tree changes, [dict size $touched] nets rerouted, $markers routing markers"
close $handle
set handle [open $status_file w]
if {$markers > 0} {
  file copy -force $input $build/eco.odb
  puts $handle "done [file tail $input], round $round left $markers routing markers"
} else {
  file copy -force $build/eco_$round.odb $build/eco.odb
  puts $handle "again eco_$round.odb"
}
close $handle
