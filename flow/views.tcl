source flow/load.tcl
read_checkpoint $build/final.odb 1
set views $build/views

# ABSTRACT, NETLIST AND CONSTRAINTS
write_abstract_lef -bloat_occupied_layers $views/$level.lef
write_verilog $views/$level.v
write_sdc -no_timestamp $views/$level.sdc

# PARASITICS PER CORNER
# The rules hold one nominal model. As in sign-off, slow takes its capacitance 12% above nominal and fast 12%
# below, with the resistance unchanged.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $views/${level}_$corner.spef
}
