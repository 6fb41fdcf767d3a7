# CLOCKS
create_clock -name clk_core -period 10.0 [get_ports clk_core]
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
# Functional mode holds scan shift and the reset bypass off. The implementation stages alone
# set ::env(FLOW_SCAN_FREE) to leave scan_en open, so that shift paths are timed and
# repaired together with functional ones; sign-off never sets it.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The switching of scan_en itself is timed in neither sign-off mode, so the flow does not
  # build a fast tree for it.
  set_false_path -from [get_ports scan_en]
}
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set line_inputs [get_ports {line_rx_data[*] line_rx_valid[*] line_tx_req[*]}]
set line_outputs [get_ports {line_tx_data[*] line_tx_valid[*] fill_level[*]}]
set packet_inputs [get_ports {pkt_tx_ready pkt_rx_valid pkt_rx_data[*] pkt_rx_sop pkt_rx_eop pkt_rx_nbytes[*] pkt_rx_chan[*]}]
set packet_outputs [get_ports {pkt_rx_ready pkt_tx_valid pkt_tx_data[*] pkt_tx_sop pkt_tx_eop pkt_tx_nbytes[*] pkt_tx_chan[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_test_outputs [get_ports {scan_out[7]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_apb}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $line_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $packet_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $apb_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $test_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_core_n rst_apb_n}]
set_load 0.015 $line_outputs
set_load 0.060 $packet_outputs
set_load 0.030 $apb_outputs
set_load 0.020 $test_outputs
set_load 0.020 $apb_test_outputs

# DESIGN RULES
# Long nets in the pin channels grow in detailed routing. A slew bound well under Liberty's
# 2.5 ns makes repair buffer them before routing rather than after extraction.
set_max_transition 1.5 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival clk_apb]

# line and fill level
set_input_delay {*}$core_outside -max 4.0 $line_inputs
set_input_delay {*}$core_outside -min 0.0 $line_inputs
set_output_delay {*}$core_outside -max 4.0 $line_outputs
set_output_delay {*}$core_outside -min 0.0 $line_outputs

# packet streams
set_input_delay {*}$core_outside -max 5.0 $packet_inputs
set_input_delay {*}$core_outside -min 0.0 $packet_inputs
set_output_delay {*}$core_outside -max 5.0 $packet_outputs
set_output_delay {*}$core_outside -min 0.0 $packet_outputs

# APB
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# scan and resets
set_input_delay {*}$core_outside -max 5.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 5.0 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs
# Chain 7 ends on the clk_apb flops.
set_output_delay {*}$apb_outside -max 5.0 $apb_test_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_test_outputs
set_input_delay {*}$core_outside -max 5.0 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$apb_outside -max 5.0 [get_ports rst_apb_n]
set_input_delay {*}$apb_outside -min 0.0 [get_ports rst_apb_n]

# CLOCK CROSSINGS
# clk_apb and clk_core have no phase relation. Every crossing is a handshake, a value held
# stable under it, or a reset, each caught by a two-flop synchronizer, so only the data
# skew is bounded: one period of the capturing clock, without the tree latency.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Hold between unrelated clocks has no meaning, and the synchronizers absorb any overlap.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously and are released through a synchronizer in their own
# domain, so their recovery to the first stage is bounded at one period of that domain
# instead of being checked against an edge. The APB reset also has a synchronizer in
# clk_core, so it takes the core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_apb_n]
# Removal at the synchronizers is covered by the two-flop release, not by the port's edge.
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
