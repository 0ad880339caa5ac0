# Top level

set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {erne_head}

# Floorplan
set repair_growth 0.08
set core_margin_x 4.8
set core_margin_y 3.78
set edge_channel 15.0
set spine_width 248.0
set band_height 177.0
set block_halo 2.0
set list_halo 5.0
set list_gap 5.0
set list_order {peak plane}
set list_ends {outer outer}
set list_spine_gap 40.0
# Global placement fills the band west of the spine to 0.8 of the placement density. At the full
# density its rows came out 80% and 85% full after routing, and the kit update's ECO found no room
# there (runs/west_end.rst)
set west_band_density 0.8
# The edge channels beside the partitions hold about 160 cells each, 15% of their rows
set edge_channel_density 0.3
set pass_stage_height 70.0
# Read registers of the peak list and the plane list, each bit under its data pin in the rows under
# the list
set list_read_registers {u_core.u_peak_collect.read_data u_core.u_rotate_merge.read_q}
set list_read_rows 2
set peak_list RM_IHPSG13_1P_256x64_c2_bm_bist
set plane_list RM_IHPSG13_1P_64x64_c2_bm_bist
set head_pins {h0_* h1_* h2_* h3_*}
set north_spine_pins {pt_in*}
set south_spine_pins {pt_out* pl_* ring_* clk_* rst_* scan_en scan_mode scan_in* scan_out*}
set spine_pin_layers {Metal2 Metal4}

# Power grid
set rail_width 0.44
set sram_strap_width 2.0
set sram_strap_pitch 12.6
set topmetal1_width 4.0
set topmetal1_pitch 50.4
set topmetal2_width 10.0
set topmetal2_pitch 100.8
set grid_pin_layers {TopMetal2}

# Placement
set min_layer Metal2
set max_layer TopMetal1
# Cells gather around the band where the lists, the partitions' peak ports and the spine meet. At 0.60
# the placer spread the merge unit's and the settings' register arrays to the far ends of the band.
set place_density 0.75
# With seed 1 the netlist of the collector change was placed with the normalizer at the spine's north
# end, away from the peak list it reads and writes (2.60 M um of wire against 2.31 M um before), and
# global routing overflowed at the band's west end; density 0.80 did the same (2.52 M um). Seed 2 puts
# the frame-work units back around the band (2.33 M um), and the layout routes.
set place_seed 2
set buffer_ports 1
# Sign-off read 0.3 ns less setup slack than the flow on nets of 1.6 to 2.5 mm between the spine and
# the band's ends, so the top buffers every wire longer than 600 um. The difference was the slow
# corner's wire scaling, which the flow now reads too; the limit is kept until a rebuild tries it.
set setup_margin 0.0
set max_wire_length 600
# The partitions close Metal1 to TopMetal1 over 80% of the die, so the spine's vertical tracks are the
# top's shortest resource. Global routing counts them in full and the detailed router closes the rest.
set layer_adjustment {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}


# Spare sites over the band and the spine. The ring and the pass-through run in the spine, so its
# sites carry their flops, and band sites carry them only near those registers.
set spare_area_clocks {band {clk_core} spine {clk_core clk_ring clk_pt}}
# No spare site within this distance of a corner where the spine meets the band. Global routing ended
# 1 track short at the spine's east corner with the band (141%), where a site stood (runs/spares.rst).
set spare_corner_keep_out 60.0
# No partial blockage around the top's sites: with them the first placement pushed the band's west end
# into the west channel, and global routing failed there at 424% (runs/spares.rst)
set spare_halo 0.0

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
# The top's ring registers move 0.3 ns towards its core registers' arrival, for shift mode's one
# clock source, and the registers behind the ring's input ports keep that much hold in hand
set clock_balance {{clk_ring clk_core 0.3}}
set clock_balance_ports {ring_in_* scan_in*}
# The partitions' clk_core pins are driven 0.1 ns later, so that their registers meet the top's. On
# nominal wires flat timing put them 0.23 ns ahead, and 0.2 ns was used. On the slow corner's wires
# the partitions' own trees are longer, and with 0.2 ns their registers came out at 2.396 to 2.583 ns
# against the top's 2.208 to 2.381 ns, over the 2.5 ns insertion and 0.35 ns spread bounds.
set block_clock_delay {clk_core 0.1}
# Register spread: the tree builder's own, 0.216 ns routed against the plan's 0.25 ns
set clock_spread_limit {}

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
# On the corner wire values the global-route estimate reads the top 0.25 to 0.8 ns below its extracted
# route (runs/timing_trace.rst), and the round after detailed routing repairs setup, so the floor
# only stops a layout that is far off
set route_setup_floor -0.5
# Sign-off read slews over the limit on the routed top's scan_mode nets, which func mode holds
# constant, and on long nets that the routed wires made slower than their estimates
# (runs/signoff_top.rst), so slew and load are repaired again on the extracted wires after detailed
# routing, with the test pins' case analysis lifted
set route_repair_design 1
# Setup margin of the repair on the routed wires. Sign-off read the merge unit's clock-gate enable
# path 0.24 ns below the flow (-0.083 ns against +0.157 ns), so paths within 0.3 ns are repaired.
# The flow now times sign-off's wires itself, and the margin is kept until a rebuild tries less.
set route_setup_margin 0.3
