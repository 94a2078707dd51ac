source signoff/scripts/load_timing.tcl

# CLOCK NETWORK PINS
# Every pin that carries a clock, from the source ports through buffers and gates to the register and macro pins.
set file [open $::env(OUTPUT) w]
puts $file "pin,cell,slew_ns"
set pins 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $file [join [list [get_full_name $source] port [get_property $source slew_max]] ,]
    incr pins
  }
}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $file [join [list [get_full_name $pin] $cell [get_property $pin slew_max]] ,]
  incr pins
}
close $file
puts "SLEW pins $pins"
puts "SLEW done"
