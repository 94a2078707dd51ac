# The lane's Liberty view gives the latency from its clock pins to its flops as min and max clock tree paths.
proc lane_latency {lib pin} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set body [string range $text $start [expr {$start + 1500}]]
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $body -> low] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $body -> high]} {
    error "no clock tree path for $pin in $lib"
  }
  return [list $low $high]
}
