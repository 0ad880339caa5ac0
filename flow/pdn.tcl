# Power grid

source flow/load.tcl
read_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$topmetal1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# A partition's Metal5 straps run across the logic, one of each net in the gaps between two pairs
# of rails. They stay narrow, since a strap that comes near a rail blocks that rail's stacked vias
# to TopMetal1 (1.8 um left whole rows of rails without a via).
if {[info exists metal5_pitch]} {
  add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -spacing [expr {$row_height - $metal5_width}] -offset [expr {1.5 * $row_height - $metal5_width / 2}]
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}
}

# The TopMetal2 straps are the level's supply pins, so they run to the die's edge, where the chip's
# grid can join them in line
if {[info exists topmetal2_pitch]} {
  add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
    -offset [expr {$topmetal2_pitch / 4}] -extend_to_boundary
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# The SRAMs' supply pins run on Metal4, so denser Metal5 straps cross them under the TopMetal1
# straps. Their pitch lets every piece of a split supply pin meet one strap of its net.
foreach sram $srams {
  define_pdn_grid -macro -name grid_$sram -cells $sram -grid_over_boundary
  add_pdn_stripe -grid grid_$sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
  add_pdn_connect -grid grid_$sram -layers {Metal4 Metal5}
  add_pdn_connect -grid grid_$sram -layers {Metal5 TopMetal1}
}

# Hardened partitions bring their own grid up to TopMetal1 pins, which TopMetal2 meets through TopVia2
foreach block_name $blocks {
  define_pdn_grid -macro -name grid_$block_name -cells $block_name -grid_over_boundary
  add_pdn_connect -grid grid_$block_name -layers {TopMetal1 TopMetal2}
}

pdngen
save_stage 3_pdn
