# Head partition

set srams {RM_IHPSG13_2P_512x32_c2_bm_bist}
set blocks {}

# Floorplan
set target_utilization 0.62
set repair_growth 0.042
set bank_gap 10.0
set bank_halo 3.0
set row_min_width 20.0
set core_margin_x 4.8
set core_margin_y 3.78
set west_pins {hd_* scan_*}
set east_pins {pk_* ring_* clk_* rst_* head_index*}
set east_pin_share 0.45

# Power grid
set rail_width 0.44
set sram_strap_width 2.0
set sram_strap_pitch 12.6
set topmetal1_width 4.0
set topmetal1_pitch 50.4
set metal5_width 1.0
set metal5_pitch 52.92
set grid_pin_layers {TopMetal1}

# Placement
set min_layer Metal2
set max_layer Metal5
set place_density 0.70
set place_seed 1
set buffer_ports 1
set setup_margin 0.0
# Wires of any length are left to the slew repair
set max_wire_length 0
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}


# Spare sites over the band, each with a flop of both clocks: the ring's reset synchronizer ends up
# at the band's far west corner, away from the ring node
set spare_area_clocks {band {clk_core clk_ring}}
set spare_corner_keep_out 0.0

# Scan: chains follow bands of this height, and none may end on a synchronizer's first flop
set scan_band_height 15.0
set scan_sync_first_stage {*.meta$*}

# Clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_max_skew 0.1
set macro_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set macro_clock_advance 0.4
set macro_clock_reach 600.0
# Clocks brought to another clock's register arrival: none, the partition's own trees are balanced
set clock_balance {}
set clock_balance_ports {}
# Partitions' clock pins driven later, by clock: none here
set block_clock_delay {}
# Register spread of clk_core within 0.15 ns at placement estimates, which routed at about 0.06 ns
# less than that on the first tree
set clock_spread_limit {clk_core 0.15}

# Timing repair after the tree. Slew and load keep a fifth in hand. That was set while the flow
# timed nominal wires at the slow corner, and is kept on sign-off's corner wires, where the rebuilt
# top still missed the slew limit on five pins (runs/timing_trace.rst).
set hold_margin 0.05
set macro_hold_margin 0.1
set slew_margin 20
set cap_margin 20

# Shift-mode hold is not repaired again on the routed layout, so the scan paths keep more in hand
set shift_hold_margin 0.15

# Routing
set antenna_margin 10
set route_setup_floor -0.1
# The partition's routed wires keep to their slew limits, so slew and load are not repaired again
# after detailed routing
set route_repair_design 0
# Setup margin of the repair on the routed wires
set route_setup_margin 0.0
