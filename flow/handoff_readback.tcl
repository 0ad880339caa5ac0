# A level timed from its hand-off views alone, one corner and one mode a session, as a chip team
# would read them: the netlist, the SPEF and SDC of that corner and mode, the kit's Liberty and, at the
# top, the partition's hand-off models

set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set views $::env(HANDOFF_VIEWS)
set report_file $::env(READBACK_REPORT)
source flow/settings/kit.tcl
source flow/settings/$design.tcl

# READBACK_CELL_LIBS names another folder of cell Liberty, such as the router platform's, which
# sign-off times the installed kit's databases with
if {[info exists ::env(READBACK_CELL_LIBS)] && $::env(READBACK_CELL_LIBS) ne ""} {
  set cell_lib($corner) $::env(READBACK_CELL_LIBS)/[file tail $cell_lib($corner)]
}
read_liberty $cell_lib($corner)
foreach sram $srams {
  read_liberty $kit_ref/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
}
foreach block $blocks {
  read_liberty $::env(BLOCK_HANDOFF_VIEWS)/${block}_$corner.lib
}
read_verilog $views/$design.v
link_design $design

read_sdc $views/${design}_$mode.sdc
read_spef $views/${design}_$corner.spef

# Drivers without parasitics, of which those that drive nothing (unused SRAM outputs) are left aside
sta::redirect_file_begin $report_file.annotation
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set file [open $report_file.annotation]
set floating 0
set unannotated {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] <= 1
        && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr floating
    } else {
      lappend unannotated $name
    }
  }
}
close $file

set report [open $report_file w]
puts $report "design $design, corner $corner, mode $mode, views $views, cells $cell_lib($corner)"
puts $report "unannotated drivers [llength $unannotated], driving nothing $floating"
foreach name [lrange $unannotated 0 19] {
  puts $report "  unannotated $name"
}
foreach delay {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  puts $report "worst slack $delay [format %.3f $slack]"
  puts $report "tns $delay [format %.3f $tns]"
}
close $report
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 3 \
    >> $report_file.paths
}
puts "handoff readback: $design $corner $mode, report in $report_file"
