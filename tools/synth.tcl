# Synthesis of one level for gatesyn; the make include passes every input by environment

set design $::env(DESIGN)
set_thread_count $::env(SYNTH_THREADS)

# Standard cells first, since the first file sets the units; SRAMs and hardened blocks last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Scan flops come in by swap after the floorplan, clock gates only by instance in the RTL
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay as written, so that the RTL check and the scan chains see every one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
  set_keep_hierarchy -all
}

foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
# Verilog defines, such as ERNE_REVISION=1 for the metal revision
set rtl_defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend rtl_defines -define $define
  }
}
read_rtl -top $design {*}$rtl_defines {*}$::env(RTL_FILES)
link_design $design

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  synthesize -stages $::env(SYNTH_STAGES)
} else {
  synthesize
}

write_netlist $::env(SYNTH_OUT)
report_cell_usage
report_design_area
report_checks -path_count 5
