# CLOCKS
create_clock -name clk_core -period 20.0 [get_ports clk_core]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_apb}]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Both reset ports are held high and scan_mode holds every other reset off. scan_en is left
# free and timed as an input at the shift clock, because its change between shift and capture
# is timed in no other mode; both values are covered, so every scan input and clock gate is
# timed too.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set core_inputs [get_ports {line_rx_data[*] line_rx_valid[*] line_tx_req[*] pkt_tx_ready pkt_rx_valid pkt_rx_data[*] pkt_rx_sop pkt_rx_eop pkt_rx_nbytes[*] pkt_rx_chan[*] scan_en scan_mode scan_in[*] rst_core_n}]
set core_outputs [get_ports {line_tx_data[*] line_tx_valid[*] fill_level[*] pkt_rx_ready pkt_tx_valid pkt_tx_data[*] pkt_tx_sop pkt_tx_eop pkt_tx_nbytes[*] pkt_tx_chan[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] rst_apb_n}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_apb}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {line_* scan_* rst_* apb_*} -filter "direction == input"]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports pkt_* -filter "direction == input"]
set_load 0.015 [get_ports {line_tx_data[*] line_tx_valid[*] fill_level[*]}]
set_load 0.060 [get_ports pkt_* -filter "direction == output"]
set_load 0.030 [get_ports apb_* -filter "direction == output"]
set_load 0.020 [get_ports {scan_out[*]}]

# DESIGN RULES
set_max_transition 1.5 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival clk_apb]

set_input_delay {*}$core_outside -max 5.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 5.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$apb_outside -max 5.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 5.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# CLOCK CROSSINGS
# Shift needs clk_apb to rise from 4 ns before to 8 ns after clk_core at the pins. Chain 7 steps
# from clk_core to clk_apb once, through a lockup latch that opens at the clk_core fall, so that
# step is timed on the shared edge with the window as uncertainty between the clocks: 4 ns on
# setup (clk_apb early) and 8 ns on hold (clk_apb late), over each clock's own.
set_clock_uncertainty -setup 4.6 -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_clock_uncertainty -hold 8.05 -from [get_clocks clk_core] -to [get_clocks clk_apb]

# The functional crossings keep their one-period bound and have no hold check, as in func. They
# start at the core inputs and at every register but the lockup latch, the only level-sensitive one.
set core_launch [concat $core_inputs [all_registers -clock clk_core -edge_triggered]]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay 20.0 -ignore_clock_latency -from $core_launch -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from $core_launch -to [get_clocks clk_apb]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous inputs released through synchronizers, so their recovery is
# bounded at one period instead of being checked against an edge.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
# Removal at the synchronizers is covered by the two-flop release, not by the port's edge.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
