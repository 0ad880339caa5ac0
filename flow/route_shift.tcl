# Hold in shift mode on the routed layout. Shift times the scan and capture paths between clocks at
# the tester's rate, which the func-mode repair of route.tcl does not see, so misses found here get
# hold cells, routed in place.

set ::SIGNOFF_MODE shift
source flow/load.tcl
source flow/stage.tcl
read_db $results/5_route.odb
read_built_timing

set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_extracted 5_3_shift_before
report_stage 5_3_shift_before

remove_fillers
global_route -start_incremental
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
