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
save_stage 2_floorplan
