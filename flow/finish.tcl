source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
set stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "9_route"}]
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/$stage.odb
set_propagated_clock [all_clocks]

set reports $::env(BUILD_DIR)/reports
set final $::env(BUILD_DIR)/final
file mkdir $reports $final

# NAMES
# A net that shares its name with an instance stops every Verilog reader of the netlist (the
# clock stage named buffers and their output nets alike), so such a net takes a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} { append new_name _1 }
  $net rename $new_name
  incr renamed
}
puts "Nets renamed apart from instances: $renamed"

# FINAL DATABASE AND VIEWS
global_connect
save_stage 10_final
write_db $final/cirque_cep.odb
write_def $final/cirque_cep.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $final/cirque_cep.v

# GDS AND PICTURE
# KLayout streams from the final DEF, with every LEF and layer map named in full.
exec $::env(PYTHON_EXE) $::env(PROJECT_ROOT)/flow/stream.py $final/cirque_cep.def $final/cirque_cep.gds \
  $final/cirque_cep.png >@ stdout 2>@ stderr

# EXTRACTED TIMING
# As sign-off extracts (see flow/extract.tcl): the kit's nominal rules and cut resistances,
# with the capacitance scaled for the slow and fast corners.
foreach {layer ohms} $CUT_RESISTANCES {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/10_final.spef
foreach {corner scale} $CORNER_CAPACITANCE_SCALES {
  scale_spef_capacitance $::env(BUILD_DIR)/10_final.spef [corner_spef $::env(BUILD_DIR)/10_final.spef $corner] $scale
}
read_corner_spefs $::env(BUILD_DIR)/10_final.spef

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/10_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/10_hold_fast.rpt
report_worst_slack -max -digits 3 > $reports/10_summary.rpt
report_tns -digits 3 >> $reports/10_summary.rpt
report_worst_slack -min -digits 3 >> $reports/10_summary.rpt
report_clock_skew -setup -digits 3 >> $reports/10_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_electrical.rpt
report_design_area >> $reports/10_summary.rpt
