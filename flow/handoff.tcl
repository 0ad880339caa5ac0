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

  # write_sdc names the first corner's library in set_driving_cell, which a session of another
  # corner has not loaded, so the name is taken out and each corner drives with its own buffer
  set file [open $views/${design}_$mode.sdc]
  set text [read $file]
  close $file
  set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
  if {$drivers == 0} {
    error "handoff: no set_driving_cell with a library in $views/${design}_$mode.sdc"
  }
  set file [open $views/${design}_$mode.sdc w]
  puts -nonewline $file $text
  close $file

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
