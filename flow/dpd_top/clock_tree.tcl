# The top's clock trees, sourced by flow/dpd_top/cts.tcl: the core_clk and dac_clk trunks, the tree builder on
# the nets below them, the balance of each clock's groups, the insertion plan, and the SRAM clock pins.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set centre [expr {($core_left + $core_right) / 2.0}]
set row_height 3.78

set trunk_buffer sg13g2_buf_16
set pad_buffer   sg13g2_buf_4
set trunk_step   300.0
source flow/dpd_top/clock_procs.tcl

# SHARED CLOCK PORTS
# scan_clk shares the functional clock ports, which stops the tree builder (CTS-0114). It is deleted here, and
# reading the SDC after the tree brings it back.
delete_clock [get_clocks scan_clk]

# LANE INTERNAL LATENCY
# The top's registers are balanced to the middle of the lane's range.
source flow/dpd_top/clock_lane_latency.tcl
set lane_lib [lsearch -inline $corner_lib(slow) *dpd_lane_slow.lib]
lassign [lane_latency $lane_lib core_clk] core_internal_low core_internal_high
lassign [lane_latency $lane_lib dac_clk] dac_internal_low dac_internal_high
set core_internal [expr {($core_internal_low + $core_internal_high) / 2.0}]
set dac_internal  [expr {($dac_internal_low + $dac_internal_high) / 2.0}]
puts [format "lane core_clk internal latency %.3f to %.3f ns, dac_clk %.3f to %.3f ns" \
  $core_internal_low $core_internal_high $dac_internal_low $dac_internal_high]

# LANES
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_lane" && [regexp {u_lane([0-3])$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
set lane_top [microns [[[dict get $lanes 0] getBBox] yMax]]
set band_bottom [expr {$lane_top + 20.0}]

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a macro tree of their own, clocked well before the registers around
# them. They are taken off their nets here and joined to leaves of the register trees once those are built.
set sram_clocks [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# CORE_CLK TRUNK
# From a root buffer under the pin, a spine runs down the gap between the top macros to the bottom of the band.
# There an H-tree of two levels reaches the four lanes' core_clk pins, which stand symmetric about the centre
# line. Every leaf of the H-tree feeds its lane's pin and the register tree of the band column above that lane.
set core_net [$block findNet core_clk]
set core_sinks [clock_sinks $core_net]
set trunk_y [expr {$band_bottom + 2 * $row_height}]
set root_y  [expr {$core_top - 2 * $row_height}]
set core_root [clock_buffer core_clk_root $trunk_buffer $core_net $centre $root_y]
set spine [trunk_run core_clk_spine $core_root $centre $root_y $centre $trunk_y]

foreach index {0 1 2 3} {
  lassign [pin_location [[dict get $lanes $index] findITerm core_clk]] lane_pin_x($index) lane_pin_y
}
set west_x [expr {($lane_pin_x(0) + $lane_pin_x(1)) / 2.0}]
set east_x [expr {($lane_pin_x(2) + $lane_pin_x(3)) / 2.0}]
set half(west) [trunk_run core_clk_west $spine $centre $trunk_y $west_x $trunk_y]
set half(east) [trunk_run core_clk_east $spine $centre $trunk_y $east_x $trunk_y]
foreach index {0 1 2 3} side {west west east east} from_x [list $west_x $west_x $east_x $east_x] {
  set leaf($index) [trunk_run core_clk_leaf$index $half($side) $from_x $trunk_y $lane_pin_x($index) $trunk_y]
}

# Lane taps stand right above the lanes' pins.
foreach index {0 1 2 3} {
  set lane_net($index) [clock_buffer core_clk_lane$index $trunk_buffer $leaf($index) $lane_pin_x($index) $band_bottom]
  move_sinks [list [[dict get $lanes $index] findITerm core_clk]] $lane_net($index)
}

# CLOCK GATE CLONES
# Every gate moves among its registers. A gate whose registers spread over several band columns gets a copy in
# each further column, placed among its registers there. Without copies the fitter's datapath gate drove 1,763
# flops across the die through a tree 16 buffers deep, about 1.9 ns after the rest of the domain.
set lane_step [expr {$lane_pin_x(1) - $lane_pin_x(0)}]
foreach gate [$block getInsts] {
  if {![string match *lgcp* [[$gate getMaster] getName]]} continue
  set by_column [dict create]
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
    dict lappend by_column [column_of [lindex [pin_location $sink] 0]] $sink
  }
  set keep [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [dict map {index sinks} $by_column {llength $sinks}]] 0]
  lassign [centroid [dict get $by_column $keep]] x y
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  dict for {index sinks} $by_column {
    if {$index == $keep} continue
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_column$index"]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || $pin eq "GCLK" || [$net getSigType] in {POWER GROUND}} continue
      [$clone findITerm $pin] connect $net
    }
    set gated [clock_net "[$gate getName]_column${index}_clk"]
    [$clone findITerm GCLK] connect $gated
    lappend core_sinks [$clone findITerm CLK]
    move_sinks $sinks $gated
    lassign [centroid $sinks] x y
    $clone setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $clone setPlacementStatus PLACED
    puts [format "%s: %d registers in column %d go to a copy" [$gate getName] [llength $sinks] $index]
  }
}

# COLUMN REGISTER TREES
# Each column spans its lane and half of each channel beside it, and the outer columns reach the core edge.
# Clock gate inputs go to a gate tree of their own in the column, so that each gated branch can be delayed
# alone when it is balanced.
set tree_nets [list]
foreach index {0 1 2 3} {
  set column_registers($index) [list]
  set column_gates($index) [list]
}
foreach iterm $core_sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "dpd_lane"} continue
  lassign [pin_location $iterm] x y
  set index [column_of $x]
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend column_gates($index) $iterm
  } else {
    lappend column_registers($index) $iterm
  }
}
foreach index {0 1 2 3} {
  lassign [centroid $column_registers($index)] x y
  set feed [trunk_run core_clk_column$index $leaf($index) $lane_pin_x($index) $trunk_y $x $y]
  set column_net($index) [clock_buffer core_clk_registers$index $trunk_buffer $feed $x $y]
  move_sinks $column_registers($index) $column_net($index)
  lappend tree_nets $column_net($index)
  if {[llength $column_gates($index)] > 0} {
    lassign [centroid $column_gates($index)] x y
    set feed [trunk_run core_clk_gates$index $leaf($index) $lane_pin_x($index) $trunk_y $x $y]
    set gate_net($index) [clock_buffer core_clk_gates$index $trunk_buffer $feed $x $y]
    move_sinks $column_gates($index) $gate_net($index)
    lappend tree_nets $gate_net($index)
  }
  puts [format "core_clk column %d: %d registers, %d clock gates" $index \
    [llength $column_registers($index)] [llength $column_gates($index)]]
}
set gates [list]
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}

# DAC_CLK TRUNK
# dac_clk enters at the south middle. One run of repeaters along the strip under the lanes goes to each lane's
# dac_clk pin, and a fifth to align_sync and the reset synchronizer beside the pin. The runs differ in length,
# so they are balanced by padding after the tree is built.
set dac_net [$block findNet dac_clk]
set dac_sinks [clock_sinks $dac_net]
set strip_y [expr {$core_bottom + $row_height}]
set dac_root [clock_buffer dac_clk_root $trunk_buffer $dac_net $centre $strip_y]
set dac_registers [list]
foreach iterm $dac_sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "dpd_lane"} { lappend dac_registers $iterm; continue }
  regexp {u_lane([0-3])$} [$inst getName] -> index
  lassign [pin_location $iterm] x y
  set feed [trunk_run dac_clk_run$index $dac_root $centre $strip_y $x $strip_y]
  set dac_lane_net($index) [clock_buffer dac_clk_lane$index $trunk_buffer $feed $x $strip_y]
  move_sinks [list $iterm] $dac_lane_net($index)
}
lassign [centroid $dac_registers] x y
set dac_register_net [clock_buffer dac_clk_registers $trunk_buffer $dac_root $x $y]
move_sinks $dac_registers $dac_register_net
lappend tree_nets $dac_register_net

# FB_CLK AND HCLK
# Both are small trees from their pins, built as the tool builds them.
lappend tree_nets [$block findNet fb_clk] [$block findNet hclk]

# TREE
# The Liberty fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks. Only the listed nets
# are built, so the trunk above them stays as placed.
estimate_parasitics -placement
# The names go in as one string, since the tool splits it at spaces and a Tcl list would brace the escaped ones.
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets
puts "clock fanout: [split_wide_buffers] buffers split"
set_propagated_clock [all_clocks]
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# BALANCE
# Every group of sinks is brought to the latest group's mean arrival at the slow corner by buffers in front of
# its tap. A lane's group is its pin plus the middle of its internal latency.
set pad_count 0
set core_groups [dict create]
foreach index {0 1 2 3} {
  dict set core_groups lane$index [list [$block findInst core_clk_lane$index] \
    [list [[dict get $lanes $index] findITerm core_clk]] $core_internal]
  dict set core_groups column$index [list [$block findInst core_clk_registers$index] \
    [leaf_sinks $column_net($index)] 0.0]
}
foreach gate $gates {
  dict set core_groups [$gate getName] [list $gate [leaf_sinks [[$gate findITerm GCLK] getNet]] 0.0]
}
set dac_groups [dict create]
foreach index {0 1 2 3} {
  dict set dac_groups lane$index [list [$block findInst dac_clk_lane$index] \
    [list [[dict get $lanes $index] findITerm dac_clk]] $dac_internal]
}
dict set dac_groups registers [list [$block findInst dac_clk_registers] [leaf_sinks $dac_register_net] 0.0]

set balance_report [open $build/clock_balance.rpt w]
foreach clock {core dac} {
  puts $balance_report "${clock}_clk group                        sinks  before   first  second   final (ns, slow, mean)"
  balance_groups [set ${clock}_groups]
}

# INSERTION PLAN
# In shift every clock port carries scan_clk, and sign-off holds the top's port registers of all four clocks
# within 1.2 ns of their mean. hclk and fb_clk are delayed at their roots to 0.5 ns before the mean of core_clk's
# top registers, which the fb_data inputs' hold then pays for with delay cells. dac_clk at the lanes' pins is set by
# the DAC pin window below, and its own top registers follow the lanes.
set core_final [group_arrivals $core_groups]
set register_sum 0.0
set register_count 0
dict for {name group} $core_groups {
  if {![string match lane* $name]} {
    set count [llength [lindex $group 1]]
    set register_sum [expr {$register_sum + $count * [dict get $core_final $name]}]
    incr register_count $count
  }
}
set core_register_mean [expr {$register_sum / $register_count}]
set shift_target [expr {$core_register_mean - 0.5}]
puts $balance_report [format "insertion plan: core_clk top registers at %.3f ns, other roots to %.3f ns (slow, mean)" \
  $core_register_mean $shift_target]

foreach clock {hclk fb_clk} {
  set groups [dict create]
  foreach iterm [clock_sinks [$block findNet $clock]] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set sinks [leaf_sinks [[$inst findITerm X] getNet]]
    } else {
      set sinks [list $iterm]
    }
    dict set groups [$inst getName] [list $inst $sinks 0.0]
  }
  puts $balance_report "$clock                                                            before   first  second   final"
  balance_groups $groups $shift_target
}

# DAC PIN WINDOW
# A DAC pin must change within 3.0 ns of dac_clk at the pin in func, and after the mean scan_clk arrival in shift,
# which leaves a window of about 0.7 ns at slow. The lanes' taps are delayed until the worst DAC setup slack is
# 0.25 ns, and hold repair pads the shorter pins from there.
set dac_lanes [dict remove $dac_groups registers]
set dac_path [lindex [find_timing_paths -path_delay max -to [get_ports {dac*_data* dac*_valid}]] 0]
set dac_slack [get_property $dac_path slack]
set dac_lane_arrival [tcl::mathfunc::max {*}[dict values [group_arrivals $dac_lanes]]]
puts $balance_report [format "dac_clk lanes: worst DAC setup slack %.3f ns at %s, lanes to %.3f ns" $dac_slack \
  [get_full_name [get_property $dac_path endpoint]] [expr {$dac_lane_arrival + $dac_slack - 0.25}]]
balance_groups $dac_lanes [expr {$dac_lane_arrival + $dac_slack - 0.25}]

# align_sync and the DAC reset synchronizer follow the lanes' dac_clk registers at 0.2 ns, within the domain's
# skew of 0.6 ns, but no earlier than 1.0 ns before the core_clk mean, within the shift window of 1.2 ns.
set dac_lane_arrival [tcl::mathfunc::max {*}[dict values [group_arrivals $dac_lanes]]]
set dac_register_target [expr {max($dac_lane_arrival + 0.2, $core_register_mean - 1.0)}]
puts $balance_report [format "dac_clk top registers to %.3f ns                                 before   first  second   final" \
  $dac_register_target]
balance_groups [dict create registers [dict get $dac_groups registers]] $dac_register_target
close $balance_report
puts [exec cat $build/clock_balance.rpt]

# SRAM CLOCK PINS ON THE REGISTER TREES
# Each pin joins the nearest leaf of its clock's ungated register tree that has room under the fanout limit. A
# branch net that also clocks a few registers is taken only where a tree has no leaf level, since it runs ahead
# of the leaves.
foreach entry $sram_clocks {
  lassign $entry iterm original
  lassign [pin_location $iterm] x y
  if {$original eq "core_clk"} {
    set roots [lmap index {0 1 2 3} {set column_net($index)}]
  } else {
    set roots [list [$block findNet $original]]
  }
  set best ""
  foreach pattern {clknet_leaf_* *} {
    set best_distance 1e9
    foreach root $roots {
      foreach net [dict keys [tree_leaves $root]] {
        if {[llength [$net getITerms]] > 8 || ![string match $pattern [$net getName]]} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
        set distance [expr {abs([microns $driver_x] - $x) + abs([microns $driver_y] - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} { error "no leaf with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  $iterm connect $best
  puts [format "%s/%s joins %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] $best_distance]
}

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
