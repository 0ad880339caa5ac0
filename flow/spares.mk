# Spare cells of each level: placed by flow/spares.tcl, checked on the placed and the final DEF

SPARE_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach m,$(HEAD_SRAMS) $(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
SPARE_BANNED := sg13g2_buf_1 sg13g2_inv_1 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_dlygate4sd1_1
spare_settings = $(shell tclsh <(echo 'source flow/settings/kit.tcl; puts "$$spare_reach $$spare_tie_loads"') 2>/dev/null)
check_spares = python3 scripts/check_spares.py --def $(1) $(foreach lef,$(SPARE_LEFS) $(2),--lef $(lef)) \
  --reach $(word 1,$(SPARE_SETTINGS)) --tie-loads $(word 2,$(SPARE_SETTINGS)) --banned $(SPARE_BANNED)

$(HEAD)/4_place.odb $(TOP)/4_place.odb: flow/spares.tcl

# Arguments: level, the partition's LEF for the top
define spare_level
$(BUILD)/$(1)/reports/check_spares_place.txt: $(BUILD)/$(1)/4_place.odb scripts/check_spares.py flow/settings/kit.tcl $(2)
	$$(eval SPARE_SETTINGS := $$(call spare_settings))
	$$(call check_spares,$(BUILD)/$(1)/4_place.def,$(2)) > $$@.new || { cat $$@.new; rm $$@.new; exit 1; }
	mv $$@.new $$@
$(BUILD)/$(1)/reports/check_spares_final.txt: $(BUILD)/$(1)/6_final.def scripts/check_spares.py flow/settings/kit.tcl $(2)
	$$(eval SPARE_SETTINGS := $$(call spare_settings))
	$$(call check_spares,$(BUILD)/$(1)/6_final.def,$(2)) > $$@.new || { cat $$@.new; rm $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(eval $(call spare_level,erne_head,))
$(eval $(call spare_level,erne_top,$(HEAD)/abstract/erne_head.lef))

# Fail-once checks on copies of the partition's placed DEF: the eight sites of the lattice's middle line moved to the die's
# corner, which leaves registers beyond the reach, and one spare output joined to a tie net
$(HEAD)/test/spares_moved.def: $(HEAD)/4_place.def flow/spares.mk
	@mkdir -p $(@D)
	awk '/^ *- spare_g0(3[6-9]|4[0-9]|5[01])_/ { sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( 4800 3780 )") } { print }' $< > $@
	! cmp -s $< $@
$(HEAD)/test/spares_output.def: $(HEAD)/4_place.def flow/spares.mk
	@mkdir -p $(@D)
	awk '/^ *- spare_g000_tie_low .*L_LO/ && !done { sub(/spare_g000_tie_low/, "& ( spare_g000_nand2_0 Y )"); done = 1 } { print }' $< > $@
	! cmp -s $< $@

.PHONY: check-spares-head check-spares-top check-spares-broken
check-spares-head: $(HEAD)/reports/check_spares_place.txt $(HEAD)/reports/check_spares_final.txt
	for report in $^; do tail -n 1 $$report; done
check-spares-top: $(TOP)/reports/check_spares_place.txt $(TOP)/reports/check_spares_final.txt
	for report in $^; do tail -n 1 $$report; done
check-spares-broken: $(HEAD)/test/spares_moved.def $(HEAD)/test/spares_output.def
	$(eval SPARE_SETTINGS := $(call spare_settings))
	! $(call check_spares,$(HEAD)/test/spares_moved.def) > $(HEAD)/test/spares_moved.txt
	grep 'nearest spare .* more than' $(HEAD)/test/spares_moved.txt | head -3
	! $(call check_spares,$(HEAD)/test/spares_output.def) > $(HEAD)/test/spares_output.txt
	grep '^FAIL spare_g000_nand2_0/Y: output drives' $(HEAD)/test/spares_output.txt
