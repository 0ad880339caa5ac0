# The updated kit: banned cells removed and wire capacitance raised, derived into build/kit_eco

KIT_UPDATE := $(or $(BUILD),build)/kit_eco
KIT_UPDATE_BROKEN := $(or $(BUILD),build)/kit_eco_broken
KIT_UPDATE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_UPDATE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_UPDATE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

KIT_UPDATE_TECH_LEF := $(KIT_UPDATE_CELLS)/lef/sg13g2_tech.lef
KIT_UPDATE_CELL_LEF := $(KIT_UPDATE_CELLS)/lef/sg13g2_stdcell.lef
KIT_UPDATE_LIBS := $(foreach corner,$(KIT_UPDATE_CORNERS),$(KIT_UPDATE_CELLS)/lib/sg13g2_stdcell_$(corner).lib)
KIT_UPDATE_SETRC := $(KIT_UPDATE_PLATFORM)/setRC.tcl
KIT_UPDATE_RULES := $(KIT_UPDATE_PLATFORM)/rcx_patterns.rules
KIT_UPDATE_INPUTS := $(KIT_UPDATE_TECH_LEF) $(KIT_UPDATE_CELL_LEF) $(KIT_UPDATE_LIBS) $(KIT_UPDATE_SETRC) $(KIT_UPDATE_RULES)

KIT_UPDATE_NAMES := sg13g2_tech.lef sg13g2_stdcell.lef $(notdir $(KIT_UPDATE_LIBS)) setRC.tcl rcx_patterns.rules \
  rcx_patterns_slow.rules rcx_patterns_typical.rules rcx_patterns_fast.rules derive.txt
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE)/,$(KIT_UPDATE_NAMES))

kit_update_args = --tech-lef $(KIT_UPDATE_TECH_LEF) --cell-lef $(KIT_UPDATE_CELL_LEF) $(addprefix --lib ,$(KIT_UPDATE_LIBS)) \
  --setrc $(KIT_UPDATE_SETRC) --rules $(KIT_UPDATE_RULES)

.PHONY: kit-eco kit-eco-broken
kit-eco: $(KIT_UPDATE_FILES)

$(KIT_UPDATE_FILES) &: scripts/derive_kit.py $(KIT_UPDATE_INPUTS)
	python3 scripts/derive_kit.py $(kit_update_args) --out $(KIT_UPDATE)

# Each broken run feeds the script one bad copy of an installed file, made by a filter, and passes
# only when the script stops with the expected message: $(1) run, $(2) installed file, $(3) filter
# from the good file to the bad one, $(4) message
define kit_update_expect_failure
	@mkdir -p $(KIT_UPDATE_BROKEN)/$(1)
	$(3) < $(2) > $(KIT_UPDATE_BROKEN)/$(1)/$(notdir $(2))
	@if cmp -s $(2) $(KIT_UPDATE_BROKEN)/$(1)/$(notdir $(2)); then echo "kit-eco-broken: $(1): the filter changed nothing"; exit 1; fi
	@if python3 scripts/derive_kit.py $(subst $(2),$(KIT_UPDATE_BROKEN)/$(1)/$(notdir $(2)),$(kit_update_args)) \
	  --out $(KIT_UPDATE_BROKEN)/out > $(KIT_UPDATE_BROKEN)/$(1).log 2>&1; then echo "kit-eco-broken: $(1): passed a bad input"; exit 1; fi
	@if ! grep -qF '$(4)' $(KIT_UPDATE_BROKEN)/$(1).log; then \
	  cat $(KIT_UPDATE_BROKEN)/$(1).log; echo "kit-eco-broken: $(1): failed without '$(4)'"; exit 1; fi
	@echo "kit-eco-broken: $(1): stopped as expected, $$(tail -1 $(KIT_UPDATE_BROKEN)/$(1).log)"
endef

# The output checks read a copy of the derived kit with one file spoiled the same way, or with the
# installed file put back: $(1) run, $(2) derived file name, $(3) filter, $(4) message
define kit_update_expect_check_failure
	@rm -rf $(KIT_UPDATE_BROKEN)/$(1) && mkdir -p $(KIT_UPDATE_BROKEN)/$(1) && cp $(KIT_UPDATE_FILES) $(KIT_UPDATE_BROKEN)/$(1)/
	$(3) < $(KIT_UPDATE)/$(2) > $(KIT_UPDATE_BROKEN)/$(1)/$(2)
	@if cmp -s $(KIT_UPDATE)/$(2) $(KIT_UPDATE_BROKEN)/$(1)/$(2); then echo "kit-eco-broken: $(1): the filter changed nothing"; exit 1; fi
	@if python3 scripts/derive_kit.py $(kit_update_args) --check $(KIT_UPDATE_BROKEN)/$(1) > $(KIT_UPDATE_BROKEN)/$(1).log 2>&1; then \
	  echo "kit-eco-broken: $(1): passed a bad output"; exit 1; fi
	@if ! grep -qF '$(4)' $(KIT_UPDATE_BROKEN)/$(1).log; then \
	  cat $(KIT_UPDATE_BROKEN)/$(1).log; echo "kit-eco-broken: $(1): failed without '$(4)'"; exit 1; fi
	@echo "kit-eco-broken: $(1): stopped as expected, $$(tail -1 $(KIT_UPDATE_BROKEN)/$(1).log)"
endef

KIT_UPDATE_TYP_LIB := $(filter %typ_1p20V_25C.lib,$(KIT_UPDATE_LIBS))
KIT_UPDATE_TYP := $(notdir $(KIT_UPDATE_TYP_LIB))
kit_update_comma := ,

# Filters for the bad copies, kept out of the calls for their commas and brackets
kit_update_drop_ebufn_4 := sed '/^MACRO sg13g2_ebufn_4$$/,/^END sg13g2_ebufn_4$$/d'
kit_update_drop_a21o_2_end := sed '/^END sg13g2_a21o_2$$/d'
kit_update_drop_dlygate := awk '/^  cell \(sg13g2_dlygate4sd1_1\)/{ skip = 1 } skip && /^  }/{ skip = 0; next } !skip'
kit_update_drop_last_line := sed '$$d'
kit_update_early_brace := awk '/^  cell \(sg13g2_a21o_1\) \{$$/{ print "}" } 1'
kit_update_cell_in_comment := awk '/^  cell \(sg13g2_a21o_1\) \{$$/{ print "  /*"; print "  cell (sg13g2_spare) {"; print "  */" } 1'
kit_update_share_buf_1_end := awk '/^  cell \(sg13g2_buf_1\)/{ on = 1 } on && /^  }$$/{ print "  } /* sg13g2_buf_1 */"; on = 0; next } 1'
kit_update_drop_metal3_caps := sed '/^LAYER Metal3$$/,/^END Metal3$$/{/CAPACITANCE/d}'
kit_update_rename_topmetal1 := sed 's/^LAYER TopMetal1$$/LAYER TopMetalX/; s/^END TopMetal1$$/END TopMetalX/'
kit_update_continue_metal3 := sed 's/^\(set_layer_rc -layer Metal3 -resistance [^ ]*\) /\1 \\\n  /'
kit_update_second_capacitance := sed 's/^\(set_layer_rc -layer Metal2 .*\)$$/\1 -capacitance 1/'
kit_update_drop_topmetal1_tables := awk '/^Metal /{ skip = ($$2 == 6) } /^END DensityModel/{ skip = 0 } !skip'
kit_update_metal6_width_2 := sed 's/^DIST count \(.*\) width 1.64$$/DIST count \1 width 2/'
kit_update_drop_last_end_dist := { tac | sed '0,/^END DIST$$/d' | tac; }
kit_update_scale_topmetal2 := awk '/^Metal 7 OVER 0$$/{ on = 1; print; next } on && /^END DIST/{ on = 0 } \
  on && NF == 4 && $$3 > 0 && !done { $$3 = $$3 * 1.12; done = 1 } 1'
kit_update_raise_resistance := awk '/^Metal 1 OVER 0$$/{ on = 1; print; next } on && /^END DIST/{ on = 0 } \
  on && NF == 4 && !done { $$4 = $$4 * 2; done = 1 } 1'
kit_update_change_wire_load := sed '0,/^    area : /s/area : .*;/area : 1;/'
kit_update_change_a21o_1_area := sed '/^  cell (sg13g2_a21o_1)/,/^  }/s/^    area : .*;/    area : 1;/'
kit_update_change_first_size := sed '0,/^  SIZE /s/SIZE .*;/SIZE 1 BY 3.78 ;/'
kit_update_drop_metal7_diagunder := sed '/^Metal 7 DIAGUNDER$$/,+1d'
kit_update_fast_without_update := awk '/^Metal 1 OVER 0$$/{ on = 1; print; next } on && /^END DIST/{ on = 0 } \
  on && NF == 4 && $$3 > 0 && !done { $$3 = 0.00013332 * 0.88; done = 1 } 1'
kit_update_slow_last_digit := sed '0,/^1.8 0 5.374953472e-05 /s//1.8 0 5.374953473e-05 /'
kit_update_slow_topmetal2_unscaled := awk '/^Metal 7 OVER 0$$/{ on = 1; print; next } on && /^END DIST/{ on = 0 } \
  on && NF == 4 && $$2 > 0 && !done { $$2 = $$2 / 1.12; done = 1 } 1'

kit-eco-broken: $(KIT_UPDATE_FILES)
	@rm -rf $(KIT_UPDATE_BROKEN) && mkdir -p $(KIT_UPDATE_BROKEN)
	@python3 scripts/derive_kit.py $(kit_update_args) --check $(KIT_UPDATE) > $(KIT_UPDATE_BROKEN)/derived.log
	@echo "kit-eco-broken: derived kit: $$(tail -1 $(KIT_UPDATE_BROKEN)/derived.log)"

	$(call kit_update_expect_failure,cell-lef-without-ebufn_4,$(KIT_UPDATE_CELL_LEF),$(kit_update_drop_ebufn_4),banned cell sg13g2_ebufn_4 not found)
	$(call kit_update_expect_failure,cell-lef-a21o_2-without-end,$(KIT_UPDATE_CELL_LEF),$(kit_update_drop_a21o_2_end),MACRO sg13g2_a21o_2 has no END)

	$(call kit_update_expect_failure,typ-lib-without-dlygate4sd1_1,$(KIT_UPDATE_TYP_LIB),$(kit_update_drop_dlygate),banned cell sg13g2_dlygate4sd1_1 not found)
	$(call kit_update_expect_failure,typ-lib-without-last-brace,$(KIT_UPDATE_TYP_LIB),$(kit_update_drop_last_line),braces unbalanced at the end of the file)
	$(call kit_update_expect_failure,typ-lib-closed-early,$(KIT_UPDATE_TYP_LIB),$(kit_update_early_brace),unbalanced closing brace at line)
	$(call kit_update_expect_failure,typ-lib-cell-in-comment,$(KIT_UPDATE_TYP_LIB),$(kit_update_cell_in_comment),85 cell headers but 84 cell groups)
	$(call kit_update_expect_failure,typ-lib-buf_1-end-shared,$(KIT_UPDATE_TYP_LIB),$(kit_update_share_buf_1_end),a cell group shares a line with other text)

	$(call kit_update_expect_failure,tech-lef-without-metal3-capacitance,$(KIT_UPDATE_TECH_LEF),$(kit_update_drop_metal3_caps),no capacitance term for Metal3)
	$(call kit_update_expect_failure,tech-lef-without-topmetal1,$(KIT_UPDATE_TECH_LEF),$(kit_update_rename_topmetal1),routing layer TopMetal1 missing)
	$(call kit_update_expect_failure,tech-lef-metal2-area-term-garbled,$(KIT_UPDATE_TECH_LEF),sed 's/CPERSQDIST 1.81E-05/CPERSQDIST 1.81E-05x/',not a number: 1.81E-05x)
	$(call kit_update_expect_failure,tech-lef-metal2-edge-twice,$(KIT_UPDATE_TECH_LEF),sed '/^  EDGECAPACITANCE  4.47E-05 ;$$/p',Metal2 has EDGECAPACITANCE twice)
	$(call kit_update_expect_failure,tech-lef-metal3-area-term-misspelt,$(KIT_UPDATE_TECH_LEF),sed 's/CPERSQDIST 1.20E-05/CPERSQDIS 1.20E-05/',not understood: CAPACITANCE  CPERSQDIS 1.20E-05 ;)
	$(call kit_update_expect_failure,tech-lef-topmetal2-without-end,$(KIT_UPDATE_TECH_LEF),sed '/^END TopMetal2$$/d',layer TopMetal2 has no END)

	$(call kit_update_expect_failure,setrc-without-metal4,$(KIT_UPDATE_SETRC),grep -v -- '-layer Metal4 ',no -capacitance for Metal4)
	$(call kit_update_expect_failure,setrc-metal3-continued,$(KIT_UPDATE_SETRC),$(kit_update_continue_metal3),continues on the next)
	$(call kit_update_expect_failure,setrc-wire-rc-without-kind,$(KIT_UPDATE_SETRC),sed 's/^set_wire_rc -clock /set_wire_rc /',set_wire_rc without one of -signal -clock)
	$(call kit_update_expect_failure,setrc-metal2-two-capacitances,$(KIT_UPDATE_SETRC),$(kit_update_second_capacitance),expected one -capacitance value)
	$(call kit_update_expect_failure,setrc-metal5-twice,$(KIT_UPDATE_SETRC),sed '/-layer Metal5 /p',Metal5 set twice)

	$(call kit_update_expect_failure,rules-without-metal6,$(KIT_UPDATE_RULES),$(kit_update_drop_topmetal1_tables),no capacitance tables for TopMetal1 (Metal 6))
	$(call kit_update_expect_failure,rules-with-layercount-8,$(KIT_UPDATE_RULES),sed 's/^LayerCount 7$$/LayerCount 8/',LayerCount 8 but 7 routing layers)
	$(call kit_update_expect_failure,rules-metal6-as-wide-as-metal7,$(KIT_UPDATE_RULES),$(kit_update_metal6_width_2),has width 2$(kit_update_comma) but TopMetal1 is 1.64 wide)
	$(call kit_update_expect_failure,rules-with-metal8-table,$(KIT_UPDATE_RULES),sed 's/^Metal 7 OVER 6$$/Metal 8 OVER 6/',table Metal 8 OVER 6 beyond LayerCount 7)
	$(call kit_update_expect_failure,rules-without-layercount,$(KIT_UPDATE_RULES),sed '/^LayerCount/d',no LayerCount)
	$(call kit_update_expect_failure,rules-row-missing,$(KIT_UPDATE_RULES),sed '/^0.18 0 0.00013332 0.00034375$$/d',11 rows where DIST count is 12)
	$(call kit_update_expect_failure,rules-row-of-5-fields,$(KIT_UPDATE_RULES),sed 's/^0.18 0 0.00013332 0.00034375$$/& 0/',a table row of 5 fields)
	$(call kit_update_expect_failure,rules-row-garbled,$(KIT_UPDATE_RULES),sed 's/^0.18 0 0.00013332 /0.18 0 0.0001333x /',not a number: 0.0001333x)
	$(call kit_update_expect_failure,rules-table-name-missing,$(KIT_UPDATE_RULES),sed '/^Metal 1 OVER 0$$/d',DIST outside a table)
	$(call kit_update_expect_failure,rules-unknown-line,$(KIT_UPDATE_RULES),sed '/^DIAGMODEL ON/a FOO 1',not understood: FOO 1)
	$(call kit_update_expect_failure,rules-without-last-end-dist,$(KIT_UPDATE_RULES),$(kit_update_drop_last_end_dist),a table has no END DIST)
	@if python3 scripts/derive_kit.py $(subst $(KIT_UPDATE_RULES),$(KIT_UPDATE_BROKEN)/absent.rules,$(kit_update_args)) \
	  --out $(KIT_UPDATE_BROKEN)/out > $(KIT_UPDATE_BROKEN)/rules-absent.log 2>&1; then echo "kit-eco-broken: rules-absent: passed"; exit 1; fi
	@grep -qF 'absent.rules: cannot read' $(KIT_UPDATE_BROKEN)/rules-absent.log || { cat $(KIT_UPDATE_BROKEN)/rules-absent.log; exit 1; }
	@echo "kit-eco-broken: rules-absent: stopped as expected, $$(tail -1 $(KIT_UPDATE_BROKEN)/rules-absent.log)"

	$(call kit_update_expect_check_failure,output-with-installed-cell-lef,sg13g2_stdcell.lef,cat $(KIT_UPDATE_CELL_LEF),still holds banned cell sg13g2_buf_1)
	$(call kit_update_expect_check_failure,output-with-macro-changed,sg13g2_stdcell.lef,$(kit_update_change_first_size),kept MACRO blocks differ)
	$(call kit_update_expect_check_failure,output-with-lef-version-5.8,sg13g2_stdcell.lef,sed 's/^VERSION 5.7 ;/VERSION 5.8 ;/',header differs from the installed file)

	$(call kit_update_expect_check_failure,output-with-installed-lib,$(KIT_UPDATE_TYP),cat $(KIT_UPDATE_TYP_LIB),still holds banned cell sg13g2_buf_1)
	$(call kit_update_expect_check_failure,output-with-wire-load-changed,$(KIT_UPDATE_TYP),$(kit_update_change_wire_load),library header or tail differs)
	$(call kit_update_expect_check_failure,output-with-cell-area-changed,$(KIT_UPDATE_TYP),$(kit_update_change_a21o_1_area),kept cell groups differ)

	$(call kit_update_expect_check_failure,output-with-installed-tech-lef,sg13g2_tech.lef,cat $(KIT_UPDATE_TECH_LEF),Metal1 CPERSQDIST is 3.49E-05$(kit_update_comma) not scaled)
	$(call kit_update_expect_check_failure,output-with-topmetal2-edge-raised,sg13g2_tech.lef,sed 's/EDGECAPACITANCE  4.18E-05/EDGECAPACITANCE  4.6816E-05/',line 334 differs from the installed file)
	$(call kit_update_expect_check_failure,output-tech-lef-with-extra-line,sg13g2_tech.lef,sed '$$a # extra',line count differs)
	$(call kit_update_expect_check_failure,output-tech-lef-metal1-term-respaced,sg13g2_tech.lef,sed 's/CAPACITANCE  CPERSQDIST 3.9088E-05/CAPACITANCE CPERSQDIST 3.9088E-05/',Metal1 CPERSQDIST line reworded)

	$(call kit_update_expect_check_failure,output-with-installed-setrc,setRC.tcl,cat $(KIT_UPDATE_SETRC),Metal1 -capacitance is 1e-10$(kit_update_comma) not scaled)
	$(call kit_update_expect_check_failure,output-with-via-resistance-changed,setRC.tcl,sed 's/-via Via1 -resistance 2.0E-3/-via Via1 -resistance 2.2E-3/',line 11 differs from the installed file)
	$(call kit_update_expect_check_failure,output-setrc-with-extra-line,setRC.tcl,sed '$$a # extra',line count differs)
	$(call kit_update_expect_check_failure,output-setrc-metal2-resistance-changed,setRC.tcl,sed 's/-resistance 2.53519E-03/-resistance 2.6E-03/',Metal2: line changed outside its -capacitance value)

	$(call kit_update_expect_check_failure,output-with-installed-rules,rcx_patterns.rules,cat $(KIT_UPDATE_RULES),Metal 1 OVER 0 line 77: 0.00013332 not scaled by 1.12)
	$(call kit_update_expect_check_failure,output-with-topmetal2-scaled,rcx_patterns.rules,$(kit_update_scale_topmetal2),Metal 7 OVER 0 line 2152 changed$(kit_update_comma) but this table is kept as installed)
	$(call kit_update_expect_check_failure,output-with-resistance-raised,rcx_patterns.rules,$(kit_update_raise_resistance),distance or resistance changed)
	$(call kit_update_expect_check_failure,output-rules-without-metal7-diagunder,rcx_patterns.rules,$(kit_update_drop_metal7_diagunder),lines or tables differ)
	$(call kit_update_expect_check_failure,output-rules-diagmodel-off,rcx_patterns.rules,sed 's/^DIAGMODEL ON/DIAGMODEL OFF/',line 3 differs from the installed file)

	$(call kit_update_expect_check_failure,output-slow-rules-as-nominal,rcx_patterns_slow.rules,cat $(KIT_UPDATE)/rcx_patterns.rules,rcx_patterns_slow.rules: Metal 1 OVER 0 line 77: 0.0001493184 not scaled by 1.2544 from 0.00013332)
	$(call kit_update_expect_check_failure,output-fast-rules-as-slow,rcx_patterns_fast.rules,cat $(KIT_UPDATE)/rcx_patterns_slow.rules,rcx_patterns_fast.rules: Metal 1 OVER 0 line 77: 0.000167236608 not scaled by 0.9856 from 0.00013332)
	$(call kit_update_expect_check_failure,output-fast-rules-without-update,rcx_patterns_fast.rules,$(kit_update_fast_without_update),rcx_patterns_fast.rules: Metal 1 OVER 0 line 77: 0.000117322 not scaled by 0.9856)
	$(call kit_update_expect_check_failure,output-slow-rules-topmetal2-unscaled,rcx_patterns_slow.rules,$(kit_update_slow_topmetal2_unscaled),rcx_patterns_slow.rules: Metal 7 OVER 0 line 2152: 8.1604e-05 not scaled by 1.12 from 8.1604e-05)
	$(call kit_update_expect_check_failure,output-typical-rules-resistance-raised,rcx_patterns_typical.rules,$(kit_update_raise_resistance),rcx_patterns_typical.rules: Metal 1 OVER 0 line 77: distance or resistance changed)
	$(call kit_update_expect_check_failure,output-slow-rules-last-digit,rcx_patterns_slow.rules,$(kit_update_slow_last_digit),rcx_patterns_slow.rules: Metal 1 OVER 0 line 87: 5.374953473e-05 not scaled by 1.2544)
	@rm -rf $(KIT_UPDATE_BROKEN)/output-without-slow-rules && mkdir -p $(KIT_UPDATE_BROKEN)/output-without-slow-rules
	@cp $(filter-out %/rcx_patterns_slow.rules,$(KIT_UPDATE_FILES)) $(KIT_UPDATE_BROKEN)/output-without-slow-rules/
	@if python3 scripts/derive_kit.py $(kit_update_args) --check $(KIT_UPDATE_BROKEN)/output-without-slow-rules \
	  > $(KIT_UPDATE_BROKEN)/output-without-slow-rules.log 2>&1; then echo "kit-eco-broken: output-without-slow-rules: passed"; exit 1; fi
	@grep -qF 'rcx_patterns_slow.rules: cannot read' $(KIT_UPDATE_BROKEN)/output-without-slow-rules.log \
	  || { cat $(KIT_UPDATE_BROKEN)/output-without-slow-rules.log; exit 1; }
	@echo "kit-eco-broken: output-without-slow-rules: stopped as expected, $$(tail -1 $(KIT_UPDATE_BROKEN)/output-without-slow-rules.log)"

	@test ! -e $(KIT_UPDATE_BROKEN)/out/derive.txt || { echo "kit-eco-broken: a broken run wrote a derived kit"; exit 1; }
	@echo "kit-eco-broken: $$(ls $(KIT_UPDATE_BROKEN)/*.log | grep -vc derived.log) bad inputs and outputs, each stopped the script"

# Sign-off extracts each ECO corner with that corner's own rules, while the flow extracts once with
# the nominal ones and scales a copy per corner. Both ways must agree net by net on a small DEF with
# three wires on every routing layer. The slow rules against the fast copy must not. The wires do not
# reach the cells' pins, so the extractor warns once for every net (RCX-0114), which is expected.
KIT_UPDATE_RCX := $(or $(BUILD),build)/kit_eco_rcx
KIT_UPDATE_RCX_WITHIN := 1e-4
kit_update_extract = DEF=$(KIT_UPDATE_RCX)/rcx_test.def TECH_LEF=$(KIT_UPDATE)/sg13g2_tech.lef \
  CELL_LEF=$(KIT_UPDATE)/sg13g2_stdcell.lef RULES=$(KIT_UPDATE)/$(1).rules SPEF_OUT=$(KIT_UPDATE_RCX)/$(1).spef \
  $(EXTRACT_RUN) flow/rcx_test.tcl > $(KIT_UPDATE_RCX)/$(1).log 2>&1 || { tail $(KIT_UPDATE_RCX)/$(1).log; exit 1; }

# One corner: $(1) corner, $(2) the flow's capacitance factor for it
define kit_update_rcx_corner
	$(call kit_update_extract,rcx_patterns_$(1))
	python3 scripts/spef_corner.py $(KIT_UPDATE_RCX)/rcx_patterns.spef $(KIT_UPDATE_RCX)/flow_$(1).spef --corner $(1) --cap $(2) --res 1
	python3 scripts/spef_compare.py $(KIT_UPDATE_RCX)/rcx_patterns_$(1).spef $(KIT_UPDATE_RCX)/flow_$(1).spef \
	  --within $(KIT_UPDATE_RCX_WITHIN) > $(KIT_UPDATE_RCX)/$(1).txt || { cat $(KIT_UPDATE_RCX)/$(1).txt; exit 1; }
	@echo "kit-eco-rcx: $(1): $$(tail -1 $(KIT_UPDATE_RCX)/$(1).txt)"
endef

.PHONY: kit-eco-rcx
kit-eco-rcx: $(KIT_UPDATE_FILES) scripts/rcx_test_def.py flow/rcx_test.tcl scripts/spef_corner.py scripts/spef_compare.py
	@rm -rf $(KIT_UPDATE_RCX) && mkdir -p $(KIT_UPDATE_RCX)
	python3 scripts/rcx_test_def.py --tech-lef $(KIT_UPDATE)/sg13g2_tech.lef --out $(KIT_UPDATE_RCX)/rcx_test.def
	$(call kit_update_extract,rcx_patterns)
	$(call kit_update_rcx_corner,slow,1.12)
	$(call kit_update_rcx_corner,typical,1)
	$(call kit_update_rcx_corner,fast,0.88)
	! python3 scripts/spef_compare.py $(KIT_UPDATE_RCX)/rcx_patterns_slow.spef $(KIT_UPDATE_RCX)/flow_fast.spef \
	  --within $(KIT_UPDATE_RCX_WITHIN) > $(KIT_UPDATE_RCX)/slow_against_fast.txt 2>&1
	grep -q 'differs by 0.214' $(KIT_UPDATE_RCX)/slow_against_fast.txt
	@echo "kit-eco-rcx: slow rules against the fast copy: $$(tail -1 $(KIT_UPDATE_RCX)/slow_against_fast.txt)"

# Each ECO level's corners hold the updated kit's own wires: sign-off's rules for slow, typical and
# fast at 1.2544, 1.12 and 0.9856 times the installed capacitance, and the flow's scaling of the
# updated nominal rules equal to the installed kit's. The broken run reads copies with every corner
# on the updated nominal rules and the flow's updated kit unscaled, and passes only if both fail.
KIT_CORNER_CONFIGS := signoff/erne_head_eco.toml signoff/erne_top_eco.toml \
  signoff/erne_head_metal_eco.toml signoff/erne_top_metal_eco.toml
KIT_CORNER_BROKEN := $(KIT_UPDATE_BROKEN)/corners
kit_corner_args = --installed-rules $(KIT_UPDATE_RULES)

.PHONY: kit-corners kit-corners-broken
kit-corners: $(KIT_UPDATE_FILES) scripts/check_kit_corners.py
	python3 scripts/check_kit_corners.py $(kit_corner_args) --kit-settings flow/settings/kit.tcl $(KIT_CORNER_CONFIGS)

kit-corners-broken: $(KIT_UPDATE_FILES) scripts/check_kit_corners.py
	@rm -rf $(KIT_CORNER_BROKEN) && mkdir -p $(KIT_CORNER_BROKEN)
	for config in $(KIT_CORNER_CONFIGS); do \
	  sed 's/rcx_patterns_[a-z]*\.rules/rcx_patterns.rules/' $$config > $(KIT_CORNER_BROKEN)/$$(basename $$config); \
	done
	awk '/^if \{\[info exists ::env\(KIT_VIEWS\)\]\}/{ kit = 1 } kit && /(slow|fast) \{/{ sub(/\{[0-9.]+ /, "{1.0 ") } 1' \
	  flow/settings/kit.tcl > $(KIT_CORNER_BROKEN)/kit.tcl
	! python3 scripts/check_kit_corners.py $(kit_corner_args) --kit-settings $(KIT_CORNER_BROKEN)/kit.tcl \
	  $(addprefix $(KIT_CORNER_BROKEN)/,$(notdir $(KIT_CORNER_CONFIGS))) > $(KIT_CORNER_BROKEN)/check.txt
	grep -q '^FAIL .*erne_top_eco.toml: slow rules at 1.120000 times' $(KIT_CORNER_BROKEN)/check.txt
	grep -q '^FAIL .*erne_head_metal_eco.toml: fast rules at 1.120000 times' $(KIT_CORNER_BROKEN)/check.txt
	grep -q '^FAIL .*kit.tcl: slow wires scaled 1.12 on the installed kit and 1.0 on the updated' $(KIT_CORNER_BROKEN)/check.txt
	@echo "kit-corners-broken: $$(tail -1 $(KIT_CORNER_BROKEN)/check.txt)"
