# Hand-off views of a routed database, one corner or one mode a session

source flow/load.tcl
source flow/stage.tcl

set views $::env(HANDOFF_VIEWS)
file mkdir $views
read_db $results/6_final.odb

# Constraints of one mode, read as sign-off reads them: parasitics first, then the SDC on the built trees
if {$::env(HANDOFF_STEP) eq "constraints"} {
  set mode $::env(SIGNOFF_MODE)
  foreach corner $corners {
    read_spef -corner $corner $views/${design}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  write_sdc $views/${design}_$mode.sdc

# Timing model and abstract of one corner
} elseif {$::env(HANDOFF_STEP) eq "timing"} {
  if {[llength $corners] != 1} {
    error "handoff: load exactly one corner, not $corners"
  }
  set corner [lindex $corners 0]

  # Timing models are of the functional mode
  set ::SIGNOFF_MODE func
  read_built_timing

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }

  # The corner's parasitics as sign-off times them: the nominal extraction scaled for the corner
  read_spef $views/${design}_$corner.spef
  write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

} else {
  error "handoff: HANDOFF_STEP is timing or constraints, not $::env(HANDOFF_STEP)"
}
