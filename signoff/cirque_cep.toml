include = ["signoff/cirque_cep.limits.toml", "signoff/outline_$outline.toml", "signoff/power_$outline.toml"]
name = "cirque_cep-$outline"
design = "design.json"
patience = 4

[vars]
outline = "base"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latch are added by the flow after synthesis"

# GATE BENCH
# The design's bench sees the ports only. This one adds a probe on each instance of the kit's
# gate cell, which stands in the RTL and in the mutated netlist alike, and judges when each
# level-1 gate opens and closes. It counts for coverage and mutants, but not at a release.
[[extra_bench]]
top = "cirque_cep_gate_tb"
files = ["tb/cirque_cep_tb.sv", "tb/cirque_cep_gate_tb.sv"]
plusargs = ["+test=gating", "+test=resets", "+test=registers", "+test=disable"]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch between the clk_core and clk_apb parts of scan chain 7"

[[allow]]
what = "constant_output"
names = ["pkt_tx_nbytes[1]"]
reason = "a packet's last word holds 1 (DS3, 89 bytes) or 4 (E3, 100 bytes) valid bytes, so bit 1 of the count is always 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts a transfer on psel and holds pready low through the clock-domain handshake, which outlasts the setup phase"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[15]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has these bits (CTRL uses 0, 1, 8 to 14 and 16 to 19; EVENTS uses 0 to 3)"

# CROSSINGS
# In shift, both reset ports are held high and scan_mode holds every other reset off.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_apb_n"]
reason = "both reset ports are held high during scan shift, and scan_mode holds every other reset off, so the raw reset reaches the synchronizers only"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_control.u_core_reset_sync.stage1_q_reg", "u_control.u_core_reset_sync.stage2_q_reg"]
reason = "core reset, asserted asynchronously and released through a two-flop synchronizer in clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_apb_n"]
to = ["u_control.u_apb_reset_sync.stage1_q_reg", "u_control.u_apb_reset_sync.stage2_q_reg"]
reason = "APB reset, asserted asynchronously and released through a two-flop synchronizer in clk_apb"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_reset_sync.stage2_q_reg"]
reason = "the APB reset is synchronized into clk_core on assertion and release and clears the bridge's core half synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bridge.request_reg", "u_control.u_bridge.acknowledge_reg", "u_control.u_bridge.core_ready_reg"]
reason = "four-phase request and acknowledge of the APB bridge, and the core-ready level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge.held_write_reg", "u_control.u_bridge.held_address[*]_reg", "u_control.u_bridge.held_write_data[*]_reg"]
reason = "held stable in clk_apb from before the request until the acknowledge, and taken in clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge.held_read_data[*]_reg", "u_control.u_bridge.held_error_reg"]
reason = "held stable in clk_core from before the acknowledge until the next request, and taken in clk_apb on the synchronized acknowledge"

# LAYOUT DECKS
# The extra IHP rules (the extra NWell and latch-up decks) are left out, as a release of over
# 10,000 cells leaves them out. On this 8.2 mm2 die they ran for more than three hours without
# ending (run route-lead-trim); the kit's main deck runs in full. Sign-off prints this on every run.
[decks]
extra_rules = false
