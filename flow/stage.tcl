# Timing with the built trees, and the reports of a stage

# SRAM clock pins get extra hold uncertainty, so repair keeps that much more slack at their inputs
proc read_built_timing {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  read_wire_rc
  set_dont_use $::layout_dont_use
  set macro_clock_pins {}
  foreach sram $::srams {
    lappend macro_clock_pins {*}[get_pins -of_objects [get_cells -filter "ref_name == $sram" *] -filter is_register_clock]
  }
  if {[llength $macro_clock_pins] > 0} {
    set_clock_uncertainty -hold [expr {0.05 + $::macro_hold_margin}] $macro_clock_pins
  }
  # Registers that capture from the ports of a clock that clock_balance moves at this level. Flat
  # timing counts those ports' budgets from the clock's mean arrival over both levels, which the move
  # leaves behind this level's, so these registers keep the move in hand for hold.
  foreach entry $::clock_balance {
    lassign $entry clock reference most
    set port_registers {}
    foreach endpoint [get_fanout -from [get_ports $::clock_balance_ports] -endpoints_only -flat] {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter is_register_clock] {
        if {$clock in [lmap c [get_property $clock_pin clocks] {get_name $c}]} {
          lappend port_registers $clock_pin
        }
      }
    }
    if {[llength $port_registers] > 0} {
      set_clock_uncertainty -hold [expr {0.05 + $most}] [lsort -unique $port_registers]
    }
  }
}

# Parasitics as sign-off reads them. The DEF is extracted by OpenROAD with the kit's rules, as sign-off
# extracts it, each corner's copy is scaled as sign-off scales it, and every loaded corner reads its
# own copy. The layout tool's own extraction read the partition 5.3% above sign-off's nominal wire
# capacitance and timed both corners on it (runs/timing_trace.rst).
proc extract_corners {name corners} {
  set folder $::results/parasitics
  file mkdir $folder
  write_def $folder/$name.def
  exec env DEF=$folder/$name.def SPEF_OUT=$folder/${name}_nominal.spef {*}$::env(EXTRACT_RUN) flow/extract.tcl \
    >& $folder/${name}_extract.log
  foreach corner $corners {
    lassign $::wire_scale($corner) cap_scale res_scale
    exec python3 scripts/spef_corner.py $folder/${name}_nominal.spef $folder/${name}_$corner.spef \
      --corner $corner --cap $cap_scale --res $res_scale
  }
  file delete $folder/$name.def
}

# Port budgets count from the clocks' mean arrival as the SDC finds it when read. Sign-off reads the
# SDC on the loaded wires and the parasitics again after it, and so does the flow: read before the
# wires, the partition's shift-mode budgets came out 0.08 ns tighter than sign-off's.
proc read_corner_parasitics {name} {
  foreach pass {wires budgets} {
    foreach corner $::corners {
      read_spef -corner $corner $::results/parasitics/${name}_$corner.spef
    }
    if {$pass eq "wires"} {
      read_built_timing
    }
  }
}

proc read_extracted {name} {
  extract_corners $name $::corners
  read_corner_parasitics $name
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of the registers that a macro's outputs reach
proc read_data_clock_pins {inst} {
  set outputs [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"]
  set pins {}
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    lappend pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter is_register_clock]
  }
  return $pins
}

# Late clock arrival at each SRAM against the mean at its read-data registers
proc report_macro_clocks {name} {
  set report [open $::results/reports/${name}_macro_clocks.rpt w]
  puts $report [format "%-40s %9s %9s %9s" macro clock flops advance]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::srams} {
      continue
    }
    set clock [mean_arrival [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter is_register_clock]]
    set flops [mean_arrival [read_data_clock_pins $inst]]
    puts $report [format "%-40s %9.3f %9.3f %9.3f" [get_full_name [sta::db_to_sta_inst $inst]] $clock $flops \
      [expr {$flops - $clock}]]
  }
  close $report
}

proc report_stage {name} {
  set reports $::results/reports
  file mkdir $reports
  foreach corner $::corners {
    foreach path_delay {max min} {
      report_checks -corner $corner -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 > $reports/${name}_${path_delay}_$corner.rpt
    }
  }
  set summary $reports/${name}_slack.rpt
  report_worst_slack -max -digits 3 > $summary
  report_tns -max -digits 3 >> $summary
  report_worst_slack -min -digits 3 >> $summary
  report_tns -min -digits 3 >> $summary
  report_clock_skew -digits 3 > $reports/${name}_clocks.rpt
  report_clock_latency -digits 3 >> $reports/${name}_clocks.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
  report_design_area > $reports/${name}_area.rpt
  report_macro_clocks $name
}

# A diode beside every input pin of a partition whose net has none yet. The partition's abstract
# gives its pins' gate area, but the router's antenna check passed a net into a partition's scan_en
# that sign-off read at a ratio of 455 against 200 on Metal4, so the top does not rely on it. Run
# inside an incremental global route, ahead of detailed placement, and again after any repair that
# can split such a net.
set ::block_diode_count 0
proc protect_block_inputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_diode]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set guarded 0
      foreach other [$net getITerms] {
        if {[[$other getInst] getMaster] eq $master} {
          set guarded 1
          break
        }
      }
      if {$guarded} {
        continue
      }
      set box [$iterm getBBox]
      while {[$block findInst block_input_diode_$::block_diode_count] ne "NULL"} {
        incr ::block_diode_count
      }
      set diode [odb::dbInst_create $block $master block_input_diode_$::block_diode_count]
      [$diode findITerm A] connect $net
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      incr added
    }
  }
  global_connect
  puts "protect_block_inputs: $added diodes added"
}

# Func mode holds scan_en and scan_mode at 0, and the timer gives a constant net no slew, so their
# nets are left out of a slew repair. Sign-off judges slew and load on every net, so a repair of
# slew and load is followed by one with the two pins' case analysis lifted. That one cuts no wire
# for length: after setup repair it put single-strength buffers on long wires of critical paths and
# lost 1.5 ns of setup at the top.
proc repair_design_test_pins {} {
  set test_pins [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_pins
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  set_case_analysis 0 $test_pins
}
