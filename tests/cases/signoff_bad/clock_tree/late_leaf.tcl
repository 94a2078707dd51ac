# Puts eight delay cells between the clock tree and one core_clk register, which makes that register about
# 4 ns late at the slow corner, past both the insertion and the skew limit.
read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set target ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match u_shaper* [$inst getName]]} {
    set target $inst
    break
  }
}
if {$target eq ""} { error "no shaper register to delay" }

set pin [$target findITerm CLK]
set net [$pin getNet]
$pin disconnect
set location [$target getLocation]
for {set step 0} {$step < 8} {incr step} {
  set cell [odb::dbInst_create $block $delay "late_leaf_$step"]
  $cell setLocation [lindex $location 0] [lindex $location 1]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "late_leaf_net_$step"]
  [$cell findITerm X] connect $net
}
$pin connect $net
puts "delayed the clock of [$target getName]"
write_db $::env(BAD_DATABASE)
