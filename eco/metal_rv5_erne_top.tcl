# Read requests kept through a core reset on the revision-0 ring node, as a metal-only change of
# the top. The request register's data gate takes the core-not-ready term through a spare
# multiplexer, which passes it only while the holding register carries no read. This fits the
# layouts whose core_ready_ring came from an erne_reset_sync; the RTL now keeps the read itself.
set clear [data_gate u_ring_node.request]
set not_ready [input_reaching $clear {*u_core_ready.released*}]
set keep [take_spare sg13g2_mux2_1 $clear]
connect_input $keep A0 [[[find_pin $not_ready] getNet] getName]
connect_input $keep S u_ring_node.hold_read
if {[tie_value [[find_pin $keep/A1] getNet]] ne "0"} {
  tie_input $keep/A1 0
}
move_loads [list $not_ready] $keep X
