source flow/config.tcl
set_thread_count $threads
set corner $::env(CORNER)
set views $build/views

# One corner per session, because with several loaded the fast model takes the slow clock-to-output.
foreach lib $corner_lib($corner) { read_liberty $lib }
read_db $build/final.odb

# The views SDC sets no driving cell, which would otherwise count into every arc of the model.
set ::clock_tree_built 1
read_sdc constraints/$level.views.sdc
read_spef $views/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
