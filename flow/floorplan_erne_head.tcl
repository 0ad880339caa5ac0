# Head partition: two banks on each long edge, logic band between

set banks [insts_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $banks] != 4} {
  error "floorplan: expected 4 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# Outline from the band's utilization
set core_width [expr {ceil((2 * $bank_width + $bank_gap) / $site_width) * $site_width}]
set bank_rows [expr {int(ceil(($bank_height + $bank_halo) / $row_height))}]
set band_rows [expr {int(ceil($cell_area / ($target_utilization * $core_width * $row_height)))}]
set core_height [expr {(2 * $bank_rows + $band_rows) * $row_height}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin_x}]
set die_height [expr {$core_y1 + $core_margin_y}]
puts [format "floorplan: die %.2f x %.2f um, band %d rows (%.2f um)" \
  $die_width $die_height $band_rows [expr {$band_rows * $row_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_kit_tracks

# Banks flush with the core edges, pins facing the band
set bank_places [list \
  [list $core_x0 [expr {$core_y1 - $bank_height}] R0] \
  [list [expr {$core_x1 - $bank_width}] [expr {$core_y1 - $bank_height}] R0] \
  [list $core_x0 $core_y0 MX] \
  [list [expr {$core_x1 - $bank_width}] $core_y0 MX]]
foreach bank $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
  $bank setPlacementStatus FIRM
}
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo -row_min_width $row_min_width

# Pins inside the band's span: head and scan west, peaks, ring, clocks and resets east at the south end
set band_y0 [expr {$core_y0 + $bank_rows * $row_height}]
set band_y1 [expr {$core_y1 - $bank_rows * $row_height}]
set east_y1 [expr {$band_y0 + $east_pin_share * ($band_y1 - $band_y0)}]
set_io_pin_constraint -pin_names [ports_matching $west_pins] -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names [ports_matching $east_pins] -region right:$band_y0-$east_y1
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
  -exclude top:* -exclude bottom:*
