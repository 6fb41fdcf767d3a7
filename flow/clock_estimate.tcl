source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(ESTIMATE_DB)
set_propagated_clock [all_clocks]

# GLOBAL ROUTES
# As the routing stage sets them, for the clock pass of flow/clock_route.tcl. The estimate is
# written per corner, each file with its corner's capacitance scale, and is read unchanged.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
