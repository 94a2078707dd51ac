source signoff/scripts/load_timing.tcl

# SLACK
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set ends [sta::endpoint_violation_count $side]
  puts [format "FLAT %s %.4f %.4f %d" $name [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $ends]
}

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
puts "FLAT done"
