yosys -import
source flow/config.tcl

# LIBRARY CELLS AS BLACK BOXES
# The lane's own views are left out at the top, where the lane stays a black box from its RTL ports.
foreach lib $corner_lib(slow) {
  if {[string match $lane_views/* $lib]} continue
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATE
set slang_args [list --top $level -D SYNTHESIS --ignore-assertions --threads $threads]
if {$level eq "dpd_top"} {
  lappend slang_args --blackboxed-module dpd_lane
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $level
if {$level eq "dpd_top"} {
  # The black box keeps the TAPS value that slang elaborated, and the timer rejects a parameter on a hardened
  # block's instance (STA-0171). The lane is never overridden, so the parameter is dropped, not set.
  setparam -unset TAPS t:dpd_lane
}

# COARSE
synth -top $level -flatten -booth -extra-map +/choices/kogge-stone.v -run :fine
synth -top $level -flatten -booth -extra-map +/choices/kogge-stone.v -run fine:check
chformal -remove
delete t:\$print
opt -purge

# FLOPS
dfflibmap -liberty [lindex $corner_lib(slow) 0] {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt

# LOGIC
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
setundef -zero
abc -script flow/abc.script -D $clock_period_ps -liberty [lindex $corner_lib(slow) 0] \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]] -constr $build/abc.constr

# NAMES AND TIES
# Nets are split and cells take the names of the wires that they drive, so flops keep their RTL names for equivalence.
splitnets
yosys rename -wire -suffix _reg
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $build/synth_check.txt check -mapped
tee -o $build/synth_stat.txt stat -liberty [lindex $corner_lib(slow) 0]
proc count {pattern} {
  return [llength [split [string trim [tee -q -s result.string select -list $pattern]] "\n"]]
}
set cells   [count t:sg13g2_*]
set buffers [count t:sg13g2_buf_*]
set flops   [count t:sg13g2_*df*]
set macros  [count t:RM_IHPSG13_*]
set report [open $build/synth_cells.txt w]
puts $report "cells                  $cells"
puts $report "buffers                $buffers"
puts $report "cells without buffers  [expr {$cells - $buffers}]"
puts $report "flops                  $flops"
puts $report "macros                 $macros"
close $report

write_verilog -noexpr -nohex -nodec $build/synth.v
