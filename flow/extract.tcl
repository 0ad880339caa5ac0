# Nominal parasitics of a routed level from its DEF, extracted as sign-off extracts them, by default
# from the final DEF

set design $::env(DESIGN)
source flow/settings/kit.tcl
source flow/settings/$design.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams {
  read_lef $kit_ref/sg13g2_sram/lef/$sram.lef
}
foreach block $blocks {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
set def $::env(RESULTS)/6_final.def
if {[info exists ::env(DEF)]} {
  set def $::env(DEF)
}
read_def $def

extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF_OUT)
