# Extraction, final timing and the hand-off netlist and DEF

source flow/load.tcl
source flow/stage.tcl
read_db $results/5_route.odb
read_built_timing

# The database and DEF are written ahead of extraction, which drops the router's patches. A session
# in shift mode only reports.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "func"} {
  save_stage 6_final
  write_verilog $results/6_final.v
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $results/6_final_$mode.spef
read_spef $results/6_final_$mode.spef
if {$mode eq "func"} {
  report_stage 6_final
} else {
  report_stage 6_final_$mode
}
