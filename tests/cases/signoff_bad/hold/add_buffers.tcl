# Adds chains of ten delay cells, named as hold repair names its buffers, in front of the D pins of the first
# 600 flops, which puts about 98,000 um2 of hold buffers into the block.
read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set flops 0
set added 0
foreach inst [$block getInsts] {
  if {$flops >= 600} break
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm D]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  $pin disconnect
  set location [$inst getLocation]
  for {set step 0} {$step < 10} {incr step} {
    set cell [odb::dbInst_create $block $delay "hold[expr {9000000 + $added}]"]
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "hold_net_[expr {9000000 + $added}]"]
    [$cell findITerm X] connect $net
    incr added
  }
  $pin connect $net
  incr flops
}
puts "added $added delay cells in front of $flops flops"
write_db $::env(BAD_DATABASE)
