# Wire capacitance at slow of the nets listed in NETS, as one stage of the flow saw it.
source flow/load.tcl
set stage $::env(RC_STAGE)
switch $stage {
  placement {
    read_checkpoint $build/place.odb
    estimate_parasitics -placement
  }
  global_route {
    # Estimation reads no guides from a file, so the routed netlist is routed globally again with the flow's layers.
    read_checkpoint $build/route_global.odb 1
    set_routing_layers -signal $signal_layers -clock $signal_layers
    foreach {layer adjustment} $route_adjustment {
      if {$level eq "dpd_lane" && $layer eq "TopMetal1"} continue
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extracted {
    read_checkpoint $build/final.odb 1
    read_spef -corner slow $::env(RC_SPEF)
  }
}
set handle [open $::env(NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set out [open $::env(RC_OUT) w]
foreach name $names {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq ""} {
    puts $out "$name missing"
    continue
  }
  sta::redirect_string_begin
  report_net -corner slow -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([\d.eE+]+)(-[\d.eE+]+)?} $text - cap]} { error "no wire capacitance for $name" }
  puts $out "$name $cap"
}
close $out
