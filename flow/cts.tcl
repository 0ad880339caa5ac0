# Clock trees, macro clock advance, timing repair at both corners

source flow/load.tcl
source flow/stage.tcl
read_stage 4_place

file mkdir $results/reports
set block [ord::get_db_block]
set_routing_layers -signal $min_layer-$max_layer

# Constant nets: placement repair buffered some tie cells' outputs into long chains of buffers and
# inverters. The timer leaves constant nets out of its slew checks, so these chains are taken out and
# every load gets its own tie cell of the right value.
set db [ord::get_db]
set tie_master(0) [$db findMaster sg13g2_tielo]
set tie_master(1) [$db findMaster sg13g2_tiehi]
set ties {}
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach value {0 1} {
    if {$master eq $tie_master($value)} {
      lappend ties $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [list [$iterm getNet] $value]
        }
      }
    }
  }
}
set chain_cells {}
set constant_loads {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net value
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # Spare cells are held and keep their group's tie cells
    if {[$inst isDoNotTouch]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master_name]} {
      lappend chain_cells $inst
      lappend queue [list [[$inst findITerm X] getNet] $value]
    } elseif {[string match sg13g2_inv_* $master_name]} {
      lappend chain_cells $inst
      lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $value}]]
    } elseif {[$net getFirstOutput] ne "NULL" && [[[$net getFirstOutput] getInst] getMaster] ni [list $tie_master(0) $tie_master(1)]} {
      lappend constant_loads [list $iterm $value]
    }
  }
}
foreach load $constant_loads {
  lassign $load iterm value
  set new_tie [odb::dbInst_create $block $tie_master($value) constant_tie_[incr tie_count]]
  # The net needs a name apart from its cell, since Verilog readers keep one namespace for both
  set new_net [odb::dbNet_create $block constant_net_$tie_count]
  foreach tie_iterm [$new_tie getITerms] {
    if {[$tie_iterm isOutputSignal]} {
      $tie_iterm connect $new_net
    }
  }
  lassign [[$iterm getInst] getLocation] x y
  $new_tie setLocation $x $y
  $new_tie setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $new_net
}
foreach inst $chain_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
set unused_ties 0
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr unused_ties
      break
    }
  }
}
puts "constant nets: [llength $chain_cells] buffers and inverters removed, [llength $constant_loads] loads tied anew,\
  $unused_ties tie cells left without loads removed"
global_connect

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
set dbu [$block getDbUnitsPerMicron]
dict for {inst pins} $macro_clocks {
  set name [$inst getName]
  set target [expr {[mean_arrival [read_data_clock_pins $inst]] - $macro_clock_advance}]

  set buffer [odb::dbInst_create $block [$db findMaster [lindex $macro_clock_buffers 0]] ${name}_clock]
  set clock_net [odb::dbNet_create $block ${name}_clock_net]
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

# Shift mode drives every clock from one source (doc/specification.rst, Modes), so paths between two
# clocks are timed there with both trees' insertion delays. Each entry {clock reference most} in
# clock_balance moves this level's registers of the clock towards the mean arrival of the
# reference's registers, by at most MOST ns, with a chain of buffers ahead of each highest branch
# of the clock's tree that reaches registers and no partition pin. The top's ring registers
# were clocked 1.1 ns before its core registers, and the shift-mode hold cells on the ring-to-core
# crossing broke that crossing's func-mode bound by 0.131 ns. Brought all the way, they stood 0.95
# ns after the partitions' ring registers, against the 0.35 ns that the plan allows a clock over
# both levels, so the move is bounded.
proc tree_sinks {net} {
  set registers {}
  set blocks 0
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr blocks
    } elseif {[$master getName] in $::cts_buffers || [string match *_clock_balance_* [$inst getName]]
              || [string match clkbuf_* [$inst getName]]} {
      lassign [tree_sinks [[$inst findITerm X] getNet]] sub_registers sub_blocks
      lappend children [list $inst $sub_registers $sub_blocks]
      lappend registers {*}$sub_registers
      incr blocks $sub_blocks
    } elseif {[$master getName] eq $::clock_gate_cell} {
      # A clock gate's registers count, though the chain never goes between the gate and them
      lassign [tree_sinks [[$inst findITerm GCLK] getNet]] sub_registers sub_blocks
      lappend registers {*}$sub_registers
      incr blocks $sub_blocks
    } else {
      lappend registers $iterm
    }
  }
  return [list $registers $blocks $children]
}

proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [sta::db_to_sta_pin $iterm]
  }
  return $pins
}

# Branches of a clock's tree that reach registers and no partition pin, taken as high as they go
proc register_branches {net} {
  lassign [tree_sinks $net] registers blocks children
  set direct [llength $registers]
  set found {}
  foreach child $children {
    lassign $child inst sub_registers sub_blocks
    incr direct -[llength $sub_registers]
    if {[llength $sub_registers] == 0} {
      continue
    }
    if {$sub_blocks == 0} {
      lappend found $inst
    } else {
      lappend found {*}[register_branches [[$inst findITerm X] getNet]]
    }
  }
  if {$direct > 0 && $blocks > 0} {
    error "cts: $direct registers share the net [$net getName] with partition pins, so no chain can delay them alone"
  }
  return $found
}

foreach entry $clock_balance {
  lassign $entry clock reference most
  set root_net [[$block findBTerm $clock] getNet]
  lassign [tree_sinks $root_net] registers block_pins children
  if {$block_pins == 0} {
    error "cts: $clock has no partition pin on its tree, so its root is to be delayed, which clock_balance does not do"
  }
  set reference_registers [lindex [tree_sinks [[$block findBTerm $reference] getNet]] 0]
  set target [mean_arrival [sta_pins $reference_registers]]
  set buffer_master [$db findMaster [lindex $cts_buffers 0]]
  set count 0
  # A chain of buffers ahead of each such branch, until its registers reach the reference's mean
  foreach node [register_branches $root_net] {
    set pins [sta_pins [lindex [tree_sinks [[$node findITerm X] getNet]] 0]]
    lassign [$node getLocation] x y
    set first $count
    estimate_parasitics -placement
    set start [mean_arrival $pins]
    while {[mean_arrival $pins] < $target - 0.05} {
      if {$count - $first == 30} {
        error "cts: 30 buffers did not bring $clock to $reference's [format %.3f $target] ns"
      }
      set input [$node findITerm A]
      set feed [$input getNet]
      set chain [odb::dbInst_create $block $buffer_master ${clock}_clock_balance_$count]
      set chain_net [odb::dbNet_create $block ${clock}_clock_balance_net_$count]
      $chain_net setSigType CLOCK
      [$chain findITerm A] connect $feed
      [$chain findITerm X] connect $chain_net
      $input disconnect
      $input connect $chain_net
      $chain setLocation $x $y
      $chain setPlacementStatus PLACED
      incr count
      estimate_parasitics -placement
      if {[mean_arrival $pins] - $start > $most} {
        # One buffer too many: taken out again
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $chain
        odb::dbNet_destroy $chain_net
        incr count -1
        estimate_parasitics -placement
        break
      }
      set_dont_touch [sta::db_to_sta_inst $chain]
    }
    puts [format "cts: %s registers from %.3f to %.3f ns by %d buffers ahead of %s, %s registers at %.3f ns" \
      $clock $start [mean_arrival $pins] [expr {$count - $first}] [$node getName] $reference $target]
  }
}

# Partitions' clock pins driven later, where block_clock_delay asks for it: {clock ns} pairs. The
# tree builder balances a partition's pin with its timing view's latest register, so the partitions'
# registers come out ahead of the top's (flat timing: 1.99 to 2.24 ns against 2.22 to 2.46 ns for
# clk_core), and a chain of buffers ahead of each partition's pin moves them by the given delay.
foreach {clock delay} $block_clock_delay {
  set buffer_master [$db findMaster [lindex $cts_buffers 0]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} {
      continue
    }
    set iterm [$inst findITerm $clock]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "cts: partition [$inst getName] has no connected pin $clock"
    }
    set pin [sta::db_to_sta_pin $iterm]
    estimate_parasitics -placement
    set start [get_property $pin arrival_max_rise]
    lassign [iterm_center $iterm] x y
    set count 0
    while {[get_property $pin arrival_max_rise] - $start < $delay - 0.05} {
      if {$count == 10} {
        error "cts: 10 buffers did not delay [$inst getName]/$clock by $delay ns"
      }
      set feed [$iterm getNet]
      set chain [odb::dbInst_create $block $buffer_master [$inst getName]_${clock}_delay_$count]
      set chain_net [odb::dbNet_create $block [$inst getName]_${clock}_delay_net_$count]
      $chain_net setSigType CLOCK
      [$chain findITerm A] connect $feed
      [$chain findITerm X] connect $chain_net
      $iterm disconnect
      $iterm connect $chain_net
      $chain setLocation $x $y
      $chain setPlacementStatus PLACED
      set_dont_touch [sta::db_to_sta_inst $chain]
      incr count
      estimate_parasitics -placement
    }
    puts [format "cts: %s/%s from %.3f to %.3f ns by %d buffers" [$inst getName] $clock $start \
      [get_property $pin arrival_max_rise] $count]
  }
}

# Register spread, where clock_spread_limit asks for it: {clock ns} pairs. The tree builder left the
# partition's west branch, which reaches the head stream's skid buffer over long wires from buf_4
# cells, 0.15 ns behind the rest (0.251 ns of spread routed at the slow corner). One size step at a
# time on the latest register's path (up) or the earliest one's (down), whichever lowers the spread
# most, until it is within the limit.
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [get_pins -hierarchical -filter is_register_clock *] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $master] || $master in $::blocks} {
      continue
    }
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq $clock} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

proc arrival_extremes {pins} {
  set early ""
  set late ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$early eq "" || $arrival < [lindex $early 0]} {
      set early [list $arrival $pin]
    }
    if {$late eq "" || $arrival > [lindex $late 0]} {
      set late [list $arrival $pin]
    }
  }
  return [list $early $late]
}

proc tree_path {pin} {
  set path {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $::cts_buffers || [$inst isDoNotTouch]} {
      if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
        break
      }
      set iterm [$inst findITerm CLK]
      continue
    }
    lappend path $inst
    set iterm [$inst findITerm A]
  }
  return $path
}

proc limit_clock_spread {clock limit} {
  set db [ord::get_db]
  set pins [clock_register_pins $clock]
  set steps 0
  while {1} {
    estimate_parasitics -placement
    lassign [arrival_extremes $pins] early late
    set spread [expr {[lindex $late 0] - [lindex $early 0]}]
    puts [format "cts: %s spread %.3f ns, %s to %s" $clock $spread [get_full_name [lindex $early 1]] [get_full_name [lindex $late 1]]]
    if {$spread <= $limit || $steps == 40} {
      break
    }
    set trials {}
    foreach inst [tree_path [lindex $late 1]] {
      set index [lsearch $::cts_buffers [[$inst getMaster] getName]]
      if {$index < [llength $::cts_buffers] - 1} {
        lappend trials [list $inst [lindex $::cts_buffers [expr {$index + 1}]]]
      }
    }
    foreach inst [tree_path [lindex $early 1]] {
      set index [lsearch $::cts_buffers [[$inst getMaster] getName]]
      if {$index > 0} {
        lappend trials [list $inst [lindex $::cts_buffers [expr {$index - 1}]]]
      }
    }
    set best ""
    foreach trial $trials {
      lassign $trial inst size
      set old [[$inst getMaster] getName]
      $inst swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      lassign [arrival_extremes $pins] trial_early trial_late
      set trial_spread [expr {[lindex $trial_late 0] - [lindex $trial_early 0]}]
      $inst swapMaster [$db findMaster $old]
      if {$trial_spread < $spread - 0.002 && ($best eq "" || $trial_spread < [lindex $best 2])} {
        set best [list $inst $size $trial_spread]
      }
    }
    if {$best eq ""} {
      puts "cts: no resize on the earliest or latest path lowers it"
      break
    }
    lassign $best inst size
    puts "cts: [$inst getName] [[$inst getMaster] getName] to $size"
    $inst swapMaster [$db findMaster $size]
    incr steps
  }
}

foreach {clock limit} $clock_spread_limit {
  limit_clock_spread $clock $limit
}

detailed_placement
save_stage 4_4_tree
report_macro_clocks 4_4_tree

# Constraints again, now with propagated clocks
read_built_timing

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
save_stage 4_5_func

report_stage 4_5_func
