# OUTLINE
# The outline is set from the placed area at 56% with macros and halos and a height of 1.2 times the width.
# Cells 459,758 um2 plus three macros with 10 um halos 340,387 um2 give 1,428,830 um2 of core, so the die is
# 1,109.76 um (0.48 um tracks) by 1,330.56 um (3.78 um rows).
set die_width  1109.76
set die_height 1330.56
set core_margin 10.0
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source flow/tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# MACROS
# Every signal pin of the two-port SRAM lies on its bottom edge, so R0 faces the pins south and MX faces them north.
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_height 136.97
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach role {tbl0 tbl1 sfifo} {
    if {[string match "*u_${role}*" [$inst getName]]} { dict lappend macros $role [$inst getName] }
  }
}
foreach role {tbl0 tbl1 sfifo} {
  if {![dict exists $macros $role] || [llength [dict get $macros $role]] != 1} {
    error "expected exactly one $sram_master for u_$role, found [dict get $macros $role]"
  }
}

foreach pin [[[ord::get_db] findMaster $sram_master] getMTerms] {
  if {[$pin getSigType] ne "SIGNAL"} continue
  if {[ord::dbu_to_microns [[$pin getBBox] yMin]] != 0.0} {
    error "$sram_master pin [$pin getName] is off the bottom edge"
  }
}

# The column stands flush with the west edge. From the south: the skew FIFO with its pins north, a band for
# the FIFO registers, table 1 with its pins north, the band of table registers, table 0 with its pins south. The
# ingress, mapper and shaper fill the north band and the predistorter arithmetic the east column beside them.
# A band is open only at its east end, because the macros block Metal1 to Metal4 and Metal5 runs east-west. Every
# net that leaves a band passes that mouth on Metal3 and Metal5, about 3.2 tracks per um after the layer
# adjustments. The bands are sized for 75% of that with the 359 and 196 nets that left them after the tree.
set fifo_band 65.0
set predistorter_band 130.0
set sfifo_y $core_y
set tbl1_y  [expr {$sfifo_y + $sram_height + 2 * $macro_halo + $fifo_band}]
set tbl0_y  [expr {$tbl1_y + $sram_height + 2 * $macro_halo + $predistorter_band}]
place_macro -macro_name [dict get $macros sfifo] -location [list $core_x $sfifo_y] -orientation MX
place_macro -macro_name [dict get $macros tbl1]  -location [list $core_x $tbl1_y]  -orientation MX
place_macro -macro_name [dict get $macros tbl0]  -location [list $core_x $tbl0_y]  -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PIN BANDS
# The macros block Metal2 to Metal4, so a band between them is reached only around their east ends, a wall that
# the placer does not see. Each band is a fence that holds only the cells on the nets of its macros' signal pins,
# to keep unrelated logic out of it. The global placer keeps other cells out only of a region that has a group.
proc pin_band {name macro_names y_low y_high} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set x_high [expr {$::core_x + 702.83 + $::macro_halo}]
  odb::dbBox_create $region [ord::microns_to_dbu $::core_x] [ord::microns_to_dbu $y_low] \
    [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
  set members [dict create]
  foreach macro_name $macro_names {
    foreach iterm [[$block findInst $macro_name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      if {[llength [$net getBTerms]] > 0} continue
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {![[$inst getMaster] isBlock]} { dict set members [$inst getName] $inst }
      }
    }
  }
  set group [odb::dbGroup_create $region $name]
  dict for {member inst} $members {
    $region addInst $inst
    $group addInst $inst
  }
  puts "pin band $name: [dict size $members] cells between [format %.1f $y_low] and [format %.1f $y_high] um"
}
pin_band fifo_band [list [dict get $macros sfifo]] [expr {$sfifo_y + $sram_height}] $tbl1_y
pin_band table_band [list [dict get $macros tbl0] [dict get $macros tbl1]] [expr {$tbl1_y + $sram_height}] $tbl0_y

# PINS
# The DAC side leaves from the south edge of the east column, next to the DAC output stage. Every other pin is on
# the north edge, facing the top's band above the lane, with core_clk in its middle.
set east_column_x [expr {$core_x + 702.83 + $macro_halo}]
set dac_pins [get_ports {dac_clk dac_rst_n align_dac dac_data[*] dac_valid}]
set north_pins [list]
foreach port [get_ports *] {
  if {[lsearch -exact $dac_pins $port] < 0 && [get_name $port] ne "core_clk"} { lappend north_pins $port }
}
set_io_pin_constraint -pin_names $dac_pins -region "bottom:[expr {$east_column_x + 20}]-[expr {$die_width - 20}]"
set_io_pin_constraint -pin_names $north_pins -region "top:20-[expr {$die_width - 20}]"
place_pin -pin_name core_clk -layer Metal4 -location [list [expr {$die_width / 2}] [expr {$die_height - 1.0}]] \
  -pin_size {0.4 2.0}
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 \
  -group_pins [get_ports in_data*] -group_pins [get_ports lrb_wdata*] -group_pins [get_ports lrb_rdata*] \
  -group_pins [get_ports lrb_addr*] -group_pins [get_ports pd_data*] -group_pins [get_ports dac_data*]
