source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/8_cts.odb
set_propagated_clock [all_clocks]

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# CLOCK ON GLOBAL ROUTES
# The clock stage balances on placement estimates, which leave out the detours of the routed
# tree (run eco-clock: its first ECO round added 1,157 cells for skew). The ECO's clock pass
# runs here first on global routes, so that routing starts from a tree balanced as routed and
# the ECO mends only what routing and extraction change. The routes and their estimates are
# made in a session of their own and read here from SPEF, as the ECO reads its extraction:
# a buffer cannot be inserted in a session whose estimates come from global routes (EST-0104).
set ::env(ESTIMATE_DB) $::env(BUILD_DIR)/8_cts.odb
set ::env(ESTIMATE_SPEF) $::env(BUILD_DIR)/8_clock_input.spef
exec openroad -no_init -threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}] -exit \
  $::env(PROJECT_ROOT)/flow/clock_estimate.tcl > $::env(BUILD_DIR)/8_clock_estimate.log 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(ESTIMATE_SPEF)]_$corner.spef
}

source $::env(PROJECT_ROOT)/flow/clock_eco.tcl
clock_eco_report "Clock at global route"
puts "Clock pass: [clock_eco_drivers] tree buffers resized, [clock_eco_slew] buffers for slew, [clock_eco_skew] cells for skew, [clock_eco_sram_leads] for SRAM leads"
clock_eco_report "Clock after the clock pass"

detailed_placement
check_placement -verbose

save_stage 8_clock
