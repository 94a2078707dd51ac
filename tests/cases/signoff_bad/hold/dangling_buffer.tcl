# Adds one delay cell, named as hold repair names its buffers, that takes a flop's output and drives nothing.
# No timed path runs through it in either mode, so the hold report has no class to give it.
read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set source [[$inst findITerm Q] getNet]
  if {$source eq "NULL"} continue
  set cell [odb::dbInst_create $block $delay hold9100000]
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $source
  [$cell findITerm X] connect [odb::dbNet_create $block hold_net_9100000]
  puts "added hold9100000 on the output of [$inst getName]"
  break
}
write_db $::env(BAD_DATABASE)
