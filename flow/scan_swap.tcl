# SCAN TWINS
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# A reset synchronizer is a flop whose reset pin hangs on a reset port itself. It keeps its plain flop, so that
# no shift pattern can release a reset.
proc on_reset_port {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

set swapped 0
set kept [list]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  if {[on_reset_port $inst]} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set connections [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

set report [open $build/scan_swap.txt w]
puts $report "scan flops          $swapped"
puts $report "kept as plain flops [llength $kept]"
foreach name [lsort $kept] { puts $report "  $name" }
close $report
puts "scan swap: $swapped flops to scan twins, [llength $kept] reset synchronizer flops kept"
