# Metal-only ECO on a routed level: connections and wires change, every cell and fill stays

source flow/load.tcl
source flow/stage.tcl

read_db $::env(METAL_ECO_START)
set block [ord::get_db_block]
file mkdir $results/reports

# Spares are found by name and master, revision cells by name, at this level
set spare_pattern spare_*
set revision_pattern *u_revision.*

# A tie cell takes a new load only below the kit's fanout limit of 8 pins, which many of the base
# flow's tie cells already reach, since its repair lets one tie cell serve its neighbours' loads
set tie_fanout_limit 8

# Master, place, orientation and status of every instance, which the stage must leave as they are
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}
set start_state [instance_state]

# Nets whose pins the patch changes, and the spares it takes
set touched [dict create]
set taken {}
set changes {}

proc note_change {text} {
  lappend ::changes $text
  puts "metal_eco: $text"
}

proc touch_net {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $name"
  }
  return $inst
}

# A pin is named INSTANCE/PIN, split at the last slash since flat names hold none
proc find_pin {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    error "metal_eco: $name is not INSTANCE/PIN"
  }
  set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "metal_eco: no pin $name"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco: no net $name"
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Centre of a pin, or of an instance's outline
proc place_of {name} {
  if {[string first / $name] >= 0} {
    lassign [[find_pin $name] getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set name [[[find_pin $name] getInst] getName]
  }
  set box [[find_inst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from inst} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $from 0]) \
    + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $from 1])}]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "metal_eco: [$inst getName] has no output"
}

# The tie value that drives a net, or an empty string
proc tie_value {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  switch -- [[[$driver getInst] getMaster] getName] {
    sg13g2_tielo { return 0 }
    sg13g2_tiehi { return 1 }
  }
  return ""
}

# Spares and the revision field's tie cells are held against repair, and the database refuses to
# rewire a held cell or net. Each pin is therefore moved with the holds lifted for the moment, and
# they are set again as they were.
proc set_pin_net {iterm net} {
  set inst [$iterm getInst]
  set nets [lsearch -all -inline -not [list [$iterm getNet] $net] NULL]
  set held [list $inst [$inst isDoNotTouch]]
  foreach held_net $nets {
    lappend held $held_net [$held_net isDoNotTouch]
  }
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

# The net on an output pin, made if the pin is open. The name follows the instance, with the pin
# after it, so that Verilog writers keep it apart from the cell's own name.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
    error "metal_eco: [$inst getName]/$pin is not an output"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set name [$inst getName]_$pin
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      error "metal_eco: net $name exists"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    set_pin_net $iterm $net
  }
  touch_net $net
  return $net
}

# A net left with its driver alone is removed, and the driver's output left open as a spare's is
proc drop_if_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  dict unset ::touched [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    set_pin_net $iterm NULL
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  touch_net $old
  touch_net $net
  set_pin_net $iterm $net
  drop_if_unread $old
}

# Patch steps

# The nearest spare of a master whose inputs are all still tied. Inputs on a clock net (a spare
# flop's clock) do not count.
proc take_spare {master near} {
  set from [place_of $near]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $::spare_pattern [$inst getName]]
        || [$inst getName] in $::taken} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [tie_value $net] eq ""} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || [distance $from $inst] < $best_distance)} {
      set best $inst
      set best_distance [distance $from $inst]
    }
  }
  if {$best eq ""} {
    error "metal_eco: no free $master spare left"
  }
  lappend ::taken [$best getName]
  note_change [format "spare %s (%s) taken, %.1f um from %s" [$best getName] $master \
    [expr {$best_distance / double([[ord::get_db_block] getDefUnits])}] $near]
  return [$best getName]
}

# A spare's input on an existing net, off its tie
proc connect_input {spare pin net} {
  set iterm [find_pin $spare/$pin]
  if {![$iterm isInputSignal]} {
    error "metal_eco: $spare/$pin is not an input"
  }
  reconnect $iterm [find_net $net]
  note_change "$spare/$pin on $net"
}

# Load pins onto the net of an instance's output, a spare's or any other
proc move_loads {loads inst pin} {
  set net [output_net [find_inst $inst] $pin]
  foreach load $loads {
    set iterm [find_pin $load]
    if {![$iterm isInputSignal]} {
      error "metal_eco: $load is not an input"
    }
    set old [expr {[$iterm getNet] eq "NULL" ? "no net" : [[$iterm getNet] getName]}]
    reconnect $iterm $net
    note_change "$load from $old to [$net getName]"
  }
}

# An input onto the nearest tie cell of a value. Revision cells are left out, so that each bit
# keeps a cell of its own.
proc tie_input {load value} {
  set iterm [find_pin $load]
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set from [place_of $load]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || [string match $::revision_pattern [$inst getName]]} {
      continue
    }
    set net [[output_pin $inst] getNet]
    if {$net eq [$iterm getNet] || ($net ne "NULL" && [$net getITermCount] > $::tie_fanout_limit)} {
      continue
    }
    if {$best eq "" || [distance $from $inst] < $best_distance} {
      set best $inst
      set best_distance [distance $from $inst]
    }
  }
  if {$best eq ""} {
    error "metal_eco: no $master for $load"
  }
  move_loads [list $load] [$best getName] [[[output_pin $best] getMTerm] getName]
  note_change [format "%s tied to %d by %s, %.1f um away" $load $value [$best getName] \
    [expr {$best_distance / double([[ord::get_db_block] getDefUnits])}]]
}

# The gate that drives a register's data pin. The register is named by its output net.
proc data_gate {register} {
  set found {}
  foreach iterm [[find_net $register] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm D] ne "NULL"} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "metal_eco: [llength $found] registers drive $register"
  }
  set data [[lindex $found 0] findITerm D]
  foreach iterm [[$data getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "metal_eco: nothing drives the data pin of $register"
}

# Whether a net's fan-in reaches an instance of a name pattern within a depth of gates. The
# search stops at registers.
proc reaches {net pattern depth} {
  if {$net eq "NULL" || $depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match $pattern [$driver getName]]} {
      return 1
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return 0
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [reaches [$input getNet] $pattern [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The one input pin of a gate whose fan-in reaches an instance of a name pattern
proc input_reaching {gate pattern} {
  set found {}
  foreach iterm [[find_inst $gate] getITerms] {
    if {[$iterm isInputSignal] && [reaches [$iterm getNet] $pattern 6]} {
      lappend found [pin_name $iterm]
    }
  }
  if {[llength $found] != 1} {
    error "metal_eco: [llength $found] inputs of $gate reach $pattern, not one"
  }
  return [lindex $found 0]
}

# The revision cells' bits, by the index in their names
proc revision_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}
        && [string match $::revision_pattern [$inst getName]]} {
      if {![regexp {g_bit\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
        error "metal_eco: no bit index in [$inst getName]"
      }
      if {[dict exists $cells $bit]} {
        error "metal_eco: two revision cells of bit $bit"
      }
      dict set cells $bit $inst
    }
  }
  if {[dict size $cells] != 8} {
    error "metal_eco: [dict size $cells] revision cells, not 8"
  }
  return $cells
}

# The revision field at a value. A bit that differs has its readers moved to the nearest tie
# cell of the other value; its own cell keeps its place, with its output open.
proc set_revision {value} {
  set cells [revision_cells]
  set readers [dict create]
  set before 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set net [[output_pin [dict get $cells $bit]] getNet]
    set loads {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [pin_name $iterm]
        }
      }
    }
    # A cell whose output is already open was set by an earlier patch: each patch starts from the
    # kit ECO's layout and holds every change since
    if {$loads eq {}} {
      error "metal_eco: revision bit $bit is read by no pin"
    }
    dict set readers $bit $loads
    set before [expr {$before | ([tie_value $net] << $bit)}]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    set wanted [expr {($value >> $bit) & 1}]
    if {$wanted != (($before >> $bit) & 1)} {
      foreach load [dict get $readers $bit] {
        tie_input $load $wanted
      }
    }
  }

  # Every reader read back from the tie cell that now drives it
  set after 0
  dict for {bit loads} $readers {
    foreach load $loads {
      set read [tie_value [[find_pin $load] getNet]]
      if {$read ne [expr {($value >> $bit) & 1}]} {
        error "metal_eco: $load reads '$read' for revision bit $bit"
      }
    }
    set after [expr {$after | ($read << $bit)}]
  }
  note_change "revision from $before to $after"
}

# The patch runs inside an incremental global route
set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $::env(METAL_ECO_PATCH)
if {[llength $changes] == 0} {
  error "metal_eco: $::env(METAL_ECO_PATCH) changed nothing"
}

# Wires of the touched nets taken out for routing again
set unrouted 0
dict for {name flag} $touched {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
note_change "[dict size $touched] nets touched, $unrouted wires taken out"
global_route -end_incremental

set report [open $results/reports/metal_eco_changes.txt w]
puts $report [join $changes "\n"]
close $report

if {[instance_state] ne $start_state} {
  error "metal_eco: an instance changed"
}

# A run that stops at the global route (ECO_UNTIL=global_route) keeps the stage for its reports
if {[info exists ::env(ECO_UNTIL)] && $::env(ECO_UNTIL) eq "global_route"} {
  save_stage metal_eco_global_route
  exit
}

# Detailed route. Markers that it leaves are mended by the layout tool's own step, as in the kit
# update's ECO.
source $::env(LAYOUT_HOOKS)
detailed_route -output_drc $results/reports/5_route_drc.rpt \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
set file [open $results/reports/5_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
if {$markers > 0} {
  set left [mend_routing]
  puts "metal_eco: $markers routing markers after detailed route, $left after mending"
  if {$left > 0} {
    error "metal_eco: $left routing markers left"
  }
}
check_antennas -report_file $results/reports/5_route_antennas.rpt

if {[instance_state] ne $start_state} {
  error "metal_eco: an instance changed in routing"
}
save_stage 5_route
