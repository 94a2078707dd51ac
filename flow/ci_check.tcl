source flow/load.tcl
read_db $build/global_place.odb
wire_rc
set block [ord::get_db_block]
set failures [list]

# CONSTRAINTS THAT MATCH NOTHING
utl::redirectStringBegin
read_sdc $sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
set unmatched [regexp -all -line {not found|no valid objects|matched no} $messages]
if {$unmatched > 0} { lappend failures "$unmatched SDC references match nothing" }

# UNCONSTRAINED ENDPOINTS
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set messages [utl::redirectStringEnd]
puts -nonewline $messages
foreach {line count what} [regexp -all -inline {There (?:is|are) (\d+) ([^.]*)} $messages] {
  if {$count > 0} { lappend failures "$count $what" }
}

# MACROS
# A macro must be placed and fixed, lie inside the core on the manufacturing grid, and overlap no other macro.
set core [$block getCoreArea]
set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid]}]
set macros [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# SUPPLIES
# Every supply pin must be on a supply net, and the grid must reach every cell once the cells are legal.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
detailed_placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "$net grid: $message" }
}

# VERDICT
if {[llength $failures] > 0} {
  foreach failure $failures { puts "FAIL $failure" }
  exit 1
}
puts "PASS flow checks on [llength $macros] macros, [llength [$block getInsts]] instances"
