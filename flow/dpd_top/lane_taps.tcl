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
source flow/load.tcl
source flow/dpd_top/clock_lane_latency.tcl
set report_file $build/taps.rpt

# EXTRACTED PARASITICS
# In a session of its own, as in the ECO, since extraction leaves wires that the router can no longer read.
if {$::env(TAPS_STEP) eq "extract"} {
  read_checkpoint $build/eco.odb 1
  define_process_corner -ext_model_index 0 X
  foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $build/taps_$corner.spef
  }
  exit
}

# The SDC is read after the parasitics, as sign-off reads it, so that each port budget counts from the register
# nearest the extracted mean arrival. Read before them, the DAC outputs' shift hold was estimated 0.06 ns better
# than sign-off found it.
set ::clock_tree_built 1
read_db $build/eco.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build/taps_$corner.spef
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
# At slow the DAC outputs must change within 4.19 ns of the dac_clk pin edge in func, for the DAC's setup, and at
# both corners at least 0.05 ns after the mean scan_clk arrival in shift. The lane's own outputs spread by about 0.4 ns between
# their earliest and latest bits, which leaves a window of about 0.3 ns for its dac_clk pin. Extracted, the taps
# of the repaired RTL's top came in 0.15 to 0.45 ns early (runs/repair_layout.rst). A lane whose DAC outputs miss
# hold gets sg13g2_dlygate4sd2_1 in its tap's padding place (about 0.23 ns at slow), and a lane that still misses
# gets sg13g2_dlygate4sd1_1 as its DAC port buffers (about 0.2 ns more), each only while func setup keeps 0.02 ns.
# The target of 0.05 ns at slow and fast leaves room for typ, which this stage does not load, and which sign-off
# found 0.005 ns worse than fast on the DAC outputs.
set dac_hold_target 0.05
proc dac_slack {index path_delay} {
  set worst 1e9
  foreach scene [expr {$path_delay eq "min" ? {slow fast} : {slow}}] {
    sta::redirect_string_begin
    report_checks -path_delay $path_delay -scene $scene -to [get_ports "dac${index}_data* dac${index}_valid"] \
      -group_path_count 200 -endpoint_path_count 1 -format end
    set text [sta::redirect_string_end]
    foreach {- slack} [regexp -all -inline -line {^dac\S+ \(output\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text] {
      set worst [expr {min($worst, $slack)}]
    }
  }
  if {$worst == 1e9} { error "lane taps: no timed path to the DAC outputs of lane $index" }
  return $worst
}
set swapped [list]
foreach index {0 1 2 3} {
  set tap [driver_of [[$block findInst u_lane$index] findITerm dac_clk]]
  set dac_pad [driver_of [$tap findITerm A]]
  if {![string match clock_pad_* [$dac_pad getName]]} { error "lane taps: no pad ahead of [$tap getName]" }
  set ports [list]
  foreach port [get_ports "dac${index}_data* dac${index}_valid"] {
    set driver [[[$block findBTerm [get_full_name $port]] getNet] getFirstOutput]
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      error "lane taps: [get_full_name $port] is driven by a [[[$driver getInst] getMaster] getName], not a buffer"
    }
    lappend ports [$driver getInst]
  }
  set steps [list [list $dac_pad sg13g2_dlygate4sd2_1] [list $ports sg13g2_dlygate4sd1_1]]
  foreach step $steps {
    lassign $step cells master
    set hold [dac_slack $index min]
    if {$hold >= $dac_hold_target} break
    set previous [lmap cell $cells {[$cell getMaster] getName}]
    foreach cell $cells { replace_cell [get_cells [$cell getName]] $master }
    set setup [dac_slack $index max]
    if {$setup < 0.02} {
      foreach cell $cells old $previous { replace_cell [get_cells [$cell getName]] $old }
      puts $handle [format "u_lane%d DAC: %s would leave setup %.3f ns, kept" $index $master $setup]
      break
    }
    foreach cell $cells old $previous { lappend swapped [list $cell $master $old] }
    puts $handle [format "u_lane%d DAC: hold %.3f ns, %d cells to %s, setup then %.3f ns" $index $hold \
      [llength $cells] $master $setup]
  }
  puts $handle [format "u_lane%d DAC: hold %.3f ns, setup %.3f ns (estimate on the extracted wires)" $index \
    [dac_slack $index min] [dac_slack $index max]]
}
close $handle
puts "lane taps: [llength $swapped] DAC cells to swap"

if {[llength $pads] == 0 && [llength $swapped] == 0} {
  file copy -force $build/eco.odb $build/taps.odb
  exit
}

# DAC VALID OUTPUTS
# The shift-mode port budgets count from the mean scan_clk arrival at the block's registers, the lanes' included.
# Taking a lane's pad out moves that reference later at fast: read flat, the DAC valid outputs then missed hold in
# shift at fast by up to 0.024 ns, where they had 0.31 ns of setup to spare at slow in func (runs/top_lane_taps.rst).
# Their output buffers become sg13g2_dlygate4sd1_1, which read on the top's views gives them 0.06 ns more at fast
# and 0.15 ns more at slow. Only they move, and their nets are rerouted.
set delayed [list]
foreach swap $swapped {
  lassign $swap cell master original
  lappend delayed $cell
  puts "lane taps: [$cell getName] is now an $master"
}
foreach index [expr {[llength $pads] > 0 ? {0 1 2 3} : {}}] {
  set inst [[[[$block findBTerm dac${index}_valid] getNet] getFirstOutput] getInst]
  if {$inst in $delayed} continue
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    error "lane taps: dac${index}_valid is driven by a [[$inst getMaster] getName], not a buffer"
  }
  replace_cell [get_cells [$inst getName]] sg13g2_dlygate4sd1_1
  lappend delayed $inst
  puts "lane taps: [$inst getName] on dac${index}_valid is now an sg13g2_dlygate4sd1_1"
}
set locked [list]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $delayed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set_placement_padding -global -left 0 -right 0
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
global_route -end_incremental -guide_file $build/taps.guide
set route_args [list -output_drc $build/taps_drc.rpt -or_seed $seed -verbose 1]
detailed_route {*}$route_args
set repairs 0
while {[check_antennas -report_file $build/taps_antennas.rpt] > 0 && $repairs < 3} {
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
if {[file exists $build/taps_drc.rpt]} {
  set handle [open $build/taps_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
if {$markers > 0} { error "lane taps: $markers routing markers" }
write_db $build/taps.odb
