# Last ECO rounds of the top, on the lane taps' database, each in two sessions like the ECO rounds':
# CLOSURE_STEP=extract writes round CLOSURE_ROUND's parasitics, CLOSURE_STEP=repair mends and reroutes and writes
# closure_ROUND.odb and closure.odb. Each later round judges the one before on its routed and extracted wires, since
# rerouted nets read worse than their estimate: after the first round an SRAM output that the setup repair had
# loaded further read 80 fF for 64, and setup at slow -0.000 ns; after the second, -0.005 ns on one path. A round
# whose input is clean at both corners, slew and capacitance included, writes that input as closure.odb and ends
# the rounds (closure_status).
# It changes no clock net. The lane taps' last weak-driver pass leaves setup misses at slow on its own estimate,
# among them drivers buffered at their pins two and three times over (sg13g2_buf_4 in series), and
# an SRAM output at its capacitance limit. This round removes the buffers in series, sizes the weak drivers, and
# repairs setup, hold and the electrical limits on the extracted wires.
source flow/load.tcl
source flow/eco_procs.tcl
set round $::env(CLOSURE_ROUND)
set input $build/taps.odb
if {$round > 1} { set input $build/closure_[expr {$round - 1}].odb }
read_checkpoint $input 1
set block [ord::get_db_block]
set report_file $build/closure_$round.rpt

# EXTRACTED PARASITICS
# As in the ECO rounds: slow takes the capacitance 12% above nominal and fast 12% below, resistance unchanged.
if {$::env(CLOSURE_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $build/closure_${round}_$corner.spef
  }
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/closure_${round}_$corner.spef
}

proc figures {title} {
  set text $title
  foreach corner {slow fast} {
    append text [format "\n  setup_%-6s %.3f  tns %.3f  hold %.3f" $corner [sta::worst_slack -corner $corner -max] \
      [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  append text "\n  clock pins over 0.20 ns at slow: [llength [slow_clock_pins]]"
  foreach check {slew capacitance fanout} {
    sta::redirect_string_begin
    report_check_types -max_$check -violators
    append text "\n  $check violations: [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]"
  }
  puts $text
  return $text
}
write_text $report_file w [figures "closure round $round, extracted from [file tail $input]"]
set clean 1
foreach corner {slow fast} {
  if {[sta::worst_slack -corner $corner -max] < 0 || [sta::worst_slack -corner $corner -min] < 0} { set clean 0 }
}
foreach check {slew capacitance} {
  sta::redirect_string_begin
  report_check_types -max_$check -violators
  if {[regexp {\(VIOLATED\)} [sta::redirect_string_end]]} { set clean 0 }
}
if {$clean} {
  file copy -force $input $build/closure.odb
  write_text $build/closure_status w "clean [file tail $input]"
  write_text $report_file a "closure round $round: input clean, kept"
  exit
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report_file

# SNAPSHOT
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set old_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  dict set old_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

remove_fillers
global_route -start_incremental

# BUFFERS IN SERIES
# A sg13g2_buf_4 that the weak-driver passes put at a pin, and whose only load is another such buffer, is taken
# out: the second buffer sees the same slew and load as the first. Its load moves to its input net, and its
# output net goes with it. (remove_buffers merges the two nets' wires, which stops the incremental global
# route with GRT-0703.)
set series [list]
foreach inst [$block getInsts] {
  if {![regexp {^(taps\d+_weak_buffer|weak_driver_buffer)_\d+$} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] != 1} continue
  if {![regexp {^(taps\d+_weak_buffer|weak_driver_buffer)_\d+$} [[lindex $loads 0] getName]]} continue
  lappend series [$inst getName]
}
foreach name $series {
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {[$out_net getWire] ne "NULL"} { odb::dbWire_destroy [$out_net getWire] }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}
puts "buffers in series: [llength $series] removed"

# WEAK DRIVERS
# A driver on a setup miss whose output slew at slow exceeds 0.5 ns is sized up one step, up to three times, or
# buffered at its pin once it is at its largest size. A driver whose only load is a buffer that a weak-driver pass
# put at its pin is left, since its slew then comes from its input. (Leaving every driver whose only load is a
# buffer left an sg13g2_nand3b_1 at 0.634 ns of slew on 45 fF of wire, on the last miss of the second round.)
set weak_buffer_names {^(closure\d*_weak_buffer|taps\d+_weak_buffer|weak_driver_buffer)_\d+$}
set weak_changes 0
for {set pass 0} {$pass < 3} {incr pass} {
  set weak [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.05] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.5} continue
      if {[get_cells -quiet -of_objects $pin] eq ""} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      set loads [list]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
      }
      if {[llength $loads] == 1 && [regexp $weak_buffer_names [lindex $loads 0]]} continue
      dict set weak [get_full_name $pin] $pin
    }
  }
  if {[dict size $weak] == 0} break
  dict for {name driver} $weak {
    if {[[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]} continue
    set larger [strengthen $driver closure${round}_weak_buffer_$weak_changes]
    puts "weak driver: $name [expr {$larger eq {} ? {buffered at its pin} : "sized to $larger"}]"
    incr weak_changes
  }
}

# DRIVER SIZING
# A pin over its slew or capacitance limit on the extracted wires has its drivers sized up one step, or buffered
# at the pin where the driver is a macro or at its largest size.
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
dict for {name driver} $drivers {
  strengthen $driver closure${round}_output_buffer_$sized
  incr sized
}
write_text $report_file a [figures "after [llength $series] buffers in series removed, $weak_changes weak driver changes and $sized drivers over their limits strengthened"]

# REPAIR
# repair_design runs with 10% of margin on slew and capacitance, since sign-off's extraction put an SRAM output
# 1% over its capacitance limit (u_fitter.u_pmat_re.u_mem/A_DOUT[9], 64.6 fF for 64) where the flow's read
# 0.1% under it. Nets over the fanout limit by their antenna diodes alone are kept, as in the ECO rounds.
proc repair_design_with_margin {} {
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
  set_dont_touch $nets
  repair_design -slew_margin 10 -cap_margin 10 -max_utilization $::repair_limit
  unset_dont_touch $nets
}
# As in the ECO rounds: sg13g2_buf_1 barred, the flow's slew limit of 1.2 ns, and the top's utilization limit,
# which counts the four lanes. A setup repair that stops with RSZ-0074 leaves what it did, and the final
# stage's report judges it.
set repair_limit 95
set_dont_use [concat $dont_use sg13g2_buf_1]
set_max_transition 1.2 [current_design]
shorten_delay_cells
repair_design_with_margin
proc tolerate_rsz_0074 {step script} {
  if {[catch {uplevel 1 $script} message]} {
    if {![string match *RSZ-0074* $message]} { error $message }
    puts "$step stopped: $message"
    write_text $::report_file a "closure: $step stopped with $message"
  }
}
tolerate_rsz_0074 "setup repair" {
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization $repair_limit
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_limit -max_buffer_percent 5
tolerate_rsz_0074 "electrical repair" { repair_design_with_margin }
shorten_delay_cells

write_text $report_file a [figures "after repair, on the extracted wires of the old cells"]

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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "closure: [dict size $touched] nets touched"

# ROUTING AND ANTENNAS
filler_placement $fill_cells
global_connect
global_route -end_incremental -guide_file $build/closure_$round.guide
set route_args [list -output_drc $build/closure_${round}_drc.rpt -or_seed $seed -verbose 1]
detailed_route {*}$route_args
for {set repairs 0} {[check_antennas -report_file $build/closure_${round}_antennas.rpt] > 0 && $repairs < 3} {incr repairs} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}

# DATABASE
# A routing that leaves markers fails the stage.
set markers 0
if {[file exists $build/closure_${round}_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $build/closure_${round}_drc.rpt]]
}
write_text $report_file a "closure: [dict size $touched] nets rerouted, $markers routing markers"
if {$markers > 0} { error "closure: $markers routing markers in $build/closure_${round}_drc.rpt" }
write_db $build/closure_$round.odb
file copy -force $build/closure_$round.odb $build/closure.odb
write_text $build/closure_status w "again closure_$round.odb"
