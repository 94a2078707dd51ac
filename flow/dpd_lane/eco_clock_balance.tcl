# CLOCK BALANCE (the lane's ECO rounds, sourced by flow/eco.tcl after incremental routing starts)
# The routed tree is late where its nets cross the macro column and early behind some clock gates and on
# registers hung on upper levels, which the tree builder could not see before routing. A late branch is fed one
# level higher, and an early branch gets a buffer ahead of it, until the arrivals at slow lie within 0.45 ns.
# A tree is balanced only once its arrivals spread beyond 0.5 ns, the limit that ends the ECO, since a second
# round that moved a tree at 0.461 ns left it at 0.485 ns and setup 0.05 ns worse (runs/lane_closure.rst).

# Whether all of a cell's register arrivals lie past the limit (late) or before it (early).
proc beyond {side limit times} {
  expr {$side eq "late" ? [tcl::mathfunc::min {*}$times] > $limit : [tcl::mathfunc::max {*}$times] < $limit}
}

# The highest tree cells of each late or early branch.
proc branch_tops {side limit} {
  set tops [list]
  dict for {name times} $::tree_below {
    if {![beyond $side $limit $times]} continue
    set parent [expr {[dict exists $::tree_parent $name] ? [dict get $::tree_parent $name] : ""}]
    if {$parent ne "" && [dict exists $::tree_below [$parent getName]] \
      && [beyond $side $limit [dict get $::tree_below [$parent getName]]]} continue
    lappend tops [[ord::get_db_block] findInst $name]
  }
  return $tops
}

set balance_target 0.45
foreach clock {core_clk dac_clk} {
  lassign [tree_arrivals $clock] first median last
  puts [format "clock balance: %s at slow from %.3f to %.3f ns" $clock $first $last]
  if {$last - $first <= 0.5} continue

  # A late branch is fed one level higher, from the net that drives its parent buffer. Each net takes one such
  # branch a round, because the new wire is unknown until the next extraction.
  set raised [dict create]
  foreach inst [branch_tops late [expr {$median + 0.2}]] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {![dict exists $::tree_parent [$inst getName]]} continue
    set feeding [dict get $::tree_parent [$inst getName]]
    if {![string match sg13g2_buf_* [[$feeding getMaster] getName]]} continue
    set upper [[clock_input $feeding] getNet]
    if {[$upper getITermCount] > 7 || [dict exists $raised [$upper getName]]} continue
    dict set raised [$upper getName] 1
    set clock_pin [clock_input $inst]
    $clock_pin disconnect
    $clock_pin connect $upper
    puts "clock balance: [$inst getName] moved up to [$upper getName]"
    incr balanced
  }
  lassign [tree_arrivals $clock] first median last
  puts [format "clock balance: %s at slow from %.3f to %.3f ns with late branches moved up" $clock $first $last]

  # An early branch gets a buffer ahead of its top, twice at most.
  for {set pass 0} {$pass < 2 && $last - $first > $balance_target} {incr pass} {
    foreach inst [branch_tops early [expr {$last - $balance_target}]] {
      set name [$inst getName]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name/[[[clock_input $inst] getMTerm] getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_delay_$balanced -net_name clock_delay_$balanced
      incr balanced
    }
    lassign [tree_arrivals $clock] first median last
    puts [format "clock balance: %s at slow from %.3f to %.3f ns after pass %d" $clock $first $last $pass]
  }
}
