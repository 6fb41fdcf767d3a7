source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(BUILD_DIR)/6_scan_stitch.odb

# LEGALIZATION
# The globally placed and stitched netlist is put on legal sites before any repair, so that
# the floorplan, grid and constraint checks read real cell positions.
# Global placement can leave a cell in the back-to-back gap of two SRAMs with the pin
# channels beside it already full, farther than the legalizer's default reach of 500 sites
# and 100 rows, so the reach is given in microns.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
detailed_placement -max_displacement {1000 500}
check_placement -verbose

save_stage 6_legal
