set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK DOMAINS
proc clock_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} { return [clock_root $input] }
    }
  }
  return ""
}

proc is_flop {inst} {
  return [string match {sg13g2_*df*} [[$inst getMaster] getName]]
}

# A first stage takes its data straight from a flop of another clock domain.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal] || ![is_flop [$driver getInst]]} continue
    if {[clock_root [[$driver getInst] findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} { return 1 }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER BY LOCATION
# Cells are taken in 40 um bands from the north edge, where the scan pins are, running east and west in turn.
set band [ord::microns_to_dbu 40.0]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match {sg13g2_sdf*} [[$inst getMaster] getName]]} continue
  lassign [center $inst] x y
  set row [expr {-($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  if {$level eq "dpd_top"} {
    # At the top the bands run north and south in turn from the west edge, so that chains 2N and 2N+1 cover
    # the band above lane N and end close to its scan inputs.
    set row [expr {$x / $band}]
    set key [expr {$row % 2 ? -$y : $y}]
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] [list $row $key [$inst getName]]
}
set order [list]
foreach domain [lsort [dict keys $domains]] {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $domain]]] {
    lappend order [list [lindex $entry 2] $domain]
  }
}
foreach domain [lsort [dict keys $domains]] {
  puts "scan: [llength [dict get $domains $domain]] cells on $domain"
}

# CHAINS
set chain_count [llength [get_ports scan_in*]]
set length [expr {([llength $order] + $chain_count - 1) / $chain_count}]
if {$level eq "dpd_top"} {
  # Each of the small domains joins the chain whose columns hold its cells, at that chain's core_clk cell
  # nearest to the domain's cells, so that every change of domain in a chain goes to core_clk, the clock that
  # the constraints bound against each of the other three. A chain still starts on core_clk: a small domain at
  # the head put a 2 mm wire between its scan input and the domain (align_dac_reg/SCD, -1.606 ns after the tree).
  set die_width [[$block getDieArea] xMax]
  set heads [dict create]
  set centers [dict create]
  foreach domain [dict keys $domains] {
    if {$domain eq "core_clk"} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach entry [dict get $domains $domain] {
      lassign [center [$block findInst [lindex $entry 2]]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength [dict get $domains $domain]]
    dict set centers $domain [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set chain [expr {min($chain_count - 1, int($sum_x / $count * $chain_count / $die_width))}]
    while {[dict exists $heads $chain]} { set chain [expr {($chain + 1) % $chain_count}] }
    dict set heads $chain $domain
  }
  set order [lsearch -all -inline -exact -index 1 $order core_clk]
  foreach chain [lsort -integer [dict keys $heads]] {
    set domain [dict get $heads $chain]
    set members [list]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $domain]]] {
      lappend members [list [lindex $entry 2] $domain]
    }
    # The domain's last cell feeds a lockup latch, so it must not be a synchronizer's first stage either: one
    # run ended dac_clk's segment on u_align_sync's toggle synchronizer, whose first stage then fed the latch.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [first_stage [$block findInst [lindex $members $end 0]]]} { incr end -1 }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
    # The domain follows the chosen core_clk cell, and at least one core_clk cell of the chain follows it.
    lassign [dict get $centers $domain] center_x center_y
    set first [expr {$chain * $length}]
    set last [expr {min([llength $order], $first + $length - [llength $members]) - 2}]
    if {$last < $first} { error "scan: $domain has more cells than its chain can take" }
    set best $first
    set best_distance inf
    for {set at $first} {$at <= $last} {incr at} {
      # The chosen cell feeds the lockup latch into the domain, so it is no first stage.
      if {[first_stage [$block findInst [lindex $order $at 0]]]} continue
      lassign [center [$block findInst [lindex $order $at 0]]] x y
      set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$distance < $best_distance} {
        set best $at
        set best_distance $distance
      }
    }
    set order [linsert $order [expr {$best + 1}] {*}$members]
    puts "scan: $domain joins chain $chain after [lindex $order $best 0],\
      [format %.0f [expr {$best_distance / [$block getDbUnitsPerMicron]}]] um from the domain's centre"
  }
}
set tie_master [$db findMaster sg13g2_tiehi]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set gate_master [$db findMaster sg13g2_and2_1]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# A lockup latch is open while its clock is low, so a shift across domains moves on the launching clock's
# falling edge and the tree skew between the domains can't break hold.
proc lockup {name from} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  set tie [odb::dbInst_create $block $::tie_master ${name}_tie]
  set high [odb::dbNet_create $block ${name}_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect [output_net $from Q]
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  lassign [center $from] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $latch
}

set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set cells [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # The last cell feeds scan_out, so it must not be a synchronizer's first stage.
  set last [expr {[llength $cells] - 1}]
  while {$last > 0 && [first_stage [$block findInst [lindex $cells $last 0]]]} { incr last -1 }
  set cells [concat [lreplace $cells $last $last] [list [lindex $cells $last]]]

  # At the top a chain ends on a lane's scan input, which the RTL joins to the chain's scan_in port.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set lane_input ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set lane_input $iterm }
  }
  if {$lane_input ne ""} {
    $lane_input disconnect
    set destination "[[$lane_input getInst] getName]/[[$lane_input getMTerm] getName]"
  } else {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set destination "scan_out\[$chain\]"
  }
  puts $report "chain $chain: scan_in\[$chain\] -> $destination"

  set previous ""
  set lockups 0
  foreach entry $cells {
    lassign $entry name domain
    set inst [$block findInst $name]
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      set latch [lockup "scan_lockup_${chain}_$lockups" [$block findInst [lindex $previous 0]]]
      set net [output_net $latch Q]
      puts $report "  [$latch getName] sg13g2_dllrq_1 [lindex $previous 1]"
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    puts $report "  $name [[$inst getMaster] getName] $domain"
    set net [output_net $inst Q]
    set previous $entry
  }

  if {$lane_input ne ""} {
    # Crossing into the lane always takes a lockup latch, since the lane's tree is balanced on its own.
    set latch [lockup "scan_lockup_${chain}_$lockups" [$block findInst [lindex $previous 0]]]
    puts $report "  [$latch getName] sg13g2_dllrq_1 [lindex $previous 1]"
    incr lockups
    $lane_input connect [output_net $latch Q]
  } else {
    # The scan output is tied low in the RTL, so its tie cell gives way to the chain.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
          $iterm disconnect
          if {[llength [lsearch -all -inline -not [lmap i [$inst getITerms] {$i getNet}] NULL]] == 0} {
            odb::dbInst_destroy $inst
          }
        }
      }
      if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }

    # The chain reaches scan_out through an AND with scan_en, so the port stays low in functional mode.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    lassign [center [$block findInst [lindex $previous 0]]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $scan_out connect $gated
    puts $report "  scan_out_gate_$chain sg13g2_and2_1 scan_en"
  }
  puts $report "  length [llength $cells] flops, $lockups lockup latches"
  if {$lane_input ne ""} {
    # The lane's own chain carries on to the scan output port, which the RTL joins to the lane.
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        puts $report "  then [[$iterm getInst] getName]/[[$iterm getMTerm] getName] -> scan_out\[$chain\]"
      }
    }
  }
  puts "scan: chain $chain has [llength $cells] flops and $lockups lockup latches"
}
close $report
