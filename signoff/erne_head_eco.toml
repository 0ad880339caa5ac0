include = "signoff/erne_head_eco.limits.toml"
design = "designs/erne_head.json"
patience = 2

[files]
synth = "build/erne_head/synth/erne_head.v"
def = "build/erne_head_eco/6_final.def"
gds = "build/erne_head_eco/6_final.gds"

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
start = "build/erne_head/6_final.def"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "the kit update replaces banned cells in place and repairs timing on the signed-off layout, and no macro, partition or pin moves"

# Modes: one SDC, which reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/erne_head.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erne_head.sdc"]

# Vote banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's lists, which the top-level testbench around the partition needs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[timing]
max_fanout = 8
max_slew_ns = 1.0

# Every port: the top's sg13g2_buf_4 drives each input, and each output sees the input of the top's
# buffer beside the pin and up to 50 um of wire (10 fF).
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Head stream: the top's 3.5 ns outside the die, plus 0.4 ns for the top's port buffer and the channel
# wire from the die's west edge to the partition's
[[timing.port]]
name = "hd_*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# Peaks to the top: the core period split evenly, 3.5 ns on the top's side
[[timing.port]]
name = "pk_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Ring: half the ring period outside, as at the top
[[timing.port]]
name = "ring_*"
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan in func mode: the chains carry nothing, and the ports take the peak stream's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Scan in shift mode: the tester's 20 ns at the top's pins plus 1 ns for the channel buffers to the
# partition. The tester moves the reset pins in step with the shift clock.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "rst_core_n", "rst_ring_n"]
modes = ["shift"]
input_ns = [0.0, 21.0]
output_ns = [0.0, 21.0]

# Resets: asserted at once, released through each domain's two-flop synchronizer. The ring domain
# sees the core's reset state only through a synchronizer of its own (below).
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each asserted at once and released through its own domain's two-flop synchronizer; each pin clears only its own domain's flops"

# In shift mode scan_mode routes the reset pins past the synchronizers, and the tester drives them in
# step with the shift clock
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "the tester drives the reset pins in step with the 50 ns shift clock, and scan_mode routes them past the synchronizers"

# Core reset state to the ring node: the core's synchronized reset into a two-flop synchronizer on
# clk_ring, so that both its edges reach the node's status at ring edges
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.released"]
modes = ["func"]
reason = "the core domain's synchronized reset, a level that changes only at core reset and release; the ring node reads it only through the synchronizer"

# Ring node handshake: request and acknowledge levels, and the commit-pending level, each into a
# two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_settings.commit_pending"]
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

# Partition index: tied at the top
[[crossing]]
scheme = "static"
from = ["head_index"]
reason = "the top ties each partition's index to a constant"

# Scan ports are in the RTL with their outputs tied low, and the layout swaps and stitches the flops
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains on the floorplanned database"

# The refined offset stays below 4,200 mm, so the top three bits of the record's 16-bit offset field
# are always 0
[power]
mode = "func"

# The ECO's own bounds (doc/specification.rst, Kit update), from the 4,735 banned instances and the
# 26,668 standard cells placed in the partition, spare cells included
[[goal]]
figure = "cells_resized"
max = 5209

[[goal]]
figure = "cells_moved"
max = 4735

[[goal]]
figure = "cells_added"
max = 267

[[goal]]
figure = "nets_rerouted"
max = 10417
