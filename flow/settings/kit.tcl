# IHP SG13G2 views and rules shared by both levels

set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib(slow) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typical) $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typical) typ_1p20V_25C

# The kit ships no wire values for layout, so the router platform's are read in place
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Rows, tracks and layers
set site CoreSite
set row_height 3.78
set site_width 0.48
set track_pitch_x 0.48
set track_pitch_y 0.42
set vertical_pin_layer Metal2
set horizontal_pin_layer Metal3

# Cells that layout steps must not add
set layout_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2}

# Scan twins for the swap after the floorplan
array set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_max_chain 600
set clock_gate_cell sg13g2_slgcp_1
set tie_cells {sg13g2_tiehi sg13g2_tielo}

# Spare cells: a gate group and a register group on each site, none of them a cell that the kit
# update bans. Every register finds each spare kind, and a spare flop of its own clock, within the
# reach (specification, Spare cells). A site takes a clock's spare flop where that clock's registers
# lie within the reach and the margin at the first placement.
set spare_gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2}
set spare_logic {sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1}
set spare_flop sg13g2_dfrbpq_1
set spare_reach 150.0
set spare_clock_margin 100.0
set spare_tie_loads 7
set spare_halo 15.0
set spare_halo_density 0.5

# Routing and extraction
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# Wire capacitance and resistance of each corner against the nominal rules, as sign-off scales them.
# Its parasitics of the installed kit carry C_UNIT 1.12 PF at slow and 0.88 PF at fast
# (build/signoff/erne_top/parasitics of release 1.0.1).
array set wire_scale {
  slow {1.12 1.0}
  typical {1.0 1.0}
  fast {0.88 1.0}
}

# The kit update: views derived from these by scripts/derive_kit.py, read in their place
if {[info exists ::env(KIT_VIEWS)]} {
  set tech_lef $::env(KIT_VIEWS)/sg13g2_tech.lef
  set cell_lef $::env(KIT_VIEWS)/sg13g2_stdcell.lef
  set cell_lib(slow) $::env(KIT_VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib
  set cell_lib(fast) $::env(KIT_VIEWS)/sg13g2_stdcell_fast_1p32V_m40C.lib
  set cell_lib(typical) $::env(KIT_VIEWS)/sg13g2_stdcell_typ_1p20V_25C.lib
  set rc_script $::env(KIT_VIEWS)/setRC.tcl
  set rcx_rules $::env(KIT_VIEWS)/rcx_patterns.rules
  # The update's rules are the nominal ones with 12% more capacitance, and its corners are scaled
  # from them as the installed kit's are. Sign-off reads each corner's own derived rules
  # (rcx_patterns_slow.rules and so on), which carry these factors already, and scales nothing.
  array set wire_scale {
    slow {1.12 1.0}
    typical {1.0 1.0}
    fast {0.88 1.0}
  }
}
