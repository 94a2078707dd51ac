source flow/load.tcl
read_checkpoint $build/floorplan.odb

# GLOBAL PLACEMENT
# Timing-driven global placement stays off, as it has for scan netlists on IHP. Timing is repaired after it.
# A run that diverges (GPL-0307) is run again by make in a new session with the smaller step that the placer's
# message calls for, set by GPL_MAX_PHI. A second pass in the session that diverged diverged again at once.
proc place_globally {args} {
  if {[info exists ::env(GPL_MAX_PHI)]} { lappend args -max_phi_coef $::env(GPL_MAX_PHI) }
  global_placement {*}$args -density $::place_density -routability_driven -pad_left 1 -pad_right 1
}
place_globally

if {$level eq "dpd_top"} {
  # Global placement sees a fence only through a group, and with the top's thin fences as groups it diverged
  # (GPL-0307). So each fence's members are drawn into it from where the first pass put them and held there
  # while the rest is placed again around them. The legalizer then spreads them inside their fences.
  set held [list]
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach inst [$region getRegionInsts] {
      set master [$inst getMaster]
      lassign [$inst getLocation] x y
      set x [expr {max([$box xMin], min($x, [$box xMax] - [$master getWidth]))}]
      set y [expr {max([$box yMin], min($y, [$box yMax] - [$master getHeight]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  place_globally -skip_initial_place
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# The groups of the lane's pin bands steer global placement only, because the detailed placer crashes on a group
# with cell padding. Their regions still hold the members in the bands.
foreach group [[ord::get_db_block] getGroups] { odb::dbGroup_destroy $group }

# SCAN CHAINS
source flow/scan_stitch.tcl
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
write_db $build/global_place.odb
