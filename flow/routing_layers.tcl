set_routing_layers -signal $route_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[file exists $flow_dir/$block/routing.tcl]} {
  source $flow_dir/$block/routing.tcl
}
