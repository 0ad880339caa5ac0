# Clock trees, macro clock advance, timing repair at both corners

source flow/load.tcl
source flow/stage.tcl
read_stage 4_place

file mkdir $results/reports
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer

# SRAM clock pins are kept off the tree and hung on it afterwards
set macro_clocks {}
foreach sram $srams {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram" *] -filter is_register_clock] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend macro_clocks [$iterm getInst] [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Register trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
estimate_parasitics -placement

# Nets of the tree that reach a net through its buffers alone, so carry the same gating
proc tree_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::cts_buffers
          && ![string match *_clock [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        lappend found $output
        lappend queue $output
      }
    }
  }
  return $found
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro's clock comes from its own buffer, on the tree net and in the size that bring it
# closest to the mean arrival at its read-data flops less the advance. The read path into those flops
# binds the period, and the paths into the macro have slack to give. Only nets behind the same gating
# as the macro's own clock net are taken.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
dict for {inst pins} $macro_clocks {
  set name [$inst getName]
  set target [expr {[mean_arrival [read_data_clock_pins $inst]] - $macro_clock_advance}]

  set buffer [odb::dbInst_create $block [$db findMaster [lindex $macro_clock_buffers 0]] ${name}_clock]
  set clock_net [odb::dbNet_create $block ${name}_clock]
  $clock_net setSigType CLOCK
  [$buffer findITerm X] connect $clock_net
  lassign [iterm_center [lindex $pins 0 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    [lindex $pin 0] connect $clock_net
  }

  set input [$buffer findITerm A]
  set first_pin [sta::db_to_sta_pin [lindex $pins 0 0]]
  set best {}
  foreach net [tree_nets [lindex $pins 0 1]] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [iterm_center $driver] driver_x driver_y
      set reach [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$reach > $macro_clock_reach || [$net getITermCount] > 8} {
        continue
      }
    }
    $input connect $net
    foreach size $macro_clock_buffers {
      $buffer swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set error [expr {abs([get_property $first_pin arrival_max_rise] - $target)}]
      if {$best eq "" || $error < [lindex $best 2]} {
        set best [list $net $size $error]
      }
    }
    $input disconnect
  }
  lassign $best net size
  puts "$name: $size from [$net getName]"
  $input connect $net
  $buffer swapMaster [$db findMaster $size]
  estimate_parasitics -placement
  set_dont_touch [sta::db_to_sta_inst $buffer]
}
detailed_placement
save_stage 4_4_tree
report_macro_clocks 4_4_tree

# Constraints again, now with propagated clocks
read_built_timing

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
save_stage 4_5_func

report_stage 4_5_func
