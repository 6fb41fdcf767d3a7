# OUTLINE
set UTILIZATION_BASE 0.46
set UTILIZATION_NARROW 0.55
set UTILIZATION_TOLERANCE 0.02       ;# at placement, around the target over PLACED_GROWTH
set FINAL_UTILIZATION_TOLERANCE 0.005
set PLACED_GROWTH 1.06              ;# final over placed cell and macro area, run route-pipelined
set ASPECT_RATIO 2.0                ;# width over height
set AREA_GROWTH 1.12                ;# clock tree, hold and repair buffers on top of the scan netlist
set CORE_MARGIN 11.34
set BASE_OUTLINE {4010.40 2007.18}  ;# frozen base core width and height in um, empty to size from synthesis
set NARROW_WIDTH 3315.84            ;# narrow core width in um, empty to scale from the base; run release-7
set PIN_WINDOW_FRACTION 0.75

# CHIP GRID
set CHIP_STRAP_PITCH 150.0         ;# assumed TopMetal2 strap pitch of each supply net, in um

# MACROS
set JITTER_MASTER RM_IHPSG13_1P_1024x64_c2_bm_bist
set EGRESS_MASTER RM_IHPSG13_2P_512x32_c2_bm_bist
set MACRO_HALO 40.0
set PIN_CHANNEL 150.0
set PIN_CHANNEL_NARROW 230.0        ;# run floor-channels: the rows above and below the block stood empty at 190
set COLUMN_GAP 70.0
set COLUMN_GAP_NARROW 150.0         ;# run floor-gap: 70 um of rows between the columns, beside channel 4's SRAM
set EAST_BAND 330.0
set EAST_BAND_NARROW 150.0          ;# run floor-east: at 330 the band held cells on 3% of its rows
set EGRESS_WEST 300.0

# PINS
set WEST_LAYER Metal3
set EAST_LAYER Metal3
set NORTH_LAYER Metal2
set SOUTH_LAYER Metal2
set NORTH_FIRST 1000.0
set SOUTH_FIRST 1000.0
set SOUTH_LAST 1200.0

# CLOCK GATES
set CLOCK_GATE_MASTER sg13g2_slgcp_1
set LEVEL1_GATE_PATTERN *u_gate*
set CLOCK_ROOT_WEST 1000.0
set CLOCK_ROOT_EAST 1200.0

# CLOCK TRUNK
set TRUNK_BUFFER sg13g2_buf_16
set TRUNK_SEGMENT 550.0             ;# longest trunk wire between two buffers, in um
set TRUNK_STEM_CLEARANCE 40.0       ;# stem distance outside the SRAM halo, in um
set GATE_DRIVER sg13g2_buf_16       ;# beside each level-1 gate copy; kept off the tree builder's list
set CLONE_MIN_LOADS 8               ;# level-1 gate loads in a region that earn a gate copy, one leaf cluster

# SCAN
set SCAN_CHAINS 8
set SCAN_ENABLE_PORT scan_en
set APB_CLOCK_PORT clk_apb
set LOCKUP_MASTER sg13g2_dllrq_1
set SYNC_FIRST_STAGE_PATTERN *sync*stage1_q*

# PLACEMENT
set PLACE_DENSITY 0.60
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ROUTING
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER TopMetal1
set LAYER_ADJUSTMENTS {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# REPAIR
set SETUP_SLACK_MARGIN 0.0
set HOLD_SLACK_MARGIN 0.05
