# ECO round ECO_ROUND on the routed database, in two sessions: ECO_STEP=extract writes the round's parasitics,
# and ECO_STEP=repair measures, repairs, reroutes the touched nets and writes eco_ROUND.odb.
source flow/load.tcl
source flow/eco_procs.tcl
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

# FIGURES
# The top's trunks are built and balanced by its own clock-tree stage, so only the lane's trees are measured
# and balanced here.
set before [dict create skew_core_clk 0.0 skew_dac_clk 0.0]
if {$level eq "dpd_lane"} {
  foreach clock {core_clk dac_clk} {
    lassign [tree_arrivals $clock] first median last
    dict set before skew_$clock [expr {$last - $first}]
  }
}
foreach corner {slow fast} {
  dict set before setup_$corner [sta::worst_slack -corner $corner -max]
  dict set before tns_$corner [sta::total_negative_slack -corner $corner -max]
  dict set before hold_$corner [sta::worst_slack -corner $corner -min]
}
dict set before ports [llength [unbuffered_ports]]
dict set before clock_slew [llength [slow_clock_pins]]
foreach check {slew capacitance fanout} {
  sta::redirect_string_begin
  report_check_types -max_$check -violators
  dict set before $check [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}
set text "round $round, extracted from [file tail $input]"
dict for {key value} $before {
  if {$key ni {slew capacitance fanout ports clock_slew}} { set value [format %.3f $value] }
  append text [format "\n  %-14s %s" $key $value]
}
write_text $report_file w $text
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_file

# CONVERGENCE
# A round that starts clean, or no better than the round before it, ends the ECO, and the better database is kept.
set status_file $build/eco_status
dict with before {
  set clean [expr {$setup_slow >= 0 && $setup_fast >= 0 && $hold_slow >= 0 && $hold_fast >= 0 && $slew == 0 \
    && $capacitance == 0 && $ports == 0 && $clock_slew == 0 && $skew_core_clk <= 0.5 && $skew_dac_clk <= 0.5}]
  set score [expr {min(0, $setup_slow) + min(0, $hold_slow) + min(0, $hold_fast) + 0.01 * min(0, $tns_slow) \
    - max(0, $skew_core_clk - 0.5) - 0.01 * $ports - 0.01 * $clock_slew}]
}
set previous_score ""
if {[file exists $build/eco_score]} { set previous_score [string trim [exec cat $build/eco_score]] }
if {$clean || ($previous_score ne "" && $score <= $previous_score)} {
  set kept $input
  if {!$clean && $round > 2} { set kept $build/eco_[expr {$round - 2}].odb }
  if {!$clean && $round == 2} { set kept $build/route.odb }
  file copy -force $kept $build/eco.odb
  write_text $status_file w "done [file tail $kept]"
  exit
}
write_text $build/eco_score w $score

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

# CLOCK BALANCE (the lane)
set balanced 0
if {$level eq "dpd_lane"} { source flow/dpd_lane/eco_clock_balance.tcl }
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
# leaves misses that the extracted wires show. Their drivers are sized up one step, and a macro output or a
# cell at its largest size gets a buffer at its pin.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set drivers [dict create]
foreach {- name} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} { set pin [get_pins -quiet $name] }
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name $driver] $driver
  }
}
set sized 0
set output_buffers 0
dict for {name driver} $drivers {
  if {[strengthen $driver output_buffer_$output_buffers] eq ""} { incr output_buffers } else { incr sized }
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
    if {[[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]} continue
    set larger [strengthen $driver weak_driver_buffer_$weak_buffers]
    if {$larger ne ""} {
      puts "weak driver: $name sized to $larger"
    } else {
      puts "weak driver: $name buffered at its pin"
      incr weak_buffers
    }
  }
  puts "weak drivers: [dict size $weak] on setup misses"
}

# REPAIR
# Delay cells are shortened before the repair, on the extracted wires, and again after hold repair, whose new
# cells see no wire yet.
# sg13g2_buf_1 is barred, because its chains on reset and control nets gave slews of over 2 ns on the real wire.
# The slew limit of 1.2 ns is the flow's own, as in routing.
# The top's utilization counts the four lanes, which fill most of its core, so its repair may go further.
shorten_delay_cells
set repair_limit [expr {$level eq "dpd_top" ? 95 : 92}]
set_dont_use [concat $dont_use sg13g2_buf_1]
set_max_transition 1.2 [current_design]
repair_design_keeping_diode_nets
# At the top the first round is for hold and electrical misses alone, because a first round that also repaired
# setup touched 4,275 nets and rerouted some far beyond their pins (runs/top_eco.rst). The second round repairs
# the few setup misses left on the first round's extracted wires.
# After setup repair has swapped pins, a repair can stop with RSZ-0074 on a net whose incremental global route
# reaches only some of its pins (the top's third round of the closure build, in the electrical repair after hold
# repair). The round then goes on with what was done, and the next extraction judges it.
proc tolerate_rsz_0074 {step script} {
  if {[catch {uplevel 1 $script} message]} {
    if {![string match *RSZ-0074* $message]} { error $message }
    puts "$step stopped: $message"
    write_text $::report_file a "round $::round: $step stopped with $message"
  }
}
if {$level eq "dpd_lane" || ($round > 1 && !$last_round)} {
  tolerate_rsz_0074 "setup repair" {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization $repair_limit
  }
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_limit -max_buffer_percent 20
tolerate_rsz_0074 "electrical repair" { repair_design_keeping_diode_nets }
shorten_delay_cells

# FANOUT SPLIT (the lane)
if {$level eq "dpd_lane"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] <= 9} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { split_loads $net }
  }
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
# A net is rerouted when a cell on it is new, moved or resized, or when its pins changed.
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

# ROUTING AND ANTENNAS
filler_placement $fill_cells
global_connect
global_route -end_incremental -guide_file $build/eco_$round.guide
set route_args [list -output_drc $build/eco_${round}_drc.rpt -or_seed $seed -verbose 1]
detailed_route {*}$route_args
for {set repairs 0} {[check_antennas -report_file $build/eco_${round}_antennas.rpt] > 0 && $repairs < 3} {incr repairs} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}

# DATABASE
# Written before any extraction, which would drop the router's patches. A round whose routing leaves markers is
# kept for diagnosis only, and the ECO ends on its input.
write_db $build/eco_$round.odb
set markers 0
if {[file exists $build/eco_${round}_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $build/eco_${round}_drc.rpt]]
}
write_text $report_file a "round $round: $balanced clock tree changes, [dict size $touched] nets rerouted, $markers routing markers"
if {$markers > 0} {
  file copy -force $input $build/eco.odb
  write_text $status_file w "done [file tail $input], round $round left $markers routing markers"
} else {
  file copy -force $build/eco_$round.odb $build/eco.odb
  write_text $status_file w "again eco_$round.odb"
}
