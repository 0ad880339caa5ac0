# Flat timing of the top with the partitions' own netlists and parasitics, one corner and one mode
# a session, as sign-off times them

source flow/settings/kit.tcl
source flow/clock_arrivals.tcl
set blocks {}

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set head_results $::env(HEAD_RESULTS)
set top_results $::env(TOP_RESULTS)
set reports $::env(REPORTS)
file mkdir $reports

define_corners $corner
read_liberty $cell_lib($corner)
foreach sram $::env(SRAMS) {
  read_liberty $kit_ref/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}

read_verilog $head_results/6_final.v
read_verilog $top_results/6_final.v
link_design erne_top

set ::clock_tree_built 1
read_sdc constraints/erne_top.sdc
read_spef $top_results/parasitics/6_final_$corner.spef
set copies 0
foreach head [get_cells -filter "ref_name == erne_head" *] {
  read_spef -path [get_full_name $head] $head_results/parasitics/6_final_$corner.spef
  incr copies
}
if {$copies != 4} {
  error "flat timing: $copies partitions found, not 4"
}

# Paths, slack and the clocks' arrivals at every register of both levels
set stage flat_${mode}_$corner
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $reports/${stage}_max.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $reports/${stage}_min.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/${stage}_electrical.rpt
set slack [open $reports/${stage}_slack.rpt w]
foreach delay {max min} {
  puts $slack "worst slack $delay [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]"
  puts $slack "tns $delay [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]"
}
close $slack
set sinks [report_clock_arrivals $reports/${stage}_clocks.rpt $corner]
puts "flat timing: $stage, $sinks clock pins, reports in $reports"
