# OUTLINE
# The four lanes stand abreast along the south edge with 30 um channels and a 45 um strip below them for the
# dac_clk trunk, the DAC nets and the lanes' south-side nets on their way to a channel. The top band above them
# holds the top's macros and logic. With 20 um channels and a 30 um strip, a lane whose abstract grew 3.5 um into
# its channels left 79 overflowed edges in global routing, most of them in the strip (runs/top_rebuild.rst).
set db [ord::get_db]
set block [ord::get_db_block]
set lane_master [$db findMaster dpd_lane]
if {$lane_master eq "NULL"} { error "the dpd_lane abstract is not loaded" }
set lane_width  [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# Lane origins sit on the Metal2 and Metal4 track pitch in x and on the row height in y, so that the lanes' pins
# fall on the top's tracks and the rows below and beside them line up with the lanes' own.
set x_pitch 0.48
set row_height 3.78
set channel 30.0
set south_strip 45.0
set core_margin 10.0

# The die is as wide as the row of lanes with its channels, the core margins and 10 um to spare at each end.
set die_width [expr {ceil((4 * $lane_width + 3 * $channel + 2 * $core_margin + 20.0) / 10.0) * 10.0}]
set lane_y0 [expr {round($south_strip / $row_height) * $row_height}]

# BAND HEIGHT
# The band takes the top's macros with their halos and the top's cells at the final utilization, after the
# growth that repair and the clock tree bring. The die height follows from the band.
set macro_halo_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$master eq $lane_master} continue
  if {[$master isBlock]} {
    set macro_halo_area [expr {$macro_halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set growth 1.20

# With the fine delay's datapath at 0.58, global routing overflowed over the fitter and detoured nets by millimetres.
set band_utilization 0.50
set core_width [expr {$die_width - 2 * $core_margin}]
set band_area [expr {$cell_area * $growth / $band_utilization + $macro_halo_area}]
set band_height [expr {ceil($band_area / $core_width / $row_height) * $row_height}]
set die_height [expr {ceil(($lane_y0 + $lane_height + $channel + $band_height + $core_margin) / $row_height) * $row_height}]
set size_report [open $build/floorplan_size.txt w]
puts $size_report [format "lane            %.2f x %.2f um" $lane_width $lane_height]
puts $size_report [format "top cells       %.0f um2 after scan swap, buffers removed" $cell_area]
puts $size_report [format "top macros      %.0f um2 with %.0f um halos" $macro_halo_area $macro_halo]
puts $size_report [format "band area       %.0f um2 = cells x %.2f / %.2f + macros" $band_area $growth $band_utilization]
puts $size_report [format "band height     %.2f um over a core width of %.0f um" $band_height $core_width]
puts $size_report [format "die             %.2f x %.2f um" $die_width $die_height]
close $size_report
puts [exec cat $build/floorplan_size.txt]

# The row of lanes is centred, so the channel between lanes 1 and 2 lies on the centre line under dac_clk.
set lane_step [expr {round(($lane_width + $channel) / $x_pitch) * $x_pitch}]
set lane_x0 [expr {round(($die_width - 3 * $lane_step - $lane_width) / 2 / $x_pitch) * $x_pitch}]
if {$lane_x0 + 3 * $lane_step + $lane_width > $die_width - $core_margin} {
  error "four lanes of [format %.2f $lane_width] um do not fit in a die of $die_width um"
}
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source flow/tracks.tcl

set core [$block getCoreArea]
set core_top   [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]
set centre [expr {$die_width / 2.0}]

# LANES
# All four stand in R0, from lane 0 at the west end.
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  if {![regexp {u_lane([0-3])$} [$inst getName] -> index]} { error "unexpected lane instance [$inst getName]" }
  dict set lanes $index $inst
}
if {[dict size $lanes] != 4} { error "expected four dpd_lane instances, found [dict size $lanes]" }
foreach index {0 1 2 3} {
  set x [expr {$lane_x0 + $index * $lane_step}]
  place_macro -macro_name [[dict get $lanes $index] getName] -location [list $x $lane_y0] -orientation R0
}

# TOP MACROS
# They stand against the north edge in R0, so their pin edges face south onto the logic that uses them. The P
# matrix pair lies west of the centre line above the fitter, the predistorter buffer east of it, and the feedback
# buffer at the east end beside the feedback pins. The 100 um gap on the centre line carries the core_clk trunk.
set gap 100.0
set y_pitch 0.42
proc top_macro {block role} {
  set found [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${role}(\[./\]|$)" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one macro for $role, found [llength $found]" }
  return [lindex $found 0]
}
proc macro_width {inst} { return [ord::dbu_to_microns [[$inst getMaster] getWidth]] }
proc macro_height {inst} { return [ord::dbu_to_microns [[$inst getMaster] getHeight]] }
proc snap_down {value pitch} { return [expr {floor($value / $pitch) * $pitch}] }
proc snap_up {value pitch} { return [expr {ceil($value / $pitch) * $pitch}] }

set pmat_re [top_macro $block u_pmat_re]
set pmat_im [top_macro $block u_pmat_im]
set pdcap   [top_macro $block u_pdcap]
set fbcap   [top_macro $block u_fbcap]

set pmat_im_x [snap_down [expr {$centre - $gap / 2 - [macro_width $pmat_im]}] $x_pitch]
set pmat_re_x [snap_down [expr {$pmat_im_x - 2 * $macro_halo - [macro_width $pmat_re]}] $x_pitch]
set pdcap_x   [snap_up [expr {$centre + $gap / 2}] $x_pitch]
set fbcap_x   [snap_down [expr {$core_right - [macro_width $fbcap]}] $x_pitch]
foreach {inst x} [list $pmat_re $pmat_re_x $pmat_im $pmat_im_x $pdcap $pdcap_x $fbcap $fbcap_x] {
  set y [snap_down [expr {$core_top - [macro_height $inst]}] $y_pitch]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# The halo leaves the channels between the lanes plain, so that no logic is drawn a millimetre away from the
# band (with 30 um channels and a 10 um halo, global placement put fitter registers there and legalization
# failed), and keeps rows in the strip below the lanes for the dac_clk trunk, the DAC repeaters and align_sync.
cut_rows -halo_width_x [expr {max($macro_halo, $channel / 2)}] -halo_width_y $macro_halo

# FENCES
# A fence holds its members at half density or less, in whole rows (four at least) from the first row edge at or
# above y_low. Given both y edges, it is widened about its centre to the same density.
set core_bottom [ord::dbu_to_microns [$core yMin]]
proc fence {name members x_low x_high y_low {y_high ""}} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set y_low [expr {$::core_bottom + ceil(($y_low - $::core_bottom) / $::row_height - 0.001) * $::row_height}]
  if {$y_high eq ""} {
    set rows [expr {max(4, int(ceil(2.0 * $area / ($x_high - $x_low) / $::row_height)))}]
    set y_high [expr {$y_low + $rows * $::row_height}]
  } else {
    set x_centre [expr {($x_low + $x_high) / 2.0}]
    set half [expr {max(($x_high - $x_low) / 2.0, $area / ($y_high - $y_low))}]
    set x_low  [snap_down [expr {$x_centre - $half}] $::x_pitch]
    set x_high [snap_up [expr {$x_centre + $half}] $::x_pitch]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
    [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
  foreach inst $members { $region addInst $inst }
  puts [format "fence %s: %d cells, %.0f um2 in %.1f to %.1f by %.1f to %.1f um" \
    $name [llength $members] $area $x_low $x_high $y_low $y_high]
}

# Each lane's register slice, lane bus stage and tap registers sit in a strip of the band right above the lane.
# They are the cells on the lane's own signal nets, where a cell on the nets of two lanes stays free, and the
# flops of the crossbar slice that feeds the lane, whose skid buffer hangs on the lane's in_ready.
set band_bottom [expr {$lane_y0 + $lane_height + $channel}]
set owners [dict create]
dict for {index lane} $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    if {[regexp {^(core_clk|dac_clk|core_rst_n|dac_rst_n|scan_)} [[$iterm getMTerm] getName]]} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] isBlock]} continue
      dict set owners [$inst getName] $index 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_xbar\.g_slice\\?\[([0-3])\\?\]\.} [$inst getName] -> index]} { dict set owners [$inst getName] $index 1 }
}
set lane_members [dict create 0 {} 1 {} 2 {} 3 {}]
dict for {name indices} $owners {
  if {[dict size $indices] == 1} { dict lappend lane_members [lindex [dict keys $indices] 0] [$block findInst $name] }
}
foreach index {0 1 2 3} {
  set x [expr {$lane_x0 + $index * $lane_step}]
  fence lane${index}_boundary [dict get $lane_members $index] $x [expr {$x + $lane_width}] $band_bottom
}

# align_sync and the dac_clk reset synchronizer stand in the two rows of the strip under the channel between
# lanes 1 and 2, next to the dac_clk pin.
set align_members [list]
foreach inst [$block getInsts] {
  if {[regexp {^(u_align_sync|u_dac_reset_sync)[./]} [$inst getName]]} { lappend align_members $inst }
}
set strip_top [expr {$lane_y0 - $macro_halo}]
set strip_bottom $core_bottom
set strip_rows [expr {floor(($strip_top - $strip_bottom) / $row_height) * $row_height}]
fence align_sync $align_members [expr {$centre - $channel}] [expr {$centre + $channel}] \
  $strip_bottom [expr {$strip_bottom + $strip_rows}]

# PINS
# Encoders on the west edge and feedback on the east edge, both within the top band. Each lane's DAC port leaves
# the south edge under that lane's DAC column, and dac_clk enters at the south middle, in the channel between
# lanes 1 and 2. AHB, resets and test pins take the north edge west of the macros, and core_clk enters in the gap.
set band_top    [expr {$die_height - 20.0}]
set_io_pin_constraint -pin_names [get_ports enc*] -region "left:$band_bottom-$band_top"
set_io_pin_constraint -pin_names [get_ports {fb_data* fb_valid fb_clk}] -region "right:$band_bottom-$band_top"

# The top's DAC pins span the same x range as the lane's own DAC pins, so the nets drop straight down the strip.
set dac_left $lane_width
set dac_right 0.0
foreach mterm [$lane_master getMTerms] {
  if {![string match dac_data* [$mterm getName]] && [$mterm getName] ne "dac_valid"} continue
  set box [$mterm getBBox]
  set dac_left  [expr {min($dac_left, [ord::dbu_to_microns [$box xMin]])}]
  set dac_right [expr {max($dac_right, [ord::dbu_to_microns [$box xMax]])}]
}
if {$dac_left >= $dac_right} { error "the dpd_lane abstract has no DAC pins" }
foreach index {0 1 2 3} {
  set x [expr {$lane_x0 + $index * $lane_step}]
  set_io_pin_constraint -pin_names [get_ports "dac${index}_data* dac${index}_valid"] \
    -region "bottom:[expr {$x + $dac_left}]-[expr {$x + $dac_right}]"
}

set north_pins [get_ports {ahb_* irq hclk hresetn core_rst_n dac_rst_n fb_rst_n scan_*}]
set_io_pin_constraint -pin_names $north_pins -region "top:20-[expr {$pmat_re_x - 20.0}]"

# place_pins moves pins that were placed before it, so the clock pins go in afterwards, in the spans it leaves free.
set clock_span "[expr {$centre - $gap / 2}]-[expr {$centre + $gap / 2}]"
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 \
  -exclude top:$clock_span -exclude bottom:$clock_span \
  -group_pins [get_ports enc0_tdata*] -group_pins [get_ports enc1_tdata*] \
  -group_pins [get_ports ahb_haddr*] -group_pins [get_ports ahb_hwdata*] -group_pins [get_ports ahb_hrdata*] \
  -group_pins [get_ports fb_data*] \
  -group_pins [get_ports dac0_data*] -group_pins [get_ports dac1_data*] \
  -group_pins [get_ports dac2_data*] -group_pins [get_ports dac3_data*]
place_pin -pin_name core_clk -layer Metal4 -location [list $centre $die_height] -pin_size {0.4 2.0} -placed_status
place_pin -pin_name dac_clk -layer Metal4 -location [list $centre 0.0] -pin_size {0.4 2.0} -placed_status
