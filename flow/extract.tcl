# Extraction of a routed stage in a session of its own, written as SPEF. The extractor
# rewrites the order of every net's wire segments in the database it reads, and the detailed
# router then stops on the rewritten wires (DRT-1010, non-orthogonal wire, seen on the SRAM
# tie nets), so a stage that routes again after extraction reads the SPEF from here instead.
source $::env(PROJECT_ROOT)/flow/load.tcl
set ::clock_tree_built 1
load_stage $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
