# Scan flop swap and chain stitching, on the database

proc scan_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![info exists ::scan_twin([$old_master getName])]} {
      continue
    }
    set new_master [$db findMaster $::scan_twin([$old_master getName])]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm $::scan_enable_pin] connect $enable_net
    # The scan input reads the flop's own D until the chains are stitched
    array set by_pin $connections
    [$twin findITerm $::scan_data_pin] connect $by_pin(D)
    array unset by_pin
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_is_first_sync_stage {name} {
  foreach pattern $::scan_sync_first_stage {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set scan_masters {}
  foreach plain [array names ::scan_twin] {
    lappend scan_masters $::scan_twin($plain)
  }

  # Flops by clock domain, with their places
  array set domain_flops {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    lappend domain_flops($root) [list $inst $x $y]
  }

  # Chains per domain: no more than the limit, spare ports to the fullest domains
  # Ports free for chains: a scan input that already reads into a block belongs to that block's chain
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend inputs $index
    }
  }
  set inputs [lsort -integer $inputs]
  set ports [llength $inputs]
  set needed 0
  foreach root [array names domain_flops] {
    set count [llength $domain_flops($root)]
    set chains($root) [expr {($count + $::scan_max_chain - 1) / $::scan_max_chain}]
    incr needed $chains($root)
  }
  if {$needed > $ports} {
    error "scan: $needed chains needed, $ports scan ports"
  }
  for {set spare [expr {$ports - $needed}]} {$spare > 0} {incr spare -1} {
    set fullest ""
    set longest 0.0
    foreach root [array names chains] {
      set length [expr {double([llength $domain_flops($root)]) / $chains($root)}]
      if {$length > $longest} {
        set longest $length
        set fullest $root
      }
    }
    incr chains($fullest)
  }

  # Order each domain's flops in a serpentine over bands of rows, then cut it into even chains
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int($::scan_band_height * $dbu)}]
  set port_index 0
  foreach root [lsort [array names domain_flops]] {
    set keyed {}
    foreach entry $domain_flops($root) {
      lassign $entry inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    # lsort keeps the order of equal keys, so the second sort leaves each band in its serpentine order
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set count [llength $ordered]
    for {set chain 0} {$chain < $chains($root)} {incr chain} {
      set first [expr {$chain * $count / $chains($root)}]
      set last [expr {($chain + 1) * $count / $chains($root) - 1}]
      set members {}
      foreach entry [lrange $ordered $first $last] {
        lappend members [lindex $entry 2]
      }
      # Move a synchronizer's first stage off the end of the chain
      for {set back [expr {[llength $members] - 1}]} {$back > 0} {incr back -1} {
        if {![scan_is_first_sync_stage [[lindex $members end] getName]]} {
          break
        }
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
      }
      if {[scan_is_first_sync_stage [[lindex $members end] getName]]} {
        error "scan: chain $port_index can only end on a synchronizer's first stage"
      }
      scan_connect_chain [lindex $inputs $port_index] $members
      puts [format "scan: chain %d, %s, %d flops" [lindex $inputs $port_index] $root [llength $members]]
      incr port_index
    }
  }
}

proc scan_connect_chain {index members} {
  set block [ord::get_db_block]
  set previous [scan_net "scan_in\[$index\]"]
  foreach inst $members {
    set data [$inst findITerm $::scan_data_pin]
    $data disconnect
    $data connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $q connect $previous
    }
  }

  # The scan output leaves its constant driver for the last flop
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    if {[llength [$old getBTerms]] == 0} {
      set readers 0
      set drivers {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr readers
        }
      }
      if {$readers == 0} {
        foreach driver $drivers {
          if {[[$driver getMaster] getName] in $::tie_cells} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $out connect $previous
}
