source signoff/scripts/load_timing.tcl

# The tree is measured without the SDC's on-chip derates, which the timing checks apply to paths.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
set macro_names [lmap inst $macro_cells {get_full_name $inst}]

# REGISTERS
# Flops and latches only, since all_registers also returns the SRAMs' clock pins.
set file [open $::env(OUTPUT) w]
puts $file "pin,kind,clock,arrival_min_ns,arrival_max_ns"
set registers 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string range $name 0 [expr {[string last / $name] - 1}]] in $macro_names} continue
  dict for {clock times} [clock_arrivals $pin] {
    puts $file [join [list [get_full_name $pin] register $clock {*}$times] ,]
    incr registers
  }
}

# MACROS
set macros 0
foreach inst $macro_cells {
  foreach port {A_CLK B_CLK CLK} {
    set pin [get_pins -quiet [get_full_name $inst]/$port]
    if {$pin eq ""} continue
    dict for {clock times} [clock_arrivals $pin] {
      puts $file [join [list [get_full_name $pin] macro $clock {*}$times] ,]
      incr macros
    }
  }
}
# LANE CLOCK PINS
# A hierarchical pin has no arrival of its own, so a lane's core_clk enters where the net inside it first meets a cell.
foreach lane [get_cells -quiet -filter "ref_name == dpd_lane" *] {
  set net [get_nets -quiet [get_full_name $lane]/core_clk]
  if {$net eq "" || $net eq "NULL"} continue
  set entry ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    dict for {clock times} [clock_arrivals $pin] {
      if {$clock eq "core_clk" && ($entry eq "" || [lindex $times 0] < [lindex $entry 0])} { set entry $times }
    }
  }
  if {$entry ne ""} {
    puts $file [join [list [get_full_name $lane]/core_clk lane_pin core_clk {*}$entry] ,]
  }
}

close $file
puts "TREE registers $registers macros $macros"
puts "TREE done"
