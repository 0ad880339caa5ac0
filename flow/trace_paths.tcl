# Chosen paths of a routed level timed again on other parasitics, stage by stage

source flow/load.tcl
source flow/stage.tcl
read_db $results/6_final.odb

proc read_parasitics {} {
  foreach corner $::corners {
    if {[info exists ::env(TRACE_SPEF_$corner)]} {
      read_spef -corner $corner $::env(TRACE_SPEF_$corner)
    } else {
      read_spef -corner $corner $::env(TRACE_SPEF)
    }
  }
}

# The flow's own constraints add hold uncertainty at the SRAMs and at balanced ports, and before this
# change it read them before the wires. Sign-off reads the SDC alone on the loaded wires.
switch $::env(TRACE_CONSTRAINTS) {
  flow {
    read_built_timing
    read_parasitics
  }
  loaded {
    read_parasitics
    read_built_timing
    read_parasitics
  }
  signoff {
    read_parasitics
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_parasitics
  }
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} {
    set found [get_ports $name]
  }
  return $found
}

set out [open $::env(TRACE_OUT) w]
puts $out "worst setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "worst hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $out
set paths [open $::env(TRACE_PATHS)]
foreach line [split [read $paths] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] type from to edge through
  set corner [expr {$type eq "max" ? "slow" : "fast"}]
  set throughs {}
  foreach pin $through {
    lappend throughs -through [get_pins $pin]
  }
  report_checks -corner $corner -path_delay $type -from [pin_or_port $from] {*}$throughs \
    -${edge}_to [pin_or_port $to] -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4 \
    >> $::env(TRACE_OUT)
}
close $paths
