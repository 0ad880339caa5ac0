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

KIT_UPDATE_NAMES := sg13g2_tech.lef sg13g2_stdcell.lef $(notdir $(KIT_UPDATE_LIBS)) setRC.tcl rcx_patterns.rules derive.txt
KIT_UPDATE_FILES := $(addprefix $(KIT_UPDATE)/,$(KIT_UPDATE_NAMES))

kit_update_args = --tech-lef $(KIT_UPDATE_TECH_LEF) --cell-lef $(KIT_UPDATE_CELL_LEF) $(addprefix --lib ,$(KIT_UPDATE_LIBS)) \
  --setrc $(KIT_UPDATE_SETRC) --rules $(KIT_UPDATE_RULES)

.PHONY: kit-eco kit-eco-broken
kit-eco: $(KIT_UPDATE_FILES)

$(KIT_UPDATE_FILES) &: scripts/derive_kit.py $(KIT_UPDATE_INPUTS)
	python3 scripts/derive_kit.py $(kit_update_args) --out $(KIT_UPDATE)

# Each broken run swaps one input for a bad copy and passes only when the script stops with the
# expected message: $(1) run name, $(2) installed file, $(3) bad copy, $(4) message
define kit_update_expect_failure
	@if cmp -s $(2) $(3); then echo "kit-eco-broken: $(1): the bad copy equals the installed file"; exit 1; fi
	@if python3 scripts/derive_kit.py $(subst $(2),$(3),$(kit_update_args)) --out $(KIT_UPDATE_BROKEN)/out \
	  > $(KIT_UPDATE_BROKEN)/$(1).log 2>&1; then echo "kit-eco-broken: $(1): passed a bad input"; exit 1; fi
	@if ! grep -qF '$(4)' $(KIT_UPDATE_BROKEN)/$(1).log; then \
	  cat $(KIT_UPDATE_BROKEN)/$(1).log; echo "kit-eco-broken: $(1): failed without '$(4)'"; exit 1; fi
	@echo "kit-eco-broken: $(1): stopped as expected, $$(tail -1 $(KIT_UPDATE_BROKEN)/$(1).log)"
endef

# The output checks read a copy of the derived kit with one file spoiled by a filter:
# $(1) run name, $(2) file, $(3) filter from the good file to the bad one, $(4) message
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

# Filters for the bad copies
kit_update_drop_topmetal1 := awk '/^Metal /{ skip = ($$2 == 6) } /^END DensityModel/{ skip = 0 } !skip'
kit_update_drop_dlygate := awk '/^  cell \(sg13g2_dlygate4sd1_1\)/{ skip = 1 } skip && /^  }/{ skip = 0; next } !skip'
kit_update_drop_last_brace := sed '$$d'
kit_update_scale_topmetal2 := awk '/^Metal 7 OVER 0$$/{ on = 1; print; next } on && /^END DIST/{ on = 0 } \
  on && NF == 4 && $$3 > 0 && !done { $$3 = $$3 * 1.12; done = 1 } 1'
kit_update_raise_resistance := awk '/^Metal 1 OVER 0$$/{ on = 1; print; next } on && /^END DIST/{ on = 0 } \
  on && NF == 4 && !done { $$4 = $$4 * 2; done = 1 } 1'

kit-eco-broken: $(KIT_UPDATE_FILES)
	@rm -rf $(KIT_UPDATE_BROKEN) && mkdir -p $(KIT_UPDATE_BROKEN)
	@python3 scripts/derive_kit.py $(kit_update_args) --check $(KIT_UPDATE) > $(KIT_UPDATE_BROKEN)/derived.log
	@echo "kit-eco-broken: derived kit: $$(tail -1 $(KIT_UPDATE_BROKEN)/derived.log)"

	sed '/^MACRO sg13g2_ebufn_4$$/,/^END sg13g2_ebufn_4$$/d' $(KIT_UPDATE_CELL_LEF) > $(KIT_UPDATE_BROKEN)/sg13g2_stdcell.lef
	$(call kit_update_expect_failure,cell-lef-without-ebufn_4,$(KIT_UPDATE_CELL_LEF),$(KIT_UPDATE_BROKEN)/sg13g2_stdcell.lef,banned cell sg13g2_ebufn_4 not found)

	$(kit_update_drop_topmetal1) $(KIT_UPDATE_RULES) > $(KIT_UPDATE_BROKEN)/rcx_patterns.rules
	$(call kit_update_expect_failure,rules-without-metal6,$(KIT_UPDATE_RULES),$(KIT_UPDATE_BROKEN)/rcx_patterns.rules,no capacitance tables for TopMetal1 (Metal 6))

	sed 's/^LayerCount 7$$/LayerCount 8/' $(KIT_UPDATE_RULES) > $(KIT_UPDATE_BROKEN)/rcx_patterns.rules
	$(call kit_update_expect_failure,rules-with-layercount-8,$(KIT_UPDATE_RULES),$(KIT_UPDATE_BROKEN)/rcx_patterns.rules,LayerCount 8 but 7 routing layers)

	sed 's/^DIST count \(.*\) width 1.64$$/DIST count \1 width 2/' $(KIT_UPDATE_RULES) > $(KIT_UPDATE_BROKEN)/rcx_patterns.rules
	$(call kit_update_expect_failure,rules-metal6-as-wide-as-metal7,$(KIT_UPDATE_RULES),$(KIT_UPDATE_BROKEN)/rcx_patterns.rules,has width 2$(kit_update_comma) but TopMetal1 is 1.64 wide)

	$(kit_update_drop_dlygate) $(KIT_UPDATE_TYP_LIB) > $(KIT_UPDATE_BROKEN)/$(KIT_UPDATE_TYP)
	$(call kit_update_expect_failure,typ-lib-without-dlygate4sd1_1,$(KIT_UPDATE_TYP_LIB),$(KIT_UPDATE_BROKEN)/$(KIT_UPDATE_TYP),banned cell sg13g2_dlygate4sd1_1 not found)

	$(kit_update_drop_last_brace) $(KIT_UPDATE_TYP_LIB) > $(KIT_UPDATE_BROKEN)/$(KIT_UPDATE_TYP)
	$(call kit_update_expect_failure,typ-lib-without-last-brace,$(KIT_UPDATE_TYP_LIB),$(KIT_UPDATE_BROKEN)/$(KIT_UPDATE_TYP),braces unbalanced at the end of the file)

	sed '/^LAYER Metal3$$/,/^END Metal3$$/{/CAPACITANCE/d}' $(KIT_UPDATE_TECH_LEF) > $(KIT_UPDATE_BROKEN)/sg13g2_tech.lef
	$(call kit_update_expect_failure,tech-lef-without-metal3-capacitance,$(KIT_UPDATE_TECH_LEF),$(KIT_UPDATE_BROKEN)/sg13g2_tech.lef,no capacitance term for Metal3)

	grep -v -- '-layer Metal4 ' $(KIT_UPDATE_SETRC) > $(KIT_UPDATE_BROKEN)/setRC.tcl
	$(call kit_update_expect_failure,setrc-without-metal4,$(KIT_UPDATE_SETRC),$(KIT_UPDATE_BROKEN)/setRC.tcl,no -capacitance for Metal4)

	$(call kit_update_expect_check_failure,output-with-installed-cell-lef,sg13g2_stdcell.lef,cat $(KIT_UPDATE_CELL_LEF),still holds banned cell sg13g2_buf_1)
	$(call kit_update_expect_check_failure,output-with-installed-lib,$(KIT_UPDATE_TYP),cat $(KIT_UPDATE_TYP_LIB),still holds banned cell sg13g2_buf_1)
	$(call kit_update_expect_check_failure,output-with-installed-tech-lef,sg13g2_tech.lef,cat $(KIT_UPDATE_TECH_LEF),Metal1 CPERSQDIST is 3.49E-05$(kit_update_comma) not scaled)
	$(call kit_update_expect_check_failure,output-with-installed-setrc,setRC.tcl,cat $(KIT_UPDATE_SETRC),Metal1 -capacitance is 1e-10$(kit_update_comma) not scaled)
	$(call kit_update_expect_check_failure,output-with-installed-rules,rcx_patterns.rules,cat $(KIT_UPDATE_RULES),Metal 1 OVER 0 line 77: 0.00013332 not scaled by 1.12)
	$(call kit_update_expect_check_failure,output-with-topmetal2-scaled,rcx_patterns.rules,$(kit_update_scale_topmetal2),Metal 7 OVER 0 line 2152 changed$(kit_update_comma) but this table is kept as installed)
	$(call kit_update_expect_check_failure,output-with-resistance-raised,rcx_patterns.rules,$(kit_update_raise_resistance),distance or resistance changed)
	$(call kit_update_expect_check_failure,output-with-topmetal2-edge-raised,sg13g2_tech.lef,sed 's/EDGECAPACITANCE  4.18E-05/EDGECAPACITANCE  4.6816E-05/',differs from the installed file)
	$(call kit_update_expect_check_failure,output-with-via-resistance-changed,setRC.tcl,sed 's/-via Via1 -resistance 2.0E-3/-via Via1 -resistance 2.2E-3/',line 11 differs from the installed file)
	$(call kit_update_expect_check_failure,output-with-wire-load-changed,$(KIT_UPDATE_TYP),sed '0$(kit_update_comma)/^    area : /s/area : .*;/area : 1;/',library header or tail differs)
	$(call kit_update_expect_check_failure,output-with-cell-area-changed,$(KIT_UPDATE_TYP),sed '/^  cell (sg13g2_a21o_1)/$(kit_update_comma)/^  }/s/^    area : .*;/    area : 1;/',kept cell groups differ)
	$(call kit_update_expect_check_failure,output-with-macro-changed,sg13g2_stdcell.lef,sed '0$(kit_update_comma)/^  SIZE /s/SIZE .*;/SIZE 1 BY 3.78 ;/',kept MACRO blocks differ)
	@test ! -e $(KIT_UPDATE_BROKEN)/out/derive.txt || { echo "kit-eco-broken: a broken run wrote a derived kit"; exit 1; }
	@echo "kit-eco-broken: every bad input and output stopped the script"
