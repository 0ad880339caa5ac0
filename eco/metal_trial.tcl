# Trial patch for layouts that have no spares or revision field yet

# Scan flops whose data input is tied low, by name
set tied_low {}
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && $data ne "NULL"
      && [tie_value [$data getNet]] eq "0"} {
    lappend tied_low [$inst getName]
  }
}
set tied_low [lsort $tied_low]
if {[llength $tied_low] < 2} {
  error "metal_trial: [llength $tied_low] flops with a data input tied low"
}

# The first one's data input goes high, as a revision bit would
tie_input [lindex $tied_low 0]/D 1

# The second's goes high and back to its own tie cell, whose net is then made anew
set second [lindex $tied_low 1]
set own_tie [[[[find_pin $second/D] getNet] getFirstOutput] getInst]
tie_input $second/D 1
move_loads [list $second/D] [$own_tie getName] L_LO
