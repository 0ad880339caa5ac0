# Kit-update ECO on a signed-off routed level

source flow/load.tcl
source flow/stage.tcl

# Banned cells and the allowed cell of the same function that takes each one's place. The delay
# cell goes to the next longer one, so hold paths keep their margin, and setup repair follows.
set replacement {
  sg13g2_buf_1 sg13g2_buf_2
  sg13g2_inv_1 sg13g2_inv_2
  sg13g2_ebufn_2 {}
  sg13g2_ebufn_4 {}
  sg13g2_ebufn_8 {}
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
}
lappend layout_dont_use {*}[dict keys $replacement]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $results/reports

proc count_banned {file} {
  set counts [dict create]
  foreach cell [dict keys $::replacement] {
    dict set counts $cell 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $counts $master]} {
      dict incr counts $master
    }
  }
  set out [open $file w]
  set total 0
  dict for {cell count} $counts {
    puts $out [format "%-24s %6d" $cell $count]
    incr total $count
  }
  puts $out [format "%-24s %6d" total $total]
  close $out
  return $total
}

set banned [count_banned $results/reports/eco_banned_before.txt]
puts "eco: $banned banned instances at the start"

# Place, master and status of every instance, against which the next legalization and routing
# find what changed
proc take_snapshot {} {
  set ::snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::snapshot [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
}
take_snapshot

set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental

# Banned cells replaced in place
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $replacement $master]} {
    continue
  }
  set allowed [dict get $replacement $master]
  if {$allowed eq ""} {
    error "eco: [$inst getName] is a $master, which has no allowed cell of the same function"
  }
  $inst swapMaster [$db findMaster $allowed]
  incr swapped
}
puts "eco: $swapped instances replaced"

# The constraints are read once the banned cells are gone: the derived Liberty lacks them, and the
# scan ports take their chain's clock from a trace through the chain's last cells, which fell back to
# every clock while a banned inverter stood in the way (a func-mode miss of 7.6 ns from scan_in to a
# flop clocked by another clock).
read_built_timing
read_extracted eco_swapped
report_stage eco_swapped

# Partitions' clock pins. The updated kit's slow wires bring each partition's clk_core pin about
# 0.05 ns later and lengthen the partition's own tree, which takes the flat insertion past 2.5 ns.
# The pins' delay chains (flow/cts.tcl) get stronger buffers until every pin is back at the frozen
# top's latest arrival, 1.145 ns at the slow corner (partition pins 1.098 to 1.145 ns on the
# frozen top's final parasitics, layouts of commit a4e70a0).
set block_clock_arrival [dict create erne_top {clk_core 1.145}]
if {[dict exists $block_clock_arrival $design]} {
  foreach {clock target} [dict get $block_clock_arrival $design] {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $blocks} {
        continue
      }
      set pin [sta::db_to_sta_pin [$inst findITerm $clock]]
      set chain {}
      for {set count 0} {[set buffer [$block findInst [$inst getName]_${clock}_delay_$count]] ne "NULL"} {incr count} {
        lappend chain $buffer
      }
      if {$chain eq {}} {
        error "eco: [$inst getName]/$clock has no delay chain"
      }
      set start [get_property $pin arrival_max_rise]
      foreach master {sg13g2_buf_8 sg13g2_buf_16} {
        if {[get_property $pin arrival_max_rise] <= $target} {
          break
        }
        foreach buffer $chain {
          $buffer setDoNotTouch 0
          $buffer swapMaster [$db findMaster $master]
          $buffer setDoNotTouch 1
        }
      }
      set end [get_property $pin arrival_max_rise]
      puts [format "eco: %s/%s from %.3f to %.3f ns by %d buffers of %s" [$inst getName] $clock $start $end \
        [llength $chain] [[[lindex $chain 0] getMaster] getName]]
      if {$end > $target} {
        error "eco: [$inst getName]/$clock arrives at $end ns, later than $target ns"
      }
    }
  }
}

# Repair on the derived wire values: setup at the slow corner, hold at the fast one. Slew and
# capacitance only: with the base's wire length limit, repair split 75 long nets of unchanged cells
# at the top and sized their drivers down (an inv_16 to an inv_4 on a multiplier operand), which
# cost 1.2 ns on that path after routing.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length 0
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design_test_pins
protect_block_inputs

# Only new and resized cells, and at the top the neighbours that they overlap, move in legalization.
# Unchanged cells are locked around it and get their own status back after it. At the top, with
# every neighbour locked, 377 replaced cells went over 200 um to a free place and the incremental
# global route overflowed by 4,562 tracks at the band's west end, so there legalization may shift the
# cells that a larger replacement overlaps.
set lock_unchanged [expr {$design ne "erne_top"}]
proc legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::snapshot $name]} {
      continue
    }
    lassign [dict get $::snapshot $name] location master status
    if {$::lock_unchanged && [[$inst getMaster] getName] eq $master && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Wires of every net on a cell that is new, resized or moved are taken out for routing again
proc unroute_changed {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::snapshot $name]} {
      lassign [dict get $::snapshot $name] location master status
      if {[$inst getLocation] eq $location && [[$inst getMaster] getName] eq $master} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set unrouted 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "eco: [dict size $nets] nets on changed cells, $unrouted wires taken out"
}

# Detailed route of the changed nets. Markers that it leaves are mended on the routed layout by the
# layout tool's own step, since the top's ECO ended its detailed route with 431 of them at the band's
# west end.
source $::env(LAYOUT_HOOKS)
proc route_changed {report} {
  detailed_route -output_drc $report \
    -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
  set file [open $report]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  if {$markers > 0} {
    set left [mend_routing]
    puts "eco: $markers routing markers after detailed route, $left after mending"
    if {$left > 0} {
      error "eco: $left routing markers left"
    }
  }
}

legalize_changed
unroute_changed
global_route -end_incremental

# A run that stops at the global route (ECO_UNTIL=global_route) keeps the stage for its reports
if {[info exists ::env(ECO_UNTIL)] && $::env(ECO_UNTIL) eq "global_route"} {
  estimate_parasitics -global_routing
  report_stage eco_global_route
  save_stage eco_global_route
  exit
}
repair_antennas $antenna_diode -ratio_margin $antenna_margin
legalize_changed
route_changed $results/reports/eco_route_drc.rpt
take_snapshot

# Setup and hold again on extracted wires, with the new cells routed in place. On sign-off's corner
# wires the top's normalizer write into the peak list read -0.142 ns after a round of hold alone.
read_extracted eco_route
report_stage eco_route
global_route -start_incremental
if {$route_repair_design} {
  repair_design_test_pins
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
protect_block_inputs
legalize_changed
unroute_changed
global_route -end_incremental

# Slew again on the final wires, where the flow repairs design after routing. The hold round's route
# can lengthen a net that the repair before it saw short: one a22oi_1 net at the top went from 208 to
# 448 um and its slew to 1.48 ns, against 1 ns.
if {$route_repair_design} {
  route_changed $results/reports/eco_hold_route_drc.rpt
  take_snapshot
  read_extracted eco_hold_route
  global_route -start_incremental
  repair_design_test_pins
  legalize_changed
  unroute_changed
  global_route -end_incremental
}
route_changed $results/reports/5_route_drc.rpt

# Slew on the routed wires, round after round until none is over the limit. The last route can
# lengthen a net that the repair before it saw short: at the top a 512 um inv_2 net read 1.107 ns on
# the updated kit's slow wires, against 1 ns, after the round above.
if {$route_repair_design} {
  for {set round 1} {1} {incr round} {
    read_extracted eco_final_$round
    set violations [sta::max_slew_violation_count]
    puts "eco: $violations slew violations on the routed wires, round $round"
    if {$violations == 0} {
      break
    }
    if {$round > 3} {
      error "eco: $violations slew violations left after $round rounds"
    }
    take_snapshot
    global_route -start_incremental
    repair_design_test_pins
    legalize_changed
    unroute_changed
    global_route -end_incremental
    route_changed $results/reports/5_route_drc.rpt
  }
}

filler_placement $fill_cells
global_connect
check_placement
check_antennas -report_file $results/reports/5_route_antennas.rpt

set left [count_banned $results/reports/eco_banned_after.txt]
if {$left > 0} {
  error "eco: $left banned instances left"
}
save_stage 5_route
