source $::env(PROJECT_ROOT)/flow/load.tcl
load_stage $::env(BUILD_DIR)/3_scan_swap.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 follow-pins and TopMetal1 vertical straps over the whole core. The TopMetal1 straps
# are the block's supply pins. Nothing is drawn on TopMetal2. Horizontal Metal5 straps run
# parallel to the rails, and pdngen then reports every rail between them as an unconnected
# channel (PDN-0179), so Metal5 is used over the SRAMs only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9 -spacing 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
# The SRAMs take their supplies on upright Metal4 pins. Metal5 straps across each macro cross
# them and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells [list $JITTER_MASTER $EGRESS_MASTER] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -offset 4.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 4_pdn
