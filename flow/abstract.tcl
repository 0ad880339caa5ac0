# LEF abstract and one corner's timing view of the routed partition

source flow/load.tcl
source flow/stage.tcl

if {[llength $corners] != 1} {
  error "abstract: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]
set views $::env(BLOCK_VIEWS)
file mkdir $views

read_db $results/6_final.odb
read_built_timing
read_corner_parasitics 6_final
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
