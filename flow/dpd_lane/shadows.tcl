# MACRO SHADOWS
# The macros block Metal1 to Metal4 over their whole area and Metal5 runs east-west, so a net between two bands of
# the macro column, or between a band and the logic north of the column, must run around the column's east end.
# The global router does not find that detour across the 700 um width and overflows over the macro instead. A first
# global route names those nets, and each cell on them that no band holds is moved just east of the column at its
# own height, where the detour is short.
set block [ord::get_db_block]
set macro_boxes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set sorted_boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $macro_boxes]
set core_x_um [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set column_east 0
foreach box $macro_boxes { set column_east [expr {max($column_east, [$box xMax])}] }
set column_east [expr {$column_east + [ord::microns_to_dbu $macro_halo]}]

# DETOUR CAPACITY
# Every net between two bands, or between a band and the logic north of the column, runs round the column's east end
# (the macro clock leaves among them), so global routing keeps less reserve on the lower layers in that strip.
set mouth_east [expr {$column_east + [ord::microns_to_dbu 80.0]}]
set mouth_north [expr {[[lindex $sorted_boxes end] yMax] + [ord::microns_to_dbu 60.0]}]
set mouth [list [ord::dbu_to_microns $column_east] [ord::dbu_to_microns [[$block getCoreArea] yMin]] \
  [ord::dbu_to_microns $mouth_east] [ord::dbu_to_microns $mouth_north]]
set_global_routing_region_adjustment $mouth -layer Metal2 -adjustment 0.3
set_global_routing_region_adjustment $mouth -layer Metal3 -adjustment 0.2

# A point west of the column end lies in the band above as many macros as there are below it. East of it, no
# macro is in the way.
proc shadow_zone {x y} {
  if {$x >= $::column_east} { return east }
  set zone 0
  foreach box $::macro_boxes {
    if {[$box yMax] <= $y} { incr zone }
  }
  return $zone
}

# Zone of a pin, for a macro pin the band that its edge faces.
proc pin_zone {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set macro [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] + [$box yMax] > [$macro yMin] + [$macro yMax]} {
      return [shadow_zone $x [expr {[$macro yMax] + 1}]]
    }
    return [shadow_zone $x [expr {[$macro yMin] - 1}]]
  }
  set box [$inst getBBox]
  return [shadow_zone [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# STRAY CELLS
# The tree builder and the resizer put buffers where the wire would cross a macro, and legalization drops them
# into a band. A cell in a band that no band holds and that shares no net with anything in that band is moved to
# the side that most of its pins are on, next to the macro that it was dropped beside. Chains of buffers take a
# few passes.
set west_edge [ord::microns_to_dbu $core_x_um]
set strays 0
for {set pass 0} {$pass < 4} {incr pass} {
  set moved_this_pass 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set zone [shadow_zone [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$zone eq "east" || $zone == 0 || $zone == [llength $macro_boxes]} continue
    set counts [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} { dict incr counts [pin_zone $other] }
      }
    }
    if {[dict size $counts] == 0 || [dict exists $counts $zone]} continue
    set target [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set x [$box xMin]
    if {$target eq "east"} {
      set x [expr {$column_east + [ord::microns_to_dbu 10.0]}]
      set y [$box yMin]
    } elseif {$target > $zone} {
      set y [expr {[[lindex $sorted_boxes [expr {$zone}]] yMax] + [ord::microns_to_dbu [expr {$macro_halo + 5.0}]]}]
    } else {
      set y [expr {[[lindex $sorted_boxes [expr {$zone - 1}]] yMin] - [ord::microns_to_dbu [expr {$macro_halo + 10.0}]]}]
    }
    $inst setLocation $x $y
    incr moved_this_pass
  }
  incr strays $moved_this_pass
  if {$moved_this_pass == 0} break
}
puts "macro shadows: $strays stray cells moved out of the bands"
set_placement_padding -global -left 1 -right 1
detailed_placement

# OVERFLOW OVER THE MACROS
# Moving cells can draw other nets across the column, so the route and the moves repeat. Clock nets and the tree's
# own cells stay where the tree put them.
proc clocked {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

for {set round 1} {$round <= 4} {incr round} {
  file delete $build/route_shadows.rpt
  global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $build/route_shadows.rpt
  set overflow_nets [dict create]
  if {[file exists $build/route_shadows.rpt]} {
    set report [open $build/route_shadows.rpt]
    foreach {line sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $report]] {
      foreach source [split [string trim $sources]] { dict set overflow_nets [string range $source 4 end] 1 }
    }
    close $report
  }

  set moves [dict create]
  set stuck [list]
  foreach name [dict keys $overflow_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set zones [dict create]
    set movable [list]
    set band ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        # A macro pin lies just inside the macro's edge, so it counts in the band that the edge faces.
        set box [$iterm getBBox]
        set macro [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] + [$box yMax] > [$macro yMin] + [$macro yMax]} {
          set zone [shadow_zone $x [expr {[$macro yMax] + 1}]]
        } else {
          set zone [shadow_zone $x [expr {[$macro yMin] - 1}]]
        }
        dict set zones $zone 1
        if {$zone ne "east" && $zone > 0 && $zone < [llength $macro_boxes]} { set band $zone }
        continue
      } else {
        set box [$inst getBBox]
        if {[$inst getRegion] eq "NULL" && [$inst getPlacementStatus] eq "PLACED" && ![clocked $inst]} { lappend movable $inst }
      }
      dict set zones [shadow_zone [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict set zones [shadow_zone [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 1
    }
    if {[dict size $zones] < 2} continue
    set moved 0
    foreach inst $movable {
      set box [$inst getBBox]
      if {[$box xMin] < $column_east} {
        dict set moves [$inst getName] [list $inst $band]
        set moved 1
      }
    }
    if {!$moved} { lappend stuck [$net getName] }
  }

  dict for {name move} $moves {
    lassign $move inst band
    set y [[$inst getBBox] yMin]
    if {$band ne ""} {
      # a cell on a band's macro pin goes to the band's mouth, so that its net leaves the band eastward
      set y [expr {([[lindex $sorted_boxes [expr {$band - 1}]] yMax] + [[lindex $sorted_boxes $band] yMin]) / 2}]
    }
    puts "macro shadows: $name ([[$inst getMaster] getName]) from [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns $y]"
    $inst setLocation [expr {$column_east + [ord::microns_to_dbu 10.0]}] $y
  }
  puts "macro shadows: round $round, [dict size $overflow_nets] nets overflow, [dict size $moves] cells moved east of\
    the column, [llength $stuck] nets left across: $stuck"
  if {[dict size $moves] == 0} break

  set_placement_padding -global -left 1 -right 1
  detailed_placement
}

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
