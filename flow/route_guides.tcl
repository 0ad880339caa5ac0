# Global route of the tree stage, for its guides; nothing is saved

source flow/load.tcl
source flow/stage.tcl
read_db $results/4_cts.odb
read_built_timing

set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $results/reports
global_route -guide_file $reports/route.guide -verbose
