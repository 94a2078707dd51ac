# LANE TAPS
# The tree stage balances the lanes' core_clk pins within 0.01 ns on placement estimates, but on the routed and
# extracted top of runs/top_round4.rst they came in 0.14 ns apart at slow (1.716 to 1.855 ns), and core_clk's
# skew over the top's registers and the lanes' read 0.628 ns against 0.6. Each lane's tap buffer (sg13g2_buf_16,
# for the lane pin's 0.128 pF) has one padding buffer from the tree stage ahead of it. Taking a pad out brings
# its lane's pin in by the pad's delay, and loads the H-tree's leaf net with the tap's input in place of the pad's,
# which makes that leaf's band column about 0.01 ns later.
# This stage weighs every set of pads that could go by the span of core_clk arrivals that it would leave: the
# top's registers as extracted, and each lane's pin plus the lane's internal latency from its timing view. It
# takes the fewest pads whose span lies within 0.01 ns of the smallest, if that gains at least 0.02 ns, and
# reroutes the nets that changed. It runs on the ECO's database, after its last round, and the final stage reads its
# database.
# The stage runs in two passes. The first judges every choice on the ECO's extracted wires and writes taps_1.odb.
# Its moved cells bring new wires, which on the closure build's top made one lane's dac_clk pad 4.3 fF heavier and
# a DAC output net 3.4 fF heavier than estimated, so that a port estimated at +0.045 ns of setup came out at -0.017
# ns in sign-off, which read the same path to the picosecond from its own extraction of the final layout. The
# second pass extracts taps_1.odb afresh and sets the DAC pads and port buffers again, with the core_clk pads left
# as they are, and writes taps.odb.
source flow/load.tcl
source flow/dpd_top/clock_lane_latency.tcl
source flow/eco_procs.tcl
set report_file $build/taps.rpt
set pass $::env(TAPS_PASS)
if {$pass ni {1 2}} { error "lane taps: TAPS_PASS is 1 or 2, not $pass" }
if {$::env(TAPS_STEP) ni {extract route}} { error "lane taps: TAPS_STEP is extract or route, not $::env(TAPS_STEP)" }
set input_odb [expr {$pass == 1 ? "$build/eco.odb" : "$build/taps_1.odb"}]
set output_odb [expr {$pass == 1 ? "$build/taps_1.odb" : "$build/taps.odb"}]

# EXTRACTED PARASITICS
# In a session of its own, as in the ECO, since extraction leaves wires that the router can no longer read.
# One nominal extraction, with each corner's capacitance scaled by the SPEF's C_UNIT, 1.12 at slow and 0.88 at
# fast, as sign-off scales its own. adjust_rc after a second extract_parasitics in one session scales by the ratio
# to the factor before it: the fast SPEF written after the slow one held 0.786 of the nominal capacitance, and
# this stage's hold estimates at fast read up to 0.025 ns better than sign-off's on unmoved ports.
if {$::env(TAPS_STEP) eq "extract"} {
  read_checkpoint $input_odb 1
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set nominal $build/taps_${pass}_nominal.spef
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  foreach {corner factor} {slow 1.12 fast 0.88} {
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" scaled] != 1} { error "lane taps: no *C_UNIT 1 PF in $nominal" }
    set handle [open $build/taps_${pass}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
  file delete $nominal
  exit
}

# The SDC is read after the parasitics, as sign-off reads it, so that each port budget counts from the register
# nearest the extracted mean arrival. Read before them, the DAC outputs' shift hold was estimated 0.06 ns better
# than sign-off found it.
set ::clock_tree_built 1
read_db $input_odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/taps_${pass}_$corner.spef
}
read_sdc $sdc
wire_rc
set_dont_use $dont_use
set block [ord::get_db_block]

# ARRIVALS
# Read at slow without on-chip derates, as the clock-tree check reads them; the SDC's own derates apply again after.
proc slow_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text - early late]} {
    error "lane taps: no core_clk arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}
proc driver_of {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# The core_clk pads are chosen in the first pass only.
if {$pass == 1} {
  lassign [lane_latency [lsearch -inline $corner_lib(slow) *dpd_lane_slow.lib] core_clk] internal_low internal_high
  unset_timing_derate
  set top_early 1e9
  set top_late -1e9
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lassign [slow_arrival $pin] early late
    set top_early [expr {min($top_early, $early)}]
    set top_late [expr {max($top_late, $late)}]
  }
  set handle [open $report_file w]
  puts $handle [format "top registers on core_clk %.3f to %.3f ns, lane internal %.3f to %.3f ns (slow, no derates)" \
    $top_early $top_late $internal_low $internal_high]
  set lanes [list]
  foreach index {0 1 2 3} {
    set lane [$block findInst u_lane$index]
    lassign [slow_arrival [get_pins u_lane$index/core_clk]] early late
    set tap [driver_of [$lane findITerm core_clk]]
    set pad [driver_of [$tap findITerm A]]
    if {![string match clock_pad_* [$pad getName]]} { error "lane taps: no pad ahead of [$tap getName]" }
    set gain [expr {[lindex [slow_arrival [get_pins [$tap getName]/A]] 1] - [lindex [slow_arrival [get_pins [$pad getName]/A]] 1]}]
    lappend lanes [list $early $late $pad $gain]
    puts $handle [format "u_lane%d core_clk pin %.3f ns, pad %s of %.3f ns" $index $late [$pad getName] $gain]
  }
  set handle_sdc [open $sdc]
  foreach line [split [read $handle_sdc] "\n"] {
    if {[string match set_timing_derate* $line]} { eval $line }
  }
  close $handle_sdc

  # CHOICE
  set spans [list]
  for {set chosen 0} {$chosen < 16} {incr chosen} {
    set low $top_early
    set high $top_late
    set pads [list]
    foreach lane $lanes index {0 1 2 3} {
      lassign $lane early late pad gain
      if {$chosen & (1 << $index)} {
        set early [expr {$early - $gain}]
        set late [expr {$late - $gain}]
        lappend pads $pad
      }
      set low [expr {min($low, $early + $internal_low)}]
      set high [expr {max($high, $late + $internal_high)}]
    }
    lappend spans [list [expr {$high - $low}] $pads]
  }
  set span_now [lindex $spans 0 0]
  set smallest [tcl::mathfunc::min {*}[lmap item $spans {lindex $item 0}]]
  set best [lindex $spans 0]
  foreach item $spans {
    if {[lindex $item 0] > $smallest + 0.01} continue
    set fewer [expr {[llength [lindex $item 1]] - [llength [lindex $best 1]]}]
    if {[lindex $best 0] > $smallest + 0.01 || $fewer < 0 || ($fewer == 0 && [lindex $item 0] < [lindex $best 0])} {
      set best $item
    }
  }
  lassign $best span_best pads
  if {$span_now - $span_best < 0.02} { set pads [list] }
  puts $handle [format "span %.3f ns as built, %.3f ns with the pads chosen; %d pads to remove: %s" $span_now $span_best \
    [llength $pads] [lmap pad $pads {$pad getName}]]
  puts "lane taps: [llength $pads] pads to remove"
} else {
  set pads [list]
  set handle [open $report_file a]
  puts $handle "second pass, on the first pass's routed and extracted database"
}

# EDIT
# Every change comes after the incremental routing starts, or its nets get no guides. The tap takes the pad's input
# net, and the pad and its output net go. The DAC taps below are judged with the pads already out, since their
# removal moves the lanes' arrivals.
remove_fillers
global_route -start_incremental
foreach pad $pads {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $pad} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  puts "lane taps: [$pad getName] removed, [$input_net getName] rerouted"
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net
  odb::dbWire_destroy [$input_net getWire]
}

# DAC TAPS
# At slow the DAC outputs must change within 4.19 ns of the dac_clk pin edge in func, for the DAC's setup, and in
# shift no earlier than the mean scan_clk arrival. The lane's own outputs spread by about 0.4 ns between their
# earliest and latest bits, and extracted, the taps of the repaired RTL's top came in 0.15 to 0.45 ns early
# (runs/repair_layout.rst). Each lane's tap padding is set first, and then each DAC port buffer, to the cell that
# leaves the most of the smaller of hold less an offset and setup less an offset. In the first pass these are 0.05
# and 0.04 ns, what sign-off found the first pass's estimates optimistic by on the closure build, up to 0.028 ns on
# hold at fast and 0.045 ns on setup at slow (runs/closure_layout.rst). A delay cell costs about three times as much setup at slow as it gains hold at fast,
# so the early bits take delay cells and the late bits keep or grow their buffers.
proc dac_slacks {index path_delay} {
  set slacks [dict create]
  foreach scene [expr {$path_delay eq "min" ? {slow fast} : {slow}}] {
    sta::redirect_string_begin
    report_checks -path_delay $path_delay -scene $scene -to [get_ports "dac${index}_data* dac${index}_valid"] \
      -group_path_count 200 -endpoint_path_count 1 -format end -digits 3
    set text [sta::redirect_string_end]
    foreach {- port slack} [regexp -all -inline -line {^(dac\S+) \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text] {
      if {![dict exists $slacks $port] || $slack < [dict get $slacks $port]} { dict set slacks $port $slack }
    }
  }
  if {[dict size $slacks] == 0} { error "lane taps: no timed path to the DAC outputs of lane $index" }
  return $slacks
}
proc dac_scores {index} {
  set hold [dac_slacks $index min]
  set setup [dac_slacks $index max]
  set scores [dict create]
  dict for {port slack} $hold {
    if {![dict exists $setup $port]} { error "lane taps: no setup path to $port" }
    dict set scores $port [list [expr {min($slack - $::hold_offset, [dict get $setup $port] - $::setup_offset)}] $slack \
      [dict get $setup $port]]
  }
  return $scores
}
proc worst_score {scores} { tcl::mathfunc::min {*}[lmap item [dict values $scores] {lindex $item 0}] }

# In the second pass the wires are those of the cells as they now stand, and only a cell that changes again brings
# new ones: 0.025 ns of setup and 0.015 ns of hold cover the moved output buffer above. A port or pad keeps its
# cell there unless its score is under 0.01 ns, so that few cells move, and a pad takes no wider cell, so that it
# stays where it is.
if {$pass == 1} {
  set hold_offset 0.05
  set setup_offset 0.04
  set keep_above 1e9
} else {
  set hold_offset 0.015
  set setup_offset 0.025
  set keep_above 0.01
}
set pad_choices {"" sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set port_choices {"" sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
proc master_width {name} { [[ord::get_db] findMaster $name] getWidth }
set swapped [list]
foreach index {0 1 2 3} {
  set tap [driver_of [[$block findInst u_lane$index] findITerm dac_clk]]
  set dac_pad [driver_of [$tap findITerm A]]
  if {![string match clock_pad_* [$dac_pad getName]]} { error "lane taps: no pad ahead of [$tap getName]" }
  set port_cells [dict create]
  foreach port [get_ports "dac${index}_data* dac${index}_valid"] {
    set driver [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
    if {[[[$driver getInst] getMaster] getName] ni [lrange $port_choices 1 end] \
        && ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "lane taps: [get_full_name $port] is driven by a [[[$driver getInst] getMaster] getName], not a buffer"
    }
    dict set port_cells [get_full_name $port] [list [$driver getInst] [[[$driver getInst] getMaster] getName]]
  }
  set pad_master [[$dac_pad getMaster] getName]

  # Per pad cell, each port takes its best buffer, and the pad that leaves the best worst port wins.
  set best ""
  foreach pad_choice $pad_choices {
    if {$pass == 2 && $pad_choice ne "" && [master_width $pad_choice] > [master_width $pad_master]} continue
    replace_cell [get_cells [$dac_pad getName]] [expr {$pad_choice eq "" ? $pad_master : $pad_choice}]
    set port_best [dict create]
    set held [dict create]
    foreach port_choice $port_choices {
      dict for {port entry} $port_cells {
        lassign $entry cell master
        replace_cell [get_cells [$cell getName]] [expr {$port_choice eq "" ? $master : $port_choice}]
      }
      dict for {port score} [dac_scores $index] {
        if {![dict exists $port_best $port]} {
          dict set port_best $port [concat $score [list $port_choice]]
          if {[lindex $score 0] >= $keep_above} { dict set held $port 1 }
        } elseif {![dict exists $held $port] && [lindex $score 0] > [lindex [dict get $port_best $port] 0] + 0.005} {
          dict set port_best $port [concat $score [list $port_choice]]
        }
      }
    }
    set worst [worst_score $port_best]
    puts $handle [format "u_lane%d DAC: pad %s, best buffer each port: worst score %.3f ns" \
      $index [expr {$pad_choice eq "" ? "as built" : $pad_choice}] $worst]
    if {$best eq "" || $worst > [lindex $best 0] + 0.005} { set best [list $worst $pad_choice $port_best] }
    if {$pad_choice eq "" && $worst >= $keep_above} break
  }

  lassign $best worst pad_choice port_best
  replace_cell [get_cells [$dac_pad getName]] [expr {$pad_choice eq "" ? $pad_master : $pad_choice}]
  if {$pad_choice ne ""} { lappend swapped [list $dac_pad $pad_choice $pad_master] }
  set delayed_ports 0
  dict for {port entry} $port_cells {
    lassign $entry cell master
    set port_choice [lindex [dict get $port_best $port] 3]
    replace_cell [get_cells [$cell getName]] [expr {$port_choice eq "" ? $master : $port_choice}]
    if {$port_choice ne "" && $port_choice ne $master} {
      lappend swapped [list $cell $port_choice $master]
      incr delayed_ports
    }
  }
  set scores [dac_scores $index]
  set holds [lmap item [dict values $scores] {lindex $item 1}]
  set setups [lmap item [dict values $scores] {lindex $item 2}]
  puts $handle [format "u_lane%d DAC: pad %s, %d port buffers changed, hold %.3f ns, setup %.3f ns (estimate on the extracted wires)" \
    $index [expr {$pad_choice eq "" ? "as built" : $pad_choice}] $delayed_ports [tcl::mathfunc::min {*}$holds] \
    [tcl::mathfunc::min {*}$setups]]
}
close $handle
puts "lane taps: [llength $swapped] DAC cells to swap"

# MACRO OUTPUT LOADS
# An SRAM output that drives a long wire to its first buffer can sit at its 64 fF limit: on the closure build
# u_pmat_im's A_DOUT[14] read 64.13 fF in sign-off, 0.056 pF of it wire to an sg13g2_buf_8. A buffer at the pin cost
# 0.11 ns on the SRAM read path, so where the load on these wires is over 62.5 fF, that first buffer is made one size
# smaller instead, while its pin load is part of the excess, and unless that takes the worst setup slack at slow
# below zero.
set macro_loads 0
set setup_before [expr {min(0.0, [sta::worst_slack -corner slow -max])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "dpd_lane"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set step 0} {$step < 2} {incr step} {
      sta::redirect_string_begin
      report_net -digits 4 [$net getName]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text - load] || $load <= 0.0625} break
      set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      if {[llength $loads] != 1} break
      set first [[lindex $loads 0] getInst]
      if {![regexp {^sg13g2_buf_(\d+)$} [[$first getMaster] getName] - size] || $size <= 2} break
      replace_cell [get_cells [$first getName]] sg13g2_buf_[expr {$size / 2}]
      if {[sta::worst_slack -corner slow -max] < $setup_before} {
        replace_cell [get_cells [$first getName]] sg13g2_buf_$size
        puts "lane taps: [$inst getName]/[[$iterm getMTerm] getName] kept its load, which setup needs"
        break
      }
      puts [format "lane taps: %s/%s drives %.1f fF, %s to sg13g2_buf_%d" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {$load * 1000}] [$first getName] [expr {$size / 2}]]
      incr macro_loads
    }
  }
}

# WEAK DRIVERS
# The pads and delay cells above move arrivals after the ECO's last round. As in that round, a driver on a setup miss
# whose output slew at slow is over 0.5 ns is sized up one step, up to three passes, or buffered at its pin once it
# is at its largest size. repair_timing is left out, since its setup repair stopped the top's ECO with RSZ-0074.
set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set weak_changes 0
for {set pass 0} {$pass < 3} {incr pass} {
  set weak [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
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
    set larger [strengthen $driver taps${pass}_weak_buffer_$weak_changes]
    puts "lane taps: weak driver $name [expr {$larger eq {} ? {buffered at its pin} : "sized to $larger"}]"
    incr weak_changes
  }
}
set strengthened [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend strengthened $inst
  }
}
set handle [open $report_file a]
puts $handle [format "weak drivers: %d changes, macro output loads resized: %d, setup at slow then %.3f ns (estimate)" $weak_changes $macro_loads \
  [sta::worst_slack -corner slow -max]]
close $handle

if {[llength $pads] == 0 && [llength $swapped] == 0 && [llength $strengthened] == 0} {
  file copy -force $input_odb $output_odb
  exit
}

# LEGALIZATION
# Only the resized and new cells move, and their nets are rerouted. A cell that is no wider than before keeps its
# site, and a wider or new one gets a site's padding on each side.
set delayed $strengthened
set grown [lmap inst $strengthened {$inst getName}]
foreach swap $swapped {
  lassign $swap cell master original
  lappend delayed $cell
  if {[master_width $master] > [master_width $original]} { lappend grown [$cell getName] }
  puts "lane taps: [$cell getName] is now an $master"
}
set locked [list]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $delayed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $grown] > 0} { set_placement_padding -instances $grown -left 1 -right 1 }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
if {[llength $grown] > 0} { set_placement_padding -instances $grown -left 0 -right 0 }
check_placement -verbose
foreach inst $delayed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# ROUTING
filler_placement $fill_cells
global_connect
global_route -end_incremental -guide_file $build/taps_$pass.guide
set route_args [list -output_drc $build/taps_${pass}_drc.rpt -or_seed $seed -verbose 1]
detailed_route {*}$route_args
set repairs 0
while {[check_antennas -report_file $build/taps_${pass}_antennas.rpt] > 0 && $repairs < 3} {
  remove_fillers
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  incr repairs
}

# A routing marker fails the stage.
set markers 0
if {[file exists $build/taps_${pass}_drc.rpt]} {
  set handle [open $build/taps_${pass}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
if {$markers > 0} { error "lane taps: $markers routing markers" }
write_db $output_odb
