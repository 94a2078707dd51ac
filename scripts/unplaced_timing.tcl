# UNPLACED TIMING
# The netlist keeps the buffers that ABC adds and has no wires, so its slack ranks logic depth and reads about
# 1 to 2 ns below that of the placed and repaired flow.
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $out/synth.v
link_design $::env(TOP)

set clock_port [get_ports -quiet clk]
if {[llength $clock_port] == 0} { set clock_port [get_ports core_clk] }
create_clock -name core_clk -period 7.407 $clock_port
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports -quiet {clk rst_n core_clk core_rst_n}]]
report_wns
report_tns

# ENDPOINT FAMILIES
# Endpoints are grouped by register name without bit indices, each with its count and worst slack under 2 ns.
set families {}
foreach path [find_timing_paths -path_group core_clk -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 2.0] {
  set pin [get_full_name [$path pin]]
  regsub -all {\[[0-9]+\]} $pin {} family
  regsub {(_reg)?/D$} $family {} family
  if {![info exists count($family)]} {
    set count($family) 0
    set worst($family) [$path slack]
    set worst_pin($family) $pin
    lappend families $family
  }
  incr count($family)
}
set report [open $out/families.txt w]
foreach family $families {
  puts $report [format "%-40s %5d %8.3f" $family $count($family) [expr {$worst($family) * 1e9}]]
}
close $report

set report [open $out/paths.txt w]
close $report
foreach family $families {
  report_checks -to [get_pins $worst_pin($family)] -path_delay max -fields {fanout} >> $out/paths.txt
}
