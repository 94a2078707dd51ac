source flow/load.tcl
read_checkpoint $build/global_place.odb

# PORT BUFFERS
# At the top every switching port gets its own buffer beside the pin, and sg13g2_buf_1 is barred from repair,
# because its fanout chains on the reset nets reached slews of 1.5 ns across the band. The lane keeps the settings
# that it was hardened with.
# The top also takes the flow's own slew limit of 1.2 ns, as routing does, from here on: setup repair left a
# sg13g2_o21ai_1 (the kit's only size) driving 800 um of wire (0.143 pF) to the lag search's best register at
# 2.18 ns of slew, under the library's limit, and the electrical repair did not buffer it.
if {$level eq "dpd_top"} {
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
  set_dont_use [concat $dont_use sg13g2_buf_1]
  set_max_transition 1.2 [current_design]
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# The top's utilization counts the four lanes, which fill most of its core, so its repair may go further.
set repair_limit [expr {$level eq "dpd_top" ? 95 : 85}]
# Both corners are loaded, so sizing for setup at slow is checked against the fast corner's limits too.
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_limit

# BUFFER CHAINS
# Setup repair can string dozens of sg13g2_buf_2 one after another along a long wire, each about 0.12 ns. Every
# chain of three or more at the top is removed, and the electrical repair below buffers the wire again.
proc rebuffer_chains {minimum} {
  set next [dict create]
  set has_previous [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set loads [list]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set has_previous [[lindex $loads 0] getName] 1
    }
  }
  set members [list]
  dict for {head following} $next {
    if {[dict exists $has_previous $head]} continue
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    if {[llength $chain] >= $minimum} { lappend members {*}$chain }
  }
  return $members
}
if {$level eq "dpd_top"} {
  set chained [rebuffer_chains 3]
  puts "buffer chains: [llength $chained] buffers removed"
  if {[llength $chained] > 0} { remove_buffers {*}$chained }
}

# Timing repair and legalization move drivers away from their loads, so slew and fanout are repaired again.
repair_design
# At the top the chains' removal and the electrical repair leave paths that setup repair had fixed (the lag
# search's compare read -0.944 ns on a gate driving 0.143 pF at 2.18 ns of slew), so setup is repaired once more
# before legalization, with sg13g2_buf_1 still barred.
if {$level eq "dpd_top"} {
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_limit
}
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
stage_report place
save_image -width 1200 $build/place.png
write_db $build/place.odb
write_def $build/place.def
