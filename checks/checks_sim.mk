# SIMULATION CHECKS
PYTHON ?= python3
NETLIST ?= build/flow/$(OUTLINE)/final/cirque_cep.v
SCAN_CHAINS ?= build/flow/$(OUTLINE)/scan_chains.tsv
FOUR_STATE_DESIGN ?= netlist
check_sim_dir := build/check_sim/$(OUTLINE)

.PHONY: check-four-state check-four-state-cases check-scan-shift check-scan-shift-cases
.PHONY: scan-shift-case-gate scan-shift-case-lockup scan-shift-case-swap

check-four-state:
	$(PYTHON) checks/four_state.py --design $(FOUR_STATE_DESIGN) --netlist $(NETLIST) \
	  --out $(check_sim_dir)/check-four-state/$(FOUR_STATE_DESIGN)

check-scan-shift:
	$(PYTHON) checks/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(check_sim_dir)/check-scan-shift

# BAD CASES
# Each case passes only if the check fails on it for the reason given with --expect.
check-four-state-cases:
	$(PYTHON) checks/four_state.py --netlist tests/cases/four_state_floating_output.v \
	  --expect 'UNKNOWN pkt_rx_ready' --out $(check_sim_dir)/check-four-state-cases/floating_output

check-scan-shift-cases: scan-shift-case-gate scan-shift-case-lockup scan-shift-case-swap

# With its test enable tied low, gate 3 follows the bit shifted into its enable flop and drops
# clock pulses.
scan-shift-case-gate:
	$(PYTHON) checks/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  --edits tests/cases/scan_shift_gate_test_enable_low.txt --expect 'gate 3\)' \
	  --out $(check_sim_dir)/check-scan-shift-cases/gate_test_enable_low

# Without the lockup latch the clk_apb flops take the new bit when clk_apb lags.
scan-shift-case-lockup:
	$(PYTHON) checks/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  --edits tests/cases/scan_shift_lockup_bypassed.txt \
	  --expect 'chain 7 with clk_apb 8000 ps behind' \
	  --out $(check_sim_dir)/check-scan-shift-cases/lockup_bypassed

scan-shift-case-swap:
	$(PYTHON) checks/scan_shift.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) \
	  --edits tests/cases/scan_shift_positions_swapped.txt --expect 'chain 5: .*first at position 700 ' \
	  --out $(check_sim_dir)/check-scan-shift-cases/positions_swapped
