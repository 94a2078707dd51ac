# Last ECO round of the lane, on the database that the ECO rounds kept, in two sessions like theirs:
# CLOSURE_STEP=extract writes the parasitics, CLOSURE_STEP=repair mends and reroutes and writes closure.odb.
# It changes no clock branch. It buffers the clock pins that the rounds' clock balance left on long upper-level
# nets, sizes the weak drivers on setup misses, and repairs hold, because the rounds ended with setup misses
# behind sg13g2_buf_1 fanout chains and a register driving 0.22 pF (runs/repair_layout.rst).
source flow/load.tcl
source flow/eco_procs.tcl
set input $build/eco.odb
read_checkpoint $input 1
set block [ord::get_db_block]
set report_file $build/closure.rpt

# EXTRACTED PARASITICS
if {$::env(CLOSURE_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $build/closure_$corner.spef
  }
  exit
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/closure_$corner.spef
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
write_text $report_file w [figures "closure, extracted from [file tail $input]"]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report_file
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

# CLOCK PIN BUFFERS
# Registers on a long upper-level net get a sg13g2_buf_8 amid them. Pins closer than 40 um share one.
set clock_buffers 0
set slow_pins [dict create]
foreach pin [slow_clock_pins] {
  set dbpin [sta::sta_to_db_pin $pin]
  if {[[[$dbpin getInst] getMaster] isBlock]} continue
  dict lappend slow_pins [[$dbpin getNet] getName] $pin
}
dict for {net_name pins} $slow_pins {
  set groups [list]
  foreach pin $pins {
    lassign [pin_centre [sta::sta_to_db_pin $pin]] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($gx - $x) + abs($gy - $y) < 40} {
        lappend members $pin
        set count [llength $members]
        lset groups $index [list [expr {($gx * ($count - 1) + $x) / $count}] [expr {($gy * ($count - 1) + $y) / $count}] $members]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $pin]] }
  }
  foreach group $groups {
    lassign $group x y members
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $members -location [list $x $y] \
      -buffer_name clock_pin_buffer_$clock_buffers -net_name clock_pin_buffer_$clock_buffers
    puts "clock pin buffer: [llength $members] pins of $net_name"
    incr clock_buffers
  }
}

# WEAK DRIVERS
# A driver on a setup miss whose output slew at slow exceeds 0.5 ns is sized up one step, up to three times, or
# buffered at its pin once it is at its largest size. Output ports count as setup endpoints here.
set weak_changes 0
for {set pass 0} {$pass < 3} {incr pass} {
  set weak [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.05] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.5} continue
      if {[get_cells -quiet -of_objects $pin] eq ""} continue
      dict set weak [get_full_name $pin] $pin
    }
  }
  if {[dict size $weak] == 0} break
  dict for {name driver} $weak {
    if {[[[[sta::sta_to_db_pin $driver] getInst] getMaster] isBlock]} continue
    set larger [strengthen $driver weak_driver_buffer_$weak_changes]
    puts "weak driver: $name [expr {$larger eq {} ? {buffered at its pin} : "sized to $larger"}]"
    incr weak_changes
  }
}
write_text $report_file a [figures "after $clock_buffers clock pin buffers and $weak_changes weak driver changes"]

# REPAIR
set repair_limit 92
set_dont_use [concat $dont_use sg13g2_buf_1]
set_max_transition 1.2 [current_design]
repair_design_keeping_diode_nets
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -max_utilization $repair_limit
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_limit -max_buffer_percent 5
shorten_delay_cells
write_text $report_file a [figures "after repair, on the extracted wires of the old cells"]

# LEGALIZATION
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
global_route -end_incremental -guide_file $build/closure.guide
set route_args [list -output_drc $build/closure_drc.rpt -or_seed $seed -verbose 1]
detailed_route {*}$route_args
for {set repairs 0} {[check_antennas -report_file $build/closure_antennas.rpt] > 0 && $repairs < 3} {incr repairs} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
}

# DATABASE
# A routing that leaves markers fails the stage, since the database before it is already known to miss.
set markers 0
if {[file exists $build/closure_drc.rpt]} {
  set markers [regexp -all -line {^\s*violation type:} [exec cat $build/closure_drc.rpt]]
}
write_text $report_file a "closure: [dict size $touched] nets rerouted, $markers routing markers"
if {$markers > 0} { error "closure: $markers routing markers in $build/closure_drc.rpt" }
write_db $build/closure.odb
