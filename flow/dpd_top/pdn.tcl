# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails reach TopMetal1 straps through via stacks, as in the lane. TopMetal2 straps run east to west over
# the whole die and are the top's supply pins. They cross the lanes' TopMetal1 pins and the top's TopMetal1 straps.
# The TopMetal1 pairs are spaced so that every sixteenth pair falls in a lane channel, since the pairs there are
# the only metal that joins the strip below the lanes, the lanes and the top band for each net. The lane step is a
# multiple of 0.48 um, so a sixteenth of it stays on the manufacturing grid.
set lane_x [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "dpd_lane"} { lappend lane_x [ord::dbu_to_microns [[$inst getBBox] xMin]] }
}
set lane_x [lsort -real $lane_x]
set lane_width [ord::dbu_to_microns [[[ord::get_db] findMaster dpd_lane] getWidth]]
set lane_step [expr {[lindex $lane_x 1] - [lindex $lane_x 0]}]
set strap_width 2.2
set strap_spacing 4.0
set strap_pitch [expr {$lane_step / 16.0}]
set channel_centre [expr {[lindex $lane_x 0] + $lane_width + ($lane_step - $lane_width) / 2.0}]
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set strap_offset [expr {round(100 * fmod($channel_centre - $core_left - $strap_width - $strap_spacing / 2.0, $strap_pitch)) / 100.0}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 3.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANE GRID
# Each lane brings its own grid up to its TopMetal1 supply pins, so the top only drops vias from its TopMetal2
# straps onto them. The top's own TopMetal1 straps stay off the lanes.
define_pdn_grid -name lane -macro -cells dpd_lane -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# SRAM GRID
# As in the lane: Metal5 stripes cross the SRAMs' Metal4 supply pins and carry them up to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
