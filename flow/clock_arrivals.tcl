# Clock arrival at every register and macro clock pin, by clock: insertion delay and skew. SRAMs are
# listed apart, since their clocks are delivered early on purpose, and so are hardened partitions,
# whose pins are reached ahead of their registers by their own insertion delay.

proc report_clock_arrivals {file corner} {
  set rows [dict create]
  foreach pin [get_pins -hierarchical -filter is_register_clock *] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $master]} {
      set kind macros
    } elseif {$master in $::blocks} {
      set kind blocks
    } else {
      set kind registers
    }
    foreach clock [get_property $pin clocks] {
      set key [list [get_name $clock] $kind]
      if {![dict exists $rows $key]} {
        dict set rows $key [list 0 1e9 -1e9]
      }
      lassign [dict get $rows $key] sinks low high
      dict set rows $key [list [incr sinks] [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
  }

  set out [open $file w]
  puts $out [format "%-10s %-10s %-8s %7s %8s %8s %8s" clock sinks corner count min max skew]
  set total 0
  foreach clock [all_clocks] {
    if {![dict exists $rows [list [get_name $clock] registers]]} {
      close $out
      error "clock arrivals: no register reached by [get_name $clock]"
    }
    foreach kind {registers macros blocks} {
      set key [list [get_name $clock] $kind]
      if {![dict exists $rows $key]} {
        continue
      }
      lassign [dict get $rows $key] sinks low high
      puts $out [format "%-10s %-10s %-8s %7d %8.3f %8.3f %8.3f" {*}$key $corner $sinks $low $high \
        [expr {$high - $low}]]
      incr total $sinks
    }
  }
  close $out
  return $total
}
