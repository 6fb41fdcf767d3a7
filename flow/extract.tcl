# Extraction of a routed stage in a session of its own, written as SPEF. The extractor
# rewrites the order of every net's wire segments in the database it reads, and the detailed
# router then stops on the rewritten wires (DRT-1010, non-orthogonal wire, seen on the SRAM
# tie nets), so a stage that routes again after extraction reads the SPEF from here instead.
#
# As sign-off extracts: the kit's rules, which are nominal only, with the kit's cut
# resistances set on the database's cut layers; the slow corner then reads every capacitance
# times 1.12 and the fast corner times 0.88, as sign-off's max and min RC do. The copies differ
# from the nominal file in the capacitance unit of their header alone.
source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
set ::clock_tree_built 1
load_stage $::env(EXTRACT_DB)
foreach {layer ohms} $CUT_RESISTANCES {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
foreach {corner scale} $CORNER_CAPACITANCE_SCALES {
  scale_spef_capacitance $::env(EXTRACT_SPEF) [corner_spef $::env(EXTRACT_SPEF) $corner] $scale
}
