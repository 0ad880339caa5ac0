# Spare cells for metal-only changes, placed after the first global placement

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set core [$spare_block getCoreArea]
set core_x0 [expr {[$core xMin] / double($spare_dbu)}]
set core_y0 [expr {[$core yMin] / double($spare_dbu)}]
set core_x1 [expr {[$core xMax] / double($spare_dbu)}]
set core_y1 [expr {[$core yMax] / double($spare_dbu)}]
set middle_x [expr {($core_x0 + $core_x1) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

# Band and spine between the macros that stand in the level's rows and columns: the partitions at the
# top, the banks in the partition. The top's lists stand inside the band and take no part in it.
set frame_masters [expr {[llength $blocks] > 0 ? $blocks : $srams}]
set band_y0 $core_y0
set band_y1 $core_y1
set spine_x0 $core_x0
set spine_x1 $core_x1
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getName] ni $frame_masters} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($spare_dbu)}]
  set y0 [expr {[$box yMin] / double($spare_dbu)}]
  set x1 [expr {[$box xMax] / double($spare_dbu)}]
  set y1 [expr {[$box yMax] / double($spare_dbu)}]
  if {$y1 < $middle_y} {
    set band_y0 [expr {max($band_y0, $y1)}]
  } elseif {$y0 > $middle_y} {
    set band_y1 [expr {min($band_y1, $y0)}]
  }
  if {$x1 < $middle_x} {
    set spine_x0 [expr {max($spine_x0, $x1)}]
  } elseif {$x0 > $middle_x} {
    set spine_x1 [expr {min($spine_x1, $x0)}]
  }
}
set spare_area_boxes [dict create \
  band [list $core_x0 $band_y0 $core_x1 $band_y1] \
  spine [list $spine_x0 $core_y0 $spine_x1 $core_y1]]
set spare_areas [dict keys $spare_area_clocks]
set spare_clocks [lsort -unique [concat {*}[dict values $spare_area_clocks]]]
foreach area $spare_areas {
  puts [format "spares: %s %.2f %.2f %.2f %.2f" $area {*}[dict get $spare_area_boxes $area]]
}

# Blocked places: fixed cells and macros, and hard blockages such as the lists' halos
set blocked_boxes {}
foreach inst [$spare_block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend blocked_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# No site at the corners where the spine meets the band, which are the top's busiest gcells
foreach x [list $spine_x0 $spine_x1] {
  foreach y [list $band_y0 $band_y1] {
    if {$spare_corner_keep_out > 0 && [llength $spare_areas] > 1} {
      lappend blocked_boxes [lmap value [list [expr {$x - $spare_corner_keep_out}] [expr {$y - $spare_corner_keep_out}] \
        [expr {$x + $spare_corner_keep_out}] [expr {$y + $spare_corner_keep_out}]] {expr {int(round($value * $spare_dbu))}}]
    }
  }
}

# Rows by their lower edge
set rows_at [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
}
set row_dbu [expr {int(round($row_height * $spare_dbu))}]
set site_dbu [expr {int(round($site_width * $spare_dbu))}]

proc spare_row_holds {y x0 x1} {
  if {![dict exists $::rows_at $y]} {
    return ""
  }
  foreach row [dict get $::rows_at $y] {
    set box [$row getBBox]
    if {[$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      foreach blocked $::blocked_boxes {
        lassign $blocked bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y + $::row_dbu} {
          return ""
        }
      }
      return $row
    }
  }
  return ""
}

# Registers by the clock port behind them, at their first places
set registers [dict create]
foreach inst [$spare_block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || ([$inst findITerm Q] eq "NULL" && [$inst findITerm Q_N] eq "NULL")} {
    continue
  }
  set clock [scan_clock_root [$inst findITerm CLK]]
  set box [$inst getBBox]
  dict lappend registers $clock [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $spare_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $spare_dbu}]]
}
dict for {clock places} $registers {
  puts "spares: [llength $places] registers on $clock"
}

# Group contents. A gate group and a register group share each site, one above the other. Each group
# has one tiehi and one tielo, and neither ties more than spare_tie_loads pins, so that either can
# still take a revision bit within the fanout limit of 8.
set db [ord::get_db]
proc spare_width {masters} {
  set width 0
  foreach name $masters {
    incr width [[$::db findMaster $name] getWidth]
  }
  return $width
}
set tie_masters {sg13g2_tiehi sg13g2_tielo}
set gate_width [spare_width [concat $spare_gates $tie_masters]]
set logic_width [spare_width [concat $spare_logic $tie_masters]]
set flop_width [[$db findMaster $spare_flop] getWidth]
set widest [expr {max($gate_width, $logic_width + [llength $spare_clocks] * $flop_width)}]

# A register finds every spare kind within spare_reach of its centre, so the sites cover the areas to
# the reach less half the widest group and one row
set cover [expr {$spare_reach - $widest / 2.0 / $spare_dbu - $row_height}]
puts [format "spares: reach %.1f um, sites cover %.1f um" $spare_reach $cover]

# Sample points along every other row of each area, 10 um apart
set samples {}
foreach area $spare_areas {
  lassign [dict get $spare_area_boxes $area] ax0 ay0 ax1 ay1
  set turn 0
  foreach y [lsort -integer [dict keys $rows_at]] {
    set row_y [expr {($y + $row_dbu / 2.0) / $spare_dbu}]
    if {$row_y < $ay0 || $row_y > $ay1 || [incr turn] % 2} {
      continue
    }
    foreach row [dict get $rows_at $y] {
      set box [$row getBBox]
      set x0 [expr {max($ax0, [$box xMin] / double($spare_dbu))}]
      set x1 [expr {min($ax1, [$box xMax] / double($spare_dbu))}]
      for {set x $x0} {$x <= $x1} {set x [expr {$x + 10.0}]} {
        lappend samples [list $x $row_y]
      }
    }
  }
}
puts "spares: [llength $samples] sample points"

# Checkerboard lattice over each area, which covers the plane with diamonds of the cover radius
set wanted {}
foreach area $spare_areas {
  lassign [dict get $spare_area_boxes $area] ax0 ay0 ax1 ay1
  set columns [expr {int(ceil(($ax1 - $ax0) / $cover))}]
  set lines [expr {int(ceil(($ay1 - $ay0) / $cover))}]
  set start_x [expr {($ax0 + $ax1 - $columns * $cover) / 2.0}]
  set start_y [expr {($ay0 + $ay1 - $lines * $cover) / 2.0}]
  for {set j 0} {$j <= $lines} {incr j} {
    for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
      set x [expr {min($ax1, max($ax0, $start_x + $i * $cover))}]
      set y [expr {min($ay1, max($ay0, $start_y + $j * $cover))}]
      lappend wanted [list $x $y]
    }
  }
}

# A legal site near each point: two rows above one another, both free over the widest group
proc spare_legal_site {x y} {
  set width $::widest
  set best ""
  set best_cost 1e30
  set core_y0 [[[ord::get_db_block] getCoreArea] yMin]
  set row0 [expr {$core_y0 + int(round(($y * $::spare_dbu - $core_y0) / $::row_dbu - 1.0)) * $::row_dbu}]
  for {set step 0} {$step < 120} {incr step} {
    set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2)}]
    set row_y [expr {$row0 + $shift * $::row_dbu}]
    for {set slide 0} {$slide < 121} {incr slide} {
      set dx [expr {($slide % 2 ? 1 : -1) * (($slide + 1) / 2) * 5 * $::spare_dbu}]
      set left [expr {int(round($x * $::spare_dbu)) - $width / 2 + $dx}]
      set first [lindex [spare_row_holds $row_y $left [expr {$left + $width}]] 0]
      if {$first eq ""} {
        continue
      }
      set origin [[$first getBBox] xMin]
      set left [expr {$origin + (($left - $origin + $::site_dbu - 1) / $::site_dbu) * $::site_dbu}]
      set upper [expr {$row_y + $::row_dbu}]
      if {[spare_row_holds $row_y $left [expr {$left + $width}]] eq "" ||
          [spare_row_holds $upper $left [expr {$left + $width}]] eq ""} {
        continue
      }
      set cost [expr {abs($dx) + abs($shift) * $::row_dbu}]
      if {$cost < $best_cost} {
        set best [list $left $row_y]
        set best_cost $cost
      }
      break
    }
    if {$best ne "" && abs($shift) * $::row_dbu > $best_cost} {
      break
    }
  }
  if {$best eq ""} {
    error "spares: no free site near ($x, $y)"
  }
  return $best
}

proc spare_centre {site} {
  lassign $site left row_y
  return [list [expr {($left + $::widest / 2.0) / $::spare_dbu}] [expr {($row_y + $::row_dbu) / double($::spare_dbu)}]]
}

# A taken site blocks its two rows for the sites after it
proc spare_take_site {x y} {
  set site [spare_legal_site $x $y]
  lassign $site left row_y
  lappend ::blocked_boxes [list $left $row_y [expr {$left + $::widest}] [expr {$row_y + 2 * $::row_dbu}]]
  lappend ::sites $site
  lappend ::centres [spare_centre $site]
}

set sites {}
set centres {}
foreach point $wanted {
  spare_take_site {*}$point
}

# Points that the legal sites leave uncovered get a site of their own
proc spare_covered {point} {
  lassign $point px py
  foreach centre $::centres {
    lassign $centre sx sy
    if {abs($px - $sx) + abs($py - $sy) <= $::cover} {
      return 1
    }
  }
  return 0
}
set added 0
foreach point $samples {
  if {![spare_covered $point]} {
    spare_take_site {*}$point
    incr added
  }
}

# Sites whose points all have another site are dropped, from the last added back
set counts {}
foreach point $samples {
  lassign $point px py
  set count 0
  foreach centre $centres {
    lassign $centre sx sy
    if {abs($px - $sx) + abs($py - $sy) <= $cover} {
      incr count
    }
  }
  lappend counts $count
}
set keep [lrepeat [llength $sites] 1]
for {set index [expr {[llength $sites] - 1}]} {$index >= 0} {incr index -1} {
  lassign [lindex $centres $index] sx sy
  set needed 0
  set members {}
  foreach point $samples count $counts position [lsearch -all $samples *] {
    lassign $point px py
    if {abs($px - $sx) + abs($py - $sy) <= $cover} {
      if {$count < 2} {
        set needed 1
        break
      }
      lappend members $position
    }
  }
  if {!$needed} {
    lset keep $index 0
    foreach position $members {
      lset counts $position [expr {[lindex $counts $position] - 1}]
    }
  }
}
set kept {}
foreach site $sites flag $keep {
  if {$flag} {
    lappend kept $site
  }
}
puts "spares: [llength $wanted] lattice points, $added sites added for uncovered points, [llength $kept] sites kept"
set sites [lsort -index 1 -integer [lsort -index 0 -integer $kept]]

# Clocks of the areas that hold a site, and those whose registers lie within the reach of it at the
# first placement, with room for the moves still to come
proc spare_clocks_near {centre} {
  lassign $centre sx sy
  set near {}
  dict for {area clocks} $::spare_area_clocks {
    lassign [dict get $::spare_area_boxes $area] ax0 ay0 ax1 ay1
    if {$ax0 <= $sx && $sx <= $ax1 && $ay0 <= $sy && $sy <= $ay1} {
      lappend near {*}$clocks
    }
  }
  foreach clock $::spare_clocks {
    if {![dict exists $::registers $clock]} {
      error "spares: no register on $clock"
    }
    foreach place [dict get $::registers $clock] {
      lassign $place rx ry
      if {abs($rx - $sx) + abs($ry - $sy) <= $::spare_reach + $::spare_clock_margin} {
        lappend near $clock
        break
      }
    }
  }
  set found {}
  foreach clock $::spare_clocks {
    if {$clock in $near} {
      lappend found $clock
    }
  }
  return $found
}

# Cells of one group laid from the left edge of a row, inputs tied to the group's own tie cells
proc spare_group {group masters clocks left row_y} {
  set block [ord::get_db_block]
  set orientation [[lindex [dict get $::rows_at $row_y] 0] getOrient]
  set prefix [format "spare_g%03d" $group]
  # Tie nets need names apart from the tie cells', since Verilog readers keep one namespace for both
  set high_net [odb::dbNet_create $block ${prefix}_tie_high]
  set low_net [odb::dbNet_create $block ${prefix}_tie_low]
  set loads [dict create high 0 low 0]
  set x $left
  set made {}
  set cells {}
  foreach master $masters {
    lappend cells $master ""
  }
  foreach clock $clocks {
    lappend cells $::spare_flop $clock
  }
  foreach {master clock} $cells {
    if {$clock eq ""} {
      regsub {^sg13g2_} $master {} kind
      regsub {_[0-9]+$} $kind {} kind
    } else {
      set kind dff_[string map {clk_ {}} $clock]
    }
    set count 0
    while {[$block findInst ${prefix}_${kind}_$count] ne "NULL"} {
      incr count
    }
    set inst [odb::dbInst_create $block [$::db findMaster $master] ${prefix}_${kind}_$count]
    $inst setOrient $orientation
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
    lappend made $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      if {$clock ne "" && $pin eq "CLK"} {
        $iterm connect [[$block findBTerm $clock] getNet]
      } elseif {$clock ne "" && $pin eq "RESET_B"} {
        # Held in reset, so the spare flop keeps its state until a change takes it into use
        $iterm connect $low_net
        dict incr loads low
      } else {
        set side [expr {[dict get $loads low] < [dict get $loads high] ? "low" : "high"}]
        $iterm connect [expr {$side eq "low" ? $low_net : $high_net}]
        dict incr loads $side
      }
    }
    if {$clock eq ""} {
      lappend ::spare_held $inst
    }
  }
  foreach {master pin net side} [list sg13g2_tiehi L_HI $high_net high sg13g2_tielo L_LO $low_net low] {
    if {[dict get $loads $side] > $::spare_tie_loads} {
      error "spares: $prefix ties [dict get $loads $side] pins $side, more than $::spare_tie_loads"
    }
    set inst [odb::dbInst_create $block [$::db findMaster $master] ${prefix}_$side]
    $inst setOrient $orientation
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    [$inst findITerm $pin] connect $net
    lappend ::spare_held $inst
    incr x [[$inst getMaster] getWidth]
    lappend made $inst
  }
  return $made
}

set spare_cells {}
set spare_held {}
set group 0
foreach site $sites {
  lassign $site left row_y
  set clocks [spare_clocks_near [spare_centre $site]]
  lappend spare_cells {*}[spare_group $group $spare_gates {} $left $row_y]
  lappend spare_cells {*}[spare_group [expr {$group + 1}] $spare_logic $clocks $left [expr {$row_y + $row_dbu}]]
  incr group 2
}
global_connect

# A partial blockage around each site keeps global placement from packing the displaced cells against
# it. Without it the partition's global route ended over capacity in the peak engine, near spare
# sites. flow/place.tcl takes these blockages out before legalization.
set halo [expr {int(round($spare_halo * $spare_dbu))}]
foreach site [expr {$spare_halo > 0 ? $sites : {}}] {
  lassign $site left row_y
  set blockage [odb::dbBlockage_create $spare_block [expr {$left - $halo}] [expr {$row_y - $halo}] \
    [expr {$left + $widest + $halo}] [expr {$row_y + 2 * $row_dbu + $halo}]]
  $blockage setMaxDensity [expr {100.0 * $spare_halo_density}]
}

# Gates and tie cells are held against repair once their supplies are joined. Flops stay free, since
# the tree builder stops at a held flop.
foreach inst $spare_held {
  $inst setDoNotTouch 1
}

# Count and area
set spare_area 0.0
set by_master [dict create]
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($spare_dbu * $spare_dbu)}]
  dict incr by_master [$master getName]
}
file mkdir $results/reports
set report [open $results/reports/spares.txt w]
puts $report [format "sites %d, groups %d, cells %d, area %.1f um2, reach %.1f um, cover %.1f um" \
  [llength $sites] $group [llength $spare_cells] $spare_area $spare_reach $cover]
dict for {master count} $by_master {
  puts $report [format "%-20s %5d" $master $count]
}
close $report
puts [format "spares: %d groups on %d sites, %d cells, %.1f um2" $group [llength $sites] [llength $spare_cells] $spare_area]
