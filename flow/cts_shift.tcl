# Repair in shift mode, where scan paths are timed

set ::SIGNOFF_MODE shift
source flow/load.tcl
source flow/stage.tcl
read_db $results/4_5_func.odb
read_built_timing

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement
save_stage 4_cts
report_stage 4_cts_shift
