set level  $::env(LEVEL)
set build  $::env(BUILD)
set sdc    $::env(SDC)
set threads 6
if {$level eq "dpd_top"} {
  set threads 8
}
set seed    1

# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set tech_lef $platform/lef/sg13g2_tech.lef
set lefs [list $platform/lef/sg13g2_stdcell.lef]
foreach master $sram_masters { lappend lefs $sram_dir/lef/$master.lef }

# The kit ships the SRAMs' fast view at -55 C only, so the fast corner pairs it with the -40 C cells.
set corners {slow fast}
set corner_lib(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_lib(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set corner_lib(typ)  [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  lappend corner_lib(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend corner_lib(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  lappend corner_lib(typ)  $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

# The top reads the lane as a hardened block through its own views.
set lane_views $::env(LANE_VIEWS)
if {$level eq "dpd_top"} {
  lappend lefs $lane_views/dpd_lane.lef
  foreach corner {slow fast typ} { lappend corner_lib($corner) $lane_views/dpd_lane_$corner.lib }
}

# SYNTHESIS
set clock_period_ps 7407
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp}
set tie_high {sg13g2_tiehi L_HI}
set tie_low  {sg13g2_tielo L_LO}

# FLOORPLAN
set site CoreSite
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
if {$level eq "dpd_top"} {
  set signal_layers Metal2-TopMetal1
  set top_signal_layer TopMetal1
}
set macro_halo 10.0

# PLACEMENT
set place_density 0.62
set setup_margin 0.0

# CLOCK TREE
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set hold_margin 0.05
# The top's hold repair runs on estimated wires ahead of detailed routing and of the diodes at the lanes' edges,
# and its routed top read hold 0.26 ns worse at the end of routing than after the repair (runs/top_routed.rst).
if {$level eq "dpd_top"} {
  set hold_margin 0.12
}

# ROUTING
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp

# FINISHING
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
