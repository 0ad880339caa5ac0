# Global route, antenna repair, fill and detailed route

source flow/load.tcl
source flow/stage.tcl
read_db $results/4_cts.odb
read_built_timing

set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route, which stops on overflow
global_route -congestion_report_file $results/reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_grt_first

# Repair on the routed estimates, with the touched nets routed again
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design_test_pins
protect_block_inputs
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Legalizing the round's hold cells moves cells of setup paths too. On sign-off's corner wire values
# the top's setup went from +0.380 ns after repair to -0.200 ns after legalization and the route, so
# a layout that misses setup here gets a second round.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  report_stage 5_1_grt_second
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  protect_block_inputs
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_stage 5_1_grt
save_stage 5_1_grt

# Detailed routing takes long, so a layout that misses setup by more than the floor goes no further
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $route_setup_floor} {
  error "route: setup slack [format %.3f $worst] ns at global route, under $route_setup_floor ns"
}

# Diodes, detailed route
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
detailed_route -output_drc $results/reports/5_2_route_drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

# Hold again on extracted wires, whose short paths into the SRAMs come out faster than estimated,
# with the new cells routed in place. Where the level asks for it, slew and load are repaired there
# too: the routed wires of the top's longest nets came out slower than their global-route estimates.
# Setup is repaired there as well, since the normalizer's write into the peak list, over a long
# wire of single-strength buffers, read 0.1 ns worse routed than at global route, with the level's
# own margin for what sign-off reads below the flow.
read_extracted 5_2_route
report_stage 5_2_route
global_route -start_incremental
if {$route_repair_design} {
  repair_design_test_pins
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
protect_block_inputs
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/reports/5_route_drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

# Slew and load once more on the final wires. The round above adds hold and setup cells after its
# slew repair, and on sign-off's slow-corner wires five of the top's pins then read up to 1.084 ns
# against the 1 ns limit.
if {$route_repair_design} {
  read_extracted 5_3_route
  report_stage 5_3_route
  global_route -start_incremental
  repair_design_test_pins
  protect_block_inputs
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/reports/5_route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
}

# Fill cells only, because decap cells break the Metal1 spacing rule M1.b
filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $results/reports/5_route_antennas.rpt
save_stage 5_route
