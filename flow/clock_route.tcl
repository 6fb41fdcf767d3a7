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
#
# Each corner's estimate is written with that corner's capacitance scale (flow/load.tcl), as
# sign-off scales its extraction, and is read as written: read at nominal, the narrow outline's
# tree read 0.28 ns early at its latest register (run clean-narrow). The pass runs twice, the
# second time on routes and estimates made again with the first pass's cells in place, since
# the first pass's own cells have no wire when it ends (run clean-narrow: a slew buffer moved
# 147 um by legalization read 0.156 ns there and 0.270 ns as extracted).
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
source $::env(PROJECT_ROOT)/flow/clock_eco.tcl
proc clock_estimate {database spef} {
  set ::env(ESTIMATE_DB) $database
  set ::env(ESTIMATE_SPEF) $spef
  exec openroad -no_init -threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}] -exit \
    $::env(PROJECT_ROOT)/flow/clock_estimate.tcl > [file rootname $spef]_estimate.log 2>@ stderr
  read_corner_spefs $spef
}

clock_estimate $::env(BUILD_DIR)/8_cts.odb $::env(BUILD_DIR)/8_clock_input.spef
clock_eco_report "Clock at global route"
puts "Clock pass: [clock_eco_drivers] tree buffers resized, [clock_eco_slew] buffers for slew, [clock_eco_skew] cells for skew, [clock_eco_sram_leads] for SRAM leads"
clock_eco_report "Clock after the clock pass"
detailed_placement
check_placement -verbose

# SECOND PASS
save_stage 8_clock_first
clock_estimate $::env(BUILD_DIR)/8_clock_first.odb $::env(BUILD_DIR)/8_clock_first.spef
clock_eco_report "Clock at global route after the first pass"
puts "Second clock pass: [clock_eco_drivers] tree buffers resized, [clock_eco_slew] buffers for slew, [clock_eco_skew] cells for skew, [clock_eco_sram_leads] for SRAM leads"
clock_eco_report "Clock after the second pass"
detailed_placement
check_placement -verbose

save_stage 8_clock
