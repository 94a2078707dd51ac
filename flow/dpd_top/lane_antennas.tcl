# Antenna diodes at the lanes' edges, before global routing.
#
# The lane's abstract carries no antenna areas, so the top's antenna repair cannot see the gates inside a lane
# that a top net reaches, nor weigh a lane output's diffusion against the top gates that it drives. A net across
# the lane's edge can thus break the antenna rule in the GDS while check_antennas passes. Each lane input gets
# an sg13g2_antennanp beside its pin, and each top gate that a lane output drives gets one beside it. Clock nets
# are left out: their drivers are the tree's buffers and their load is timed to the picosecond.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_diode]
if {$diode eq "NULL"} { error "antenna diode $antenna_diode is not in the libraries" }

proc lane_antenna_clock {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] eq "CLOCK" || [string match *clk* [$mterm getName]]}]
}

proc lane_antenna_place {block diode net x y} {
  set name "lane_antenna_[incr ::lane_antenna_count]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set ::lane_antenna_target($name) [list $x $y]
}

set ::lane_antenna_count 0
set beside_inputs 0
set beside_loads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dpd_lane"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lane_antenna_clock $iterm]} continue
    set type [[$iterm getMTerm] getIoType]
    if {$type eq "INPUT"} {
      set box [$iterm getBBox]
      lane_antenna_place $block $diode $net [$box xCenter] [$box yCenter]
      incr beside_inputs
    } elseif {$type eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] getName] eq "dpd_lane"} continue
        set box [$load getBBox]
        lane_antenna_place $block $diode $net [$box xCenter] [$box yCenter]
        incr beside_loads
      }
    }
  }
}
puts "lane antennas: $beside_inputs beside lane inputs, $beside_loads beside gates that lanes drive"
if {$beside_inputs == 0} { error "no lane input found for antenna diodes" }

detailed_placement
check_placement -verbose
global_connect

# Legalization moves each diode to the nearest free site; the distance from its pin or gate is reported.
set farthest 0.0
set beyond 0
foreach {name target} [array get ::lane_antenna_target] {
  set box [[$block findInst $name] getBBox]
  lassign $target x y
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [ord::dbu_to_microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 20.0} { incr beyond }
}
puts [format "lane antennas: farthest %.1f um from its pin or gate, %d beyond 20 um" $farthest $beyond]
