# Views, corners and stage files for every layout step

set design $::env(DESIGN)
set results $::env(RESULTS)
set sdc_file $::env(SDC_FILE)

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

# A block's timing views are written with one corner loaded
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach sram $srams {
    read_liberty -corner $corner $kit_ref/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
  }
  foreach block $blocks {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
  }
}

proc read_timing {} {
  set ::clock_tree_built 0
  read_sdc $::sdc_file
  source $::rc_script
  set_dont_use $::layout_dont_use
}

proc read_stage {name} {
  read_db $::results/$name.odb
  read_timing
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
