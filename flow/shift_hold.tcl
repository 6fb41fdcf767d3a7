source $::env(PROJECT_ROOT)/flow/load.tcl
set stage [expr {[info exists ::env(SHIFT_STAGE)] ? $::env(SHIFT_STAGE) : "8_cts"}]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# SHIFT MODE
# The stage is read as load.tcl reads it, but with the shift constraints in place of the
# functional ones.
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [list $JITTER_MASTER $EGRESS_MASTER] {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(BUILD_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
set_wire_estimates {slow fast}
set_propagated_clock [all_clocks]

set spef $::env(BUILD_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  estimate_parasitics -placement
}

# HOLD
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/shift_hold_$stage.rpt
report_worst_slack -min -digits 3 >> $reports/shift_hold_$stage.rpt
report_worst_slack -max -digits 3 >> $reports/shift_hold_$stage.rpt
set hold_slack [sta::worst_slack_cmd min]
puts [format "Shift-mode hold at %s: worst slack %.3f ns" $stage [expr {$hold_slack * 1e9}]]
if {$hold_slack < 0} {
  puts stderr "Error: shift-mode hold misses at $stage, see $reports/shift_hold_$stage.rpt"
  exit 1
}
