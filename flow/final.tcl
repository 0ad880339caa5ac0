# Extraction, final timing and the hand-off netlist and DEF

source flow/load.tcl
source flow/stage.tcl
read_db $results/5_route.odb
read_built_timing

# The func session writes the database, the netlist and every corner's parasitics, which the shift
# session, the partition's views, the clock reports and flat timing read. A shift session only reports.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "func"} {
  save_stage 6_final
  write_verilog $results/6_final.v
  extract_corners 6_final {slow typical fast}
}
read_corner_parasitics 6_final
if {$mode eq "func"} {
  report_stage 6_final
} else {
  report_stage 6_final_$mode
}
