kind = "block"
kit = "ihp-sg13g2"

# Twice the 32,000-instance estimate, because synthesis settings alone move the count by half
cells = 64000

# The block's share of the chip's 3% supply-noise budget, measured from the chip's
# TopMetal2 crossings; the chip grid above the block keeps the other 1%
[limits]
ir_drop_pct = 2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_apb"]
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_apb"]
modes = ["shift"]
period_ns = 20
uncertainty_ns = [0.05, 0.6]

# PORT BUDGETS
[[timing.port]]
name = ["line_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["pkt_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_*", "rst_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["line_*", "fill_*"]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = ["pkt_*"]
driver = "sg13g2_buf_4"
load_ff = 60

[[timing.port]]
name = ["apb_*"]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_pkt_tx_peak_pct"
min = 100

[[goal]]
figure = "bench_pkt_rx_peak_pct"
min = 100

[[goal]]
figure = "bench_stream_load_pct"
max = 15

# OUTLINE
# The base outline frozen with the RTL, sized at 46% utilization and 2:1: die 4,033.1 x 2,029.9 um.
# The narrow outline gives up an east strip, so it stays under the same bound.
[[goal]]
figure = "die_area_um2"
max = 8187000
