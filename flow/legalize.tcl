source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(BUILD_DIR)/6_scan_stitch.odb

# LEGALIZATION
# The globally placed and stitched netlist is put on legal sites before any repair, so that
# the floorplan, grid and constraint checks read real cell positions.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
detailed_placement
check_placement -verbose

save_stage 6_legal
