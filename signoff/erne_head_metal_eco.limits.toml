# Erne-PDE head partition after a metal-only ECO on the kit-updated database: the frozen partition's limits, unchanged
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # twice the partition's estimate of 30,000

[limits]
ir_drop_pct = 2.0              # the partition's share of the 3% per rail; the top has 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.234375]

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

# Outline at the RTL freeze: 1,391.04 x 1,047.06 um, where the placed cells fill 62.3% of the rows
[[goal]]
figure = "die_area_um2"
max = 1457000

# A 1,920-pixel line with up to 140 split pairs in 1,100 cycles (FIGURE line_cycles)
[[goal]]
figure = "bench_max_line_cycles"
max = 1100

# Frame-end work within 20,000 cycles (FIGURE frame_end_cycles)
[[goal]]
figure = "bench_max_frame_end_cycles"
max = 20000
