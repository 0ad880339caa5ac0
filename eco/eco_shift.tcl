# Shift mode on the ECO's routed layout: setup and hold, routed in place

set ::SIGNOFF_MODE shift
source flow/load.tcl
source flow/stage.tcl
read_db $results/5_route.odb
read_built_timing

set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_extracted eco_shift_before
report_stage eco_shift_before

# The reset pins' shift-mode paths to the ring's output ports keep only a few tenths of a
# nanosecond within their port budgets, and the larger replacement cells and the higher wire
# capacitance take most of it, so shift mode gets a setup repair here as well as hold, with
# 0.2 ns in hand for sign-off's derates.
set shift_setup_margin 0.2
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $shift_setup_margin
repair_timing -hold -hold_margin $hold_margin
protect_block_inputs
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/reports/5_route_drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $results/reports/5_route_antennas.rpt
save_stage 5_route
