# Port paths between clk_ring and clk_core in the functional mode, at the slow and fast corners

source flow/load.tcl

set views $::env(HANDOFF_VIEWS)
set report_file $::env(CROSSING_REPORT)
read_db $results/6_final.odb

# Parasitics first, then the SDC without the layout's own margins, as the shipped SDC was written.
# The SDC's budgets take their reference pins from the clock arrivals, which the parasitics move.
foreach corner $corners {
  read_spef -corner $corner $views/${design}_$corner.spef
}
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file

proc is_port {pin} {
  set name [get_full_name $pin]
  expr {[string first / $name] < 0 && [llength [get_ports -quiet $name]] > 0}
}

# One path group for each direction, so that every endpoint's worst crossing path is found
set directions {{clk_ring clk_core} {clk_core clk_ring}}
foreach direction $directions {
  lassign $direction from to
  group_path -name ${from}_to_$to -from [get_clocks $from] -to [get_clocks $to]
}

set report [open $report_file w]
puts $report "design $design, database $results, constraints $sdc_file, mode func, corners $corners"
set port_paths 0
foreach corner $corners {
  foreach direction $directions {
    lassign $direction from to
    set group ${from}_to_$to
    foreach path_delay {max min} {
      set found {}
      foreach side {from to} {
        if {$side eq "from"} {
          set ends [all_inputs]
        } else {
          set ends [all_outputs]
        }
        foreach path [find_timing_paths -path_group $group -$side $ends -corner $corner -path_delay $path_delay \
            -group_path_count 100000 -endpoint_path_count 1] {
          set start [get_property $path startpoint]
          set end [get_property $path endpoint]
          set key "[get_full_name $start] [get_full_name $end]"
          if {[dict exists $found $key]} {
            continue
          }
          if {[is_port $start] && [is_port $end]} {
            set kind port_to_port
          } elseif {[is_port $start]} {
            set kind port_to_register
          } else {
            set kind register_to_port
          }
          dict set found $key [list $kind [get_full_name $start] [get_full_name $end] \
            [format %.3f [get_property $path slack]]]
        }
      }
      puts $report "$corner $path_delay $from -> $to: [dict size $found] port paths"
      dict for {key entry} $found {
        puts $report "  [join $entry { }]"
      }
      incr port_paths [dict size $found]
    }
  }
}

# Paths inside the level, for scale
foreach direction $directions {
  lassign $direction from to
  set all [find_timing_paths -path_group ${from}_to_$to -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  puts $report "all max endpoints $from -> $to, every corner: [llength $all]"
}
puts $report "port paths between clk_ring and clk_core: $port_paths"
close $report
puts "handoff crossings: $port_paths port paths, report in $report_file"
