# LEF abstract and one corner's timing view of the placed partition

source flow/load.tcl
read_stage 4_place

if {[llength $corners] != 1} {
  error "abstract: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]
set views $::env(BLOCK_VIEWS)
file mkdir $views

estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
