source flow/load.tcl
# Each level ends its routing with its closure round.
read_checkpoint $build/closure.odb 1

# METAL FILL
# A lane leaves TopMetal2 to the top's supply straps, so its copy of the fill rules drops that layer.
set fill_rules $platform/fill.json
if {$level eq "dpd_lane"} {
  set fill_rules $build/fill.json
  exec python3 -c {import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["TopMetal2"]; json.dump(rules, open(sys.argv[2], "w"), indent=1)} $platform/fill.json $fill_rules
}
density_fill -rules $fill_rules

# NET NAMES
# Verilog gives nets and instances one name space, so a net named as an instance is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}

# DATABASE AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/final_pg.v

# PARASITICS
# Each corner's figures read their own extraction, capacitance 12% above nominal at slow and 12% below at fast.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $build/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build/final_$corner.spef
}
stage_report final
