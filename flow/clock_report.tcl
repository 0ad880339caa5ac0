# Clock insertion delay and skew of a routed level, one corner a session

source flow/load.tcl
source flow/stage.tcl
source flow/clock_arrivals.tcl

if {[llength $corners] != 1} {
  error "clock report: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]
read_db $results/6_final.odb
read_built_timing
read_corner_parasitics 6_final
set sinks [report_clock_arrivals $results/reports/6_final_clocks_$corner.rpt $corner]
puts "clock report: $sinks clock pins at the $corner corner"
