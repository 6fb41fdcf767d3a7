# LAST ROUND: DIODES AT THE SRAM EDGES
# The ECO rounds buffer and reroute nets after the diodes of the routing stage were placed
# (flow/diodes.tcl): a pin buffer of flow/eco_pins.tcl takes an SRAM input onto a net of its
# own, for one. Each SRAM input and each gate that an SRAM output drives that has no diode
# within reach gets one here, and its net is routed again. The round's report gives every such
# pin's distance to its nearest diode; the strict antenna check of the GDS judges the result.
source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/diodes.tcl
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "9_eco6"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco7"}]
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/$stage.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $::env(BUILD_DIR)/reports

source $::env(PROJECT_ROOT)/flow/diode_round.tcl
diode_round_open
set added [macro_diode_insert $block 1 eco_diode]
diode_round_close $block $added $output
