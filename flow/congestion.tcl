source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(BUILD_DIR)/7_place.odb

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# GLOBAL ROUTE
# Run on the placed database to read congestion and wire-based timing; nothing is saved.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $reports/8_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/8_global_route.rpt
report_tns -digits 3 >> $reports/8_global_route.rpt
report_checks -path_delay max -corner slow -digits 3 >> $reports/8_global_route.rpt
