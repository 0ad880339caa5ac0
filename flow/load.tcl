# Views, corners and stage files for every layout step

set design $::env(DESIGN)
set results $::env(RESULTS)
set sdc_file $::env(SDC_FILE)

source flow/settings/kit.tcl
source flow/settings/$design.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach sram $srams {
  read_lef $kit_ref/sg13g2_sram/lef/$sram.lef
}
foreach block $blocks {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}

# A block's timing views are written with one corner loaded
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach sram $srams {
    read_liberty -corner $corner $kit_ref/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
  }
  foreach block $blocks {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
  }
}

# Wire values: the router platform's per layer, with each cut layer's resistance from the kit's
# technology LEF. The platform gives vias a tenth of the LEF's 20 ohms, so its estimates and the
# extraction read a quarter of sign-off's resistance on long nets with many vias.
proc kit_cut_resistance {} {
  set found {}
  set layer ""
  set cut 0
  set file [open $::tech_lef]
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      LAYER { set layer [lindex $words 1]; set cut 0 }
      TYPE { set cut [expr {[lindex $words 1] eq "CUT"}] }
      RESISTANCE {
        if {$cut && $layer ne "" && [string is double -strict [lindex $words 1]]} {
          dict set found $layer [lindex $words 1]
        }
      }
      END { if {[lindex $words 1] eq $layer} { set layer "" } }
    }
  }
  close $file
  if {[dict size $found] == 0} {
    error "load: no cut resistance in $::tech_lef"
  }
  return $found
}

# Each corner's wire values are the platform's scaled as sign-off scales that corner's extraction
proc read_wire_rc {} {
  set file [open $::rc_script]
  set lines [split [read $file] "\n"]
  close $file
  foreach corner $::corners {
    lassign $::wire_scale($corner) cap_scale res_scale
    foreach line $lines {
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
        continue
      }
      set command [lindex $words 0]
      set options [lrange $words 1 end]
      if {$command ni {set_layer_rc set_wire_rc}} {
        error "load: $::rc_script: $command is not a wire value"
      }
      if {"-via" in $options} {
        continue
      }
      foreach {option scale} [list -capacitance $cap_scale -resistance $res_scale] {
        set at [lsearch -exact $options $option]
        if {$at >= 0} {
          lset options $at+1 [expr {[lindex $options $at+1] * $scale}]
        }
      }
      $command {*}$options -corner $corner
    }
    dict for {layer ohms} [kit_cut_resistance] {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0 * $res_scale}] -corner $corner
    }
  }
}

proc read_timing {} {
  set ::clock_tree_built 0
  read_sdc $::sdc_file
  read_wire_rc
  set_dont_use $::layout_dont_use
}

proc read_stage {name} {
  read_db $::results/$name.odb
  read_timing
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
