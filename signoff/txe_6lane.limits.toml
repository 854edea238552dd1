# Sitgeso-TXE text-block encoder, six-lane derivative with nine SRAMs: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Six lanes: 84,245 cells at the trial synthesis of six lanes; the ceiling is
# twice that estimate
cells = 168000

[limits]
ir_drop_pct = 2.0

# Metal1 to TopMetal1 only; TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Crossings and asynchronous inputs: one core clock period at most
[timing]
max_delay_ns = 6.667

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.2]

# Clocks, scan shift
[[timing.clock]]
name = ["clk", "axil_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# Port budgets, functional mode: each link's figure holds for both of its directions
[[timing.port]]
name = ["s_pix_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["dct_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["m_dma_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput: 1920 x 1080 at 60 Hz
[[goal]]
figure = "bench_mpixels_per_s"
min = 124.42

# Outline under 7 mm2. The derivative's own outline, set from the starting
# utilization of 62% on its own netlist, joins this file at its release.
[[goal]]
figure = "die_area_um2"
max = 7000000
