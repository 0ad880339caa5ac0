# Erne-PDE top level after a metal-only ECO on the kit-updated database: the frozen top's limits, unchanged
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% per rail; each partition has 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Functional clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.234375]

[[timing.clock]]
name = "clk_pt"
modes = ["func"]
period_ns = 6.6667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift: every clock at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Functional port budgets, each interface in both directions
[[timing.port]]
name = ["h0_*", "h1_*", "h2_*", "h3_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "pl_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Outline within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 7000000

# A 1,920-pixel line with up to 140 split pairs in 1,100 cycles (FIGURE line_cycles)
[[goal]]
figure = "bench_max_line_cycles"
max = 1100

# Frame-end work within 20,000 cycles (FIGURE frame_end_cycles)
[[goal]]
figure = "bench_max_frame_end_cycles"
max = 20000
