include = "signoff/erne_top_eco.limits.toml"
design = "designs/erne_top.json"
# The kit's extra DRC decks run flat on one thread each. They take about 25 minutes here, and hours
# if the partitions' runs are missing, since the partitions' layouts are then checked too
# (runs/drc_decks.rst)
patience = 5

[files]
synth = "build/erne_top/synth/erne_top.v"
def = "build/erne_top_eco/6_final.def"
gds = "build/erne_top_eco/6_final.gds"

# The derived kit's LEF views, which the ECO's layout was built on. The signed-off start layout holds
# the six banned cells, which the derived views lack, so the installed kit's views of those six
# alone are read beside them. The ECO's layout holds none of them (make eco-banned).
[platform]
lef = ["build/kit_eco/sg13g2_tech.lef", "build/kit_eco/sg13g2_stdcell.lef", "build/kit_eco/retired/retired_cells.lef"]

# The derived kit at every corner: Liberty without the banned cells, and each corner's own extraction
# rules, the installed rules with sign-off's corner factor (1.12 slow, 0.88 fast) on capacitance
# and 12% more on Metal1 to TopMetal1, which sign-off reads as given
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/kit_eco/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = "build/kit_eco/retired/retired_slow_1p08V_125C.lib"
rcx = "build/kit_eco/rcx_patterns_slow.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/kit_eco/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = "build/kit_eco/retired/retired_typ_1p20V_25C.lib"
rcx = "build/kit_eco/rcx_patterns_typical.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/kit_eco/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = "build/kit_eco/retired/retired_fast_1p32V_m40C.lib"
rcx = "build/kit_eco/rcx_patterns_fast.rules"

# The signed-off layout
[frozen]
start = "build/erne_top/6_final.def"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the kit update replaces banned cells in place and repairs timing on the signed-off layout, and no macro, partition or pin moves"

# Modes: one SDC, which reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/erne_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erne_top.sdc"]

# Vote banks inside every partition, then the peak and plane lists
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The hardened partition, placed four times
[[macro]]
name = "erne_head"
lef = "build/erne_head_eco/abstract/erne_head.lef"
gds = "build/erne_head_eco/6_final.gds"
report = "build/signoff/erne_head_eco/report.json"
lib = { slow = "build/erne_head_eco/abstract/erne_head_slow.lib", typical = "build/erne_head_eco/abstract/erne_head_typical.lib", fast = "build/erne_head_eco/abstract/erne_head_fast.lib" }

[timing]
max_fanout = 8
max_slew_ns = 1.0

# Every port: an sg13g2_buf_4 drives each input, and each output sees the chip's receiving buffer and
# about 100 um of its wire (20 fF).
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Shift mode keeps the functional budgets of the locked limits on the functional ports
[[timing.port]]
name = ["h0_*", "h1_*", "h2_*", "h3_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "pl_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan in func mode: the chains carry nothing, and the ports take the pass-through bus's budget, the
# smallest of the level
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan in shift mode: the tester's budget, 20 ns of the 50 ns shift period on each side
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The tester moves the reset pins 15 ns after its shift clock, so that with scan_mode the core reset
# reaches each partition's ring status bits and the ring's output budget in one shift period
[[timing.port]]
name = ["rst_core_n", "rst_pt_n", "rst_ring_n"]
modes = ["shift"]
input_ns = [0.0, 15.0]

# Reset pins into the partitions, which release them through their own synchronizers
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["g_head[*].u_head.rst_core_n", "g_head[*].u_head.rst_ring_n"]
modes = ["func"]
reason = "each partition asserts the reset at once, releases it through its own two-flop synchronizers and passes the core's reset state to its ring domain through another, which the partition's own sign-off checks"

# Resets: asserted at once, released through each domain's two-flop synchronizer. The ring domain
# sees the core's reset state only through a synchronizer of its own (below).
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pt_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted at once and released through its own domain's two-flop synchronizer at this level and in each partition; each pin clears only its own domain's flops"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pt_n", "rst_ring_n"]
modes = ["shift"]
reason = "the tester drives the reset pins in step with the 50 ns shift clock, and scan_mode routes them past the synchronizers"

# Core reset state to the ring node: the core's synchronized reset into a two-flop synchronizer on
# clk_ring, so that both its edges reach the node's status at ring edges
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.released"]
modes = ["func"]
reason = "the core domain's synchronized reset, a level that changes only at core reset and release; the ring node reads it only through the synchronizer"

# Top ring node handshake: request and acknowledge levels, and the commit-pending level, each into a
# two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_core.u_settings.commit_pending"]
reason = "four-phase request and acknowledge levels of the ring node, and the commit-pending level, each held until the other side has answered"

# Holding register into the core: sampled only in the strobe cycle that the synchronized request opens
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_address", "u_ring_node.hold_data", "u_ring_node.hold_read"]
reason = "the ring node's holding register, written before request rises and not again until acknowledge falls; the core samples it only in the strobe cycle after the synchronized request"

# Read data back to the ring: copied only once the synchronized acknowledge is seen
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_capture"]
reason = "loaded by the core before acknowledge rises and only on a new request; the ring side copies it in the cycle that it sees the synchronized acknowledge"

# The top's own chains are tied low in the RTL and stitched on the floorplanned database; the
# partitions' chains pass through to their own ports
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains on the floorplanned database"

[power]
mode = "func"

# The ECO's own bounds (doc/specification.rst, Kit update), from the 9,823 banned instances and the
# 34,543 standard cells placed at the top, spare cells included
[[goal]]
figure = "cells_resized"
max = 10806

[[goal]]
figure = "cells_moved"
max = 9823

[[goal]]
figure = "cells_added"
max = 346

[[goal]]
figure = "nets_rerouted"
max = 21611
