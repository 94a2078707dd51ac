source flow/load.tcl

# NETLIST
read_lef $tech_lef
foreach lef $lefs { read_lef $lef }
read_verilog $build/synth.v
link_design $level
read_sdc $sdc
wire_rc
set_dont_use $dont_use

# NETLIST CLEANUP
# Synthesis buffers are removed here and the resizer buffers again after placement, where it sees the wires.
remove_buffers
set tie_library [get_name [get_property [lindex [get_lib_cell [lindex $tie_low 0]] 0] library]]
repair_tie_fanout -separation 5 $tie_library/[join $tie_low /]
repair_tie_fanout -separation 5 $tie_library/[join $tie_high /]

# SCAN
# Flops swap to their scan twins before the power grid exists, because scan_replace crashes on IHP once it does.
# The swap makes new instances, so it also comes before the floorplan puts cells into fences.
source flow/scan_swap.tcl

# OUTLINE, MACROS, FENCES AND PINS
source flow/$level/floorplan.tcl

# POWER GRID
source flow/$level/pdn.tcl
pdngen

# REPORTS
report_design_area
write_db $build/floorplan.odb
