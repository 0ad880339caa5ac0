# Nominal parasitics of a routed level from its DEF, extracted as sign-off extracts them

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
read_def $::env(RESULTS)/6_final.def

extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF_OUT)
