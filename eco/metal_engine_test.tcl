# Test patch of the engine's steps on a kit ECO layout that has no spares or revision field yet. It
# first makes them in this session alone: eight tie-low cells are renamed into a revision field, and
# a NAND2 and a scan flop become spares, their inputs on a tie-low net and their outputs open, held
# against repair as the flow holds them (the flop stays free, as spare flops do). The
# resulting database is for this test only, since those renames and rewires are no metal ECO.

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

# Revision field
set tie_lows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [[output_pin $inst] getNet] ne "NULL"} {
    lappend tie_lows $inst
  }
}
set tie_lows [lsort -command by_name $tie_lows]
for {set bit 0} {$bit < 8} {incr bit} {
  [lindex $tie_lows $bit] rename "u_settings.u_revision.g_bit\\\[$bit\\\].g_tie.u_cell"
  [lindex $tie_lows $bit] setDoNotTouch 1
}

# Spares
set tie_low_net [[output_pin [lindex $tie_lows 20]] getNet]
set nands {}
set flops {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_nand2_1 { lappend nands $inst }
    sg13g2_sdfrbpq_1 { lappend flops $inst }
  }
}
set nand [lindex [lsort -command by_name $nands] 500]
set flop [lindex [lsort -command by_name $flops] 500]
foreach {inst pins} [list $nand {A B} $flop {D SCD SCE RESET_B}] {
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $tie_low_net
  }
}
set nand_net [[$nand findITerm Y] getNet]
[$nand findITerm Y] disconnect
set flop_net [[$flop findITerm Q] getNet]
[$flop findITerm Q] disconnect
$nand rename spare_g000_nand2_0
$nand setDoNotTouch 1
$flop rename spare_g000_sdfrbpq_0

# The set-up is the test's start. Two broken runs follow: METAL_ECO_TEST_BROKEN=instances keeps the
# engine's own start, so that it must stop on the renamed instances, and =revision ties each
# revision reader to the wrong value, so that the read-back must stop the run.
set broken [expr {[info exists ::env(METAL_ECO_TEST_BROKEN)] ? $::env(METAL_ECO_TEST_BROKEN) : ""}]
if {$broken ne "instances"} {
  set start_state [instance_state]
}
if {$broken eq "revision"} {
  rename tie_input tie_input_as_written
  proc tie_input {load value} {
    tie_input_as_written $load [expr {1 - $value}]
  }
}
set touched [dict create]

# Steps as a patch writes them
set_revision 0xA5

set near [[[lindex [$nand_net getITerms] 0] getInst] getName]
set gate [take_spare sg13g2_nand2_1 $near]
connect_input $gate A [$nand_net getName]
connect_input $gate B [$flop_net getName]
foreach iterm [$flop_net getITerms] {
  if {[$iterm isInputSignal]} {
    move_loads [list [pin_name $iterm]] $gate Y
    break
  }
}

set register [take_spare sg13g2_sdfrbpq_1 $gate]
connect_input $register D ${gate}_Y

if {![catch {take_spare sg13g2_nand2_1 $gate} message]} {
  error "metal_engine_test: a second NAND2 spare was taken"
}
puts "metal_engine_test: $message"
