# Outline, macros, pins and scan flops

source flow/load.tcl
source flow/scan.tcl

read_verilog $::env(NETLIST)
link_design $design
read_timing

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc insts_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Standard-cell area once flops have their scan twins and repair has run
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[info exists scan_twin([$master getName])]} {
    set master [$db findMaster $scan_twin([$master getName])]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
# A netlist with only its macros, used to try the floorplan, gives the logic's area from outside
if {[info exists ::env(FLOORPLAN_CELL_AREA)]} {
  set cell_area $::env(FLOORPLAN_CELL_AREA)
}
set cell_area [expr {$cell_area * (1.0 + $repair_growth)}]
puts [format "floorplan: %.0f um2 of standard cells expected before the clock tree" $cell_area]

proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

set region_members [dict create]
set pinned_registers {}
source flow/floorplan_$design.tcl

scan_swap

# Regions take their members by name, and by count where one is given
dict for {name members} $region_members {
  lassign $members pattern count
  set group [odb::dbGroup_create [$block findRegion $name] $name]
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr found
    }
  }
  if {$found == 0 || ($count > 0 && $found != $count)} {
    error "floorplan: region $name takes $found instances, not $count"
  }
  puts "floorplan: region $name takes $found instances"
}

# Registers fixed under a macro's pins: bit i of the register PREFIX[i] goes below pin PIN[i], in
# ROWS rows under the macro's halo, the bits taken in turn by the rows and packed left to right.
proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  error "floorplan: no row at ([expr {double($x) / $::dbu}], [expr {double($y) / $::dbu}])"
}

foreach entry $pinned_registers {
  lassign $entry macro pin_base prefix rows halo
  set bits [dict create]
  set length [string length "$prefix\["]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string equal -length $length $name "$prefix\["] && [scan [string range $name $length end] %d index] == 1} {
      dict lappend bits $index $inst
    }
  }
  set wanted {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string equal -length [string length "$pin_base\["] $pin "$pin_base\["]} {
      continue
    }
    scan [string range $pin [string length "$pin_base\["] end] %d index
    if {![dict exists $bits $index] || [llength [dict get $bits $index]] != 1} {
      error "floorplan: no single register $prefix\[$index\] for [$macro getName]/$pin"
    }
    set box [$iterm getBBox]
    lappend wanted [list [expr {([$box xMin] + [$box xMax]) / 2}] [dict get $bits $index]]
  }
  if {[llength $wanted] != [dict size $bits]} {
    error "floorplan: $prefix has [dict size $bits] bits for [llength $wanted] pins $pin_base"
  }
  set site_dbu [expr {int(round($site_width * $dbu))}]
  set row_dbu [expr {int(round($row_height * $dbu))}]
  set core_y0_dbu [[$block getCoreArea] yMin]
  set top [expr {$core_y0_dbu + (([[$macro getBBox] yMin] - int(round($halo * $dbu)) - $core_y0_dbu) / $row_dbu) * $row_dbu}]
  set rank 0
  foreach item [lsort -integer -index 0 $wanted] {
    lassign $item pin_x inst
    dict lappend row_items [expr {$rank % $rows}] [list $pin_x $inst]
    incr rank
  }
  for {set r 0} {$r < $rows} {incr r} {
    set macro_box [$macro getBBox]
    set row [row_at [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}] [expr {$top - ($r + 1) * $row_dbu}]]
    lassign [$row getOrigin] row_x row_y
    set edge 0
    foreach item [dict get $row_items $r] {
      lassign $item pin_x inst
      set width [[$inst getMaster] getWidth]
      set x [expr {max($pin_x - $width / 2, $edge)}]
      set x [expr {$row_x + int(ceil(double($x - $row_x) / $site_dbu)) * $site_dbu}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      set edge [expr {$x + $width}]
      if {$edge > [[$row getBBox] xMax]} {
        error "floorplan: $prefix runs past the end of its row"
      }
    }
  }
  unset row_items
  puts "floorplan: $prefix fixed under [$macro getName] in $rows rows"
}
save_stage 2_floorplan
