source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(BUILD_DIR)/6_legal.odb

set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# ROUTING LAYERS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layer $adjustment
}

# LEGALIZATION
# Cells that global placement leaves over a macro or in the row-less gaps of the SRAM block are
# moved hundreds of microns by the legalizer, so repair works on legal positions.
detailed_placement

# PORT BUFFERS
# Sign-off asks for a buffer between each switching port and the logic: an input that meets a
# register or gate directly, or a port register that drives its output pin, has none. scan_mode
# is held by case analysis in both modes, and buffer_ports skips such inputs, so the case is
# lifted while the buffers go in and while design rules are repaired: the scan_mode net reaches
# the scan-out gates and the reset bypasses across the whole die, and unbuffered its slew read
# 2.85 ns at the slow corner after routing (sign-off of run route-lead-trim).
proc lift_scan_mode {} { unset_case_analysis [get_ports scan_mode] }
proc hold_scan_mode {} { set_case_analysis 0 [get_ports scan_mode] }
lift_scan_mode
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
hold_scan_mode
detailed_placement

# Removes the strings of rebuffer cells that repair_timing leaves behind. With an empty list
# remove_buffers would strip every buffer, so it is called only with names, whose escaped
# brackets become wildcards that get_cells can match.
proc remove_rebuffer_strings {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {(^|/)rebuffer\d+$} [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} continue
    foreach pin [$input getITerms] {
      if {[$pin isOutputSignal] && [regexp {(^|/)rebuffer\d+$} [[$pin getInst] getName]]} {
        lappend names [$inst getName] [[$pin getInst] getName]
      }
    }
  }
  set names [lsort -unique $names]
  puts "Rebuffer cells in strings: [llength $names]"
  if {[llength $names]} {
    remove_buffers {*}[lmap name $names { string map {\\[ ? \\] ?} $name }]
  }
}

# DESIGN RULES, TIMING AND PLACEMENT
# Repair buffers that land over a macro are moved far again by the legalizer, so a second
# round repairs what the first legalization broke. The third round starts again from the
# paths that repair_timing had strung with dozens of small buffers.
foreach round {1 2 3} {
  if {$round == 3} {
    remove_rebuffer_strings
  }
  estimate_parasitics -placement
  lift_scan_mode
  repair_design
  hold_scan_mode
  repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -repair_tns 100 -skip_gate_cloning
  detailed_placement
}

# A last pass only sizes and swaps, so that the legalizer has no new buffers to move.
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -repair_tns 100 -sequence unbuffer,sizeup,swap -skip_gate_cloning
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
save_stage 7_place
write_def $::env(BUILD_DIR)/7_place.def

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/7_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/7_hold_fast.rpt
report_worst_slack -max -digits 3 > $reports/7_summary.rpt
report_tns -digits 3 >> $reports/7_summary.rpt
report_worst_slack -min -digits 3 >> $reports/7_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt
report_design_area >> $reports/7_summary.rpt
check_power_grid -net VDD
check_power_grid -net VSS
