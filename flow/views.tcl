source flow/load.tcl
read_checkpoint $build/final.odb 1
set views $build/views

# ABSTRACT, NETLIST AND CONSTRAINTS
write_abstract_lef -bloat_occupied_layers $views/$level.lef
write_verilog $views/$level.v
write_sdc -no_timestamp $views/$level.sdc

# PARASITICS PER CORNER
# The rules hold one nominal model. Slow takes it at 11% above nominal and fast at 11% below, the spread of the
# flow's own extraction rules.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.11 typ 1.0 fast 0.89} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $views/${level}_$corner.spef
}
