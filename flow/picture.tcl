# Picture of a stage's DEF, for OpenROAD's own viewer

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
read_def $::env(DEF)

foreach net {VDD VSS} {
  check_power_grid -net $net
}
if {[info exists ::env(AREA)]} {
  save_image -area $::env(AREA) -resolution $::env(RESOLUTION) $::env(PICTURE)
} else {
  save_image -resolution $::env(RESOLUTION) $::env(PICTURE)
}
