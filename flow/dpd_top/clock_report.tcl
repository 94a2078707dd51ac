# Arrivals at the slow corner, with the lanes' flops taken as their pin plus the lane's internal latency range.
source flow/dpd_top/clock_lane_latency.tcl
set lane_lib [lsearch -inline $corner_lib(slow) *dpd_lane_slow.lib]
set report [open $build/cts_clocks.rpt w]
set named [list]
puts $report "clock      registers   first      2%    mean     98%    last   lane flops     skew  (ns, slow)"
foreach clock {core_clk dac_clk fb_clk hclk} {
  set arrivals [list]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property $pin is_hierarchical]} continue
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "dpd_lane" || $cell in $sram_masters || [string match *lgcp* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    lappend named [list [get_full_name $pin] $arrival]
  }
  set named [lsort -real -index 1 $named]
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last  [tcl::mathfunc::max {*}$arrivals]
  set mean  [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
  set lane_range "-"
  if {$clock in {core_clk dac_clk}} {
    lassign [lane_latency $lane_lib $clock] internal_low internal_high
    set lane_first 1e9
    set lane_last 0.0
    foreach index {0 1 2 3} {
      set pin_arrival [get_property [get_pins u_lane$index/$clock] arrival_max_rise]
      set lane_first [expr {min($lane_first, $pin_arrival + $internal_low)}]
      set lane_last  [expr {max($lane_last, $pin_arrival + $internal_high)}]
      puts $report [format "  u_lane%d/%s pin %.3f, flops %.3f to %.3f" $index $clock $pin_arrival \
        [expr {$pin_arrival + $internal_low}] [expr {$pin_arrival + $internal_high}]]
    }
    set lane_range [format "%.3f-%.3f" $lane_first $lane_last]
    set first [expr {min($first, $lane_first)}]
    set last  [expr {max($last, $lane_last)}]
  }
  puts $report [format "%-10s %9d  %6.3f  %6.3f  %6.3f  %6.3f  %6.3f  %-13s  %6.3f" $clock $count \
    [lindex $sorted 0] [lindex $sorted [expr {$count / 50}]] $mean [lindex $sorted [expr {$count * 49 / 50}]] \
    [lindex $sorted end] $lane_range [expr {$last - $first}]]
  puts $report "  earliest [lrange $named 0 2]"
  puts $report "  latest [lrange $named end-2 end]"
  set named [list]
}
puts $report "SRAM clock pins"
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13*"] -filter "name =~ *_CLK"] {
  if {[string match *BIST* [get_full_name $pin]]} continue
  puts $report [format "  %-36s %6.3f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $report
puts [exec cat $build/cts_clocks.rpt]
report_clock_latency >> $build/cts_clocks.rpt
