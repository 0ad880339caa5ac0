# Top level: partitions two by two around a spine, the lists in the band between the rows

set heads [insts_of erne_head]
if {[llength $heads] != 4} {
  error "floorplan: expected 4 partitions, found [llength $heads]"
}
set head_master [[lindex $heads 0] getMaster]
set head_width [expr {double([$head_master getWidth]) / $dbu}]
set head_height [expr {double([$head_master getHeight]) / $dbu}]

# Outline from the partitions, the spine, the band and the edge channels
set core_width [expr {ceil((2 * $head_width + $spine_width + 2 * $edge_channel) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $head_height + $band_height) / $row_height) * $row_height}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin_x}]
set die_height [expr {$core_y1 + $core_margin_y}]
puts [format "floorplan: die %.2f x %.2f um (%.2f mm2)" $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_kit_tracks

# Partitions by name: 0 and 1 west, 2 and 3 east, each with its east edge towards the spine
set west_x [expr {$core_x0 + $edge_channel}]
set east_x [expr {$core_x1 - $edge_channel - $head_width}]
set north_y [expr {$core_y1 - $head_height}]
set head_places [list \
  [list $west_x $north_y R0] \
  [list $west_x $core_y0 MX] \
  [list $east_x $north_y MY] \
  [list $east_x $core_y0 R180]]
foreach head $heads place $head_places {
  lassign $place x y orientation
  place_macro -macro_name [$head getName] -location [list $x $y] -orientation $orientation -exact
  $head setPlacementStatus FIRM
}
set spine_x0 [expr {$west_x + $head_width}]
set spine_x1 $east_x
set band_y0 [expr {$core_y0 + $head_height}]
set band_y1 $north_y

# Lists at the top of the band, pins facing south, one each side of the spine: at the band's outer end
# or a gap away from the spine
set peak [lindex [insts_of $peak_list] 0]
set plane [lindex [insts_of $plane_list] 0]
set lists [lmap name $list_order {set $name}]
foreach list $lists side {west east} place $list_ends {
  set width [expr {[[$list getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$list getMaster] getHeight] / double($dbu)}]
  if {$side eq "west"} {
    set x [expr {$place eq "outer" ? $west_x : $spine_x0 - $list_spine_gap - $width}]
  } else {
    set x [expr {$place eq "outer" ? $core_x1 - $edge_channel - $width : $spine_x1 + $list_spine_gap}]
  }
  if {$place eq "spine"} {
    set x [expr {round($x / $site_width) * $site_width}]
  }
  place_macro -macro_name [$list getName] -location [list $x [expr {$band_y1 - $list_gap - $height}]] \
    -orientation R0 -exact
  $list setPlacementStatus FIRM
}
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo

# Lists keep a wider halo than the partitions, whose own edges hold no cells
set margin [expr {int($list_halo * $dbu)}]
foreach list [list $peak $plane] {
  set box [$list getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# The band west of the spine, with its edge channel, at a lower density, where the peak list's pins
# and the frame-work units' wires meet. The rows of the list's read register stay out of it, since a
# partial blockage over fixed cells fails the placement check.
if {$west_band_density < 1.0} {
  set list_box [[lindex $lists 0] getBBox]
  set halo [expr {int($list_halo * $dbu)}]
  set row_dbu [expr {int(round($row_height * $dbu))}]
  set core_y0_dbu [expr {int(round($core_y0 * $dbu))}]
  set pinned_y [expr {$core_y0_dbu + (([$list_box yMin] - $halo - $core_y0_dbu) / $row_dbu - $list_read_rows) * $row_dbu}]
  foreach box [list \
    [list [expr {int($core_x0 * $dbu)}] [expr {int($band_y0 * $dbu)}] [expr {[$list_box xMax] + $halo}] $pinned_y] \
    [list [expr {[$list_box xMax] + $halo}] [expr {int($band_y0 * $dbu)}] \
      [expr {int($spine_x0 * $dbu)}] [expr {int($band_y1 * $dbu)}]]] {
    set partial [odb::dbBlockage_create $block {*}$box]
    $partial setMaxDensity [expr {100.0 * $west_band_density}]
  }
}

# Edge channels beside the partitions at a low density. They carry the head streams' port logic,
# and with the spare groups in the band, timing-driven placement on sign-off's corner wire values
# spilled the band's frame-work logic down the west channel, whose 72 vertical tracks then could not
# carry the 101 nets back to the band (global routing failed there).
foreach x [list $core_x0 [expr {$core_x1 - $edge_channel}]] {
  foreach span [list [list $core_y0 $band_y0] [list $band_y1 $core_y1]] {
    lassign $span y0 y1
    set partial [odb::dbBlockage_create $block [expr {int($x * $dbu)}] [expr {int($y0 * $dbu)}] \
      [expr {int(($x + $edge_channel) * $dbu)}] [expr {int($y1 * $dbu)}]]
    $partial setMaxDensity [expr {100.0 * $edge_channel_density}]
  }
}

# Head streams and each partition's scan ports on the edge beside it
foreach head $heads place $head_places index {0 1 2 3} {
  lassign $place x y orientation
  set edge [expr {$index < 2 ? "left" : "right"}]
  set names [ports_matching "h${index}_*"]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![string match {scan_[io]*\[*} [$bterm getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $head} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  set partition_scan($index) $names
  set_io_pin_constraint -pin_names $names -region $edge:$y-[expr {$y + $head_height}]
}

# Pass-through at the spine on both edges, the rest of the spine's ports on the south edge
set_io_pin_constraint -pin_names [ports_matching $north_spine_pins] -region top:$spine_x0-$spine_x1
set south_names {}
foreach name [ports_matching $south_spine_pins] {
  set taken 0
  foreach index {0 1 2 3} {
    if {$name in $partition_scan($index)} {
      set taken 1
    }
  }
  if {!$taken} {
    lappend south_names $name
  }
}
set_io_pin_constraint -pin_names $south_names -region bottom:$spine_x0-$spine_x1
place_pins -hor_layers $horizontal_pin_layer -ver_layers $spine_pin_layers \
  -min_distance 1 -min_distance_in_tracks

# Pass-through stages at the north end, the middle and the south end of the spine, each in a
# region of its own so that the 192-bit hops between them are about a third of the die each.
# Their flops join the regions after the scan swap, which makes the instances anew.
set stage_height [expr {ceil($pass_stage_height / $row_height) * $row_height}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set stage_boxes [dict create \
  north_stage [list [expr {$core_y1 - $stage_height}] $core_y1] \
  middle_stage [list [expr {$middle_y - $stage_height / 2}] [expr {$middle_y + $stage_height / 2}]] \
  south_stage [list $core_y0 [expr {$core_y0 + $stage_height}]]]
dict for {stage span} $stage_boxes {
  lassign $span y0 y1
  set region [odb::dbRegion_create $block pass_$stage]
  odb::dbBox_create $region [expr {int($spine_x0 * $dbu)}] [expr {int($y0 * $dbu)}] \
    [expr {int($spine_x1 * $dbu)}] [expr {int($y1 * $dbu)}]
  dict set region_members pass_$stage [list "u_pass_through.${stage}*" 192]
}

# Each list's read register stands in the rows right under the list, each flop below its own data
# pin. The registers' loads lie along the band and the spine, and the placer took some of them up
# to 2.5 mm from their list, where sign-off found the list's read path 0.06 ns short of the period
# (runs/signoff_top.rst). They are placed after the scan swap, which makes the flops anew.
foreach list [list $peak $plane] prefix $list_read_registers {
  lappend pinned_registers [list $list A_DOUT $prefix $list_read_rows $list_halo]
}
