# Global placement, scan chains, timing repair and legal placement

source flow/load.tcl
source flow/scan.tcl
read_stage 3_pdn

file mkdir $results/reports
set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Revision tie cells are held, each with its own net, because a metal-only change sets the
# revision by moving one bit's reader to a tie cell of the other value
set revision_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_revision.* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_cells
  }
}
if {$revision_cells != 8} {
  error "place: expected 8 revision tie cells, found $revision_cells"
}

# Synthesis buffers go, since repair rebuilds the trees from real places
remove_buffers

# A first placement gives the flops places to order the chains by
global_placement -density $place_density -random_seed $place_seed
scan_stitch
source flow/spares.tcl
save_stage 4_1_stitch

global_placement -incremental -timing_driven -routability_driven -density $place_density

# Partial blockages steer global placement only, since the legalizer would empty them
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
save_stage 4_2_global

# Port buffers give the block's pins one known driver or load each
if {$buffer_ports} {
  buffer_ports
}
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement
save_stage 4_3_repair_design

repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement
save_stage 4_place

# Reports at each corner
estimate_parasitics -placement
foreach corner $corners {
  set path_delay [expr {$corner eq "slow" ? "max" : "min"}]
  report_checks -corner $corner -path_delay $path_delay -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $results/reports/4_place_paths_$corner.rpt
}
report_wns -digits 3 > $results/reports/4_place_slack.rpt
report_tns -digits 3 >> $results/reports/4_place_slack.rpt
report_worst_slack -max -digits 3 >> $results/reports/4_place_slack.rpt
report_worst_slack -min -digits 3 >> $results/reports/4_place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/4_place_electrical.rpt
report_design_area > $results/reports/4_place_area.rpt

# Congestion from a trial global route; its wires are not kept
global_route -allow_congestion -verbose -congestion_report_file $results/reports/4_place_congestion.rpt
