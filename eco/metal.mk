# Metal-only ECO of both levels, on the kit-updated databases and the derived kit

HEAD_METAL_ECO := $(BUILD)/erne_head_metal_eco
TOP_METAL_ECO := $(BUILD)/erne_top_metal_eco
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
METAL_ECO_STAGE := eco/metal_eco.tcl flow/final.tcl tools/layout_hooks.tcl $(FLOW_STAGE)
HEAD_METAL_ECO_VIEWS := $(HEAD_METAL_ECO)/abstract/erne_head.lef $(HEAD_METAL_ECO)/abstract/erne_head_slow.lib \
  $(HEAD_METAL_ECO)/abstract/erne_head_typical.lib $(HEAD_METAL_ECO)/abstract/erne_head_fast.lib

metal_eco_env = DESIGN=$(1) RESULTS=$(2) SDC_FILE=constraints/$(1).sdc BLOCK_VIEWS=$(or $(3),$(HEAD_METAL_ECO)/abstract) \
  KIT_VIEWS=$(KIT_ECO) LAYOUT_HOOKS=tools/layout_hooks.tcl EXTRACT_RUN="$(EXTRACT_RUN)"

# Revision 1 of each level's RTL, synthesized with the defines of its design description, for
# sign-off's equivalence with the metal ECO's netlist
rev1_description = designs/$(1)_rev1.json
rev1_files = $(if $(wildcard $(call rev1_description,$(1))),$(call design_files,$(1)_rev1))
rev1_defines = $(shell python3 -c 'import json, sys; \
  print(" ".join(f"{k}={v}" for k, v in json.load(open(sys.argv[1])).get("defines", {}).items()))' $(call rev1_description,$(1)))
HEAD_REV1 := $(BUILD)/erne_head_rev1
TOP_REV1 := $(BUILD)/erne_top_rev1
HEAD_REV1_RTL = $(call rev1_files,erne_head)
TOP_REV1_RTL = $(call rev1_files,erne_top)

$(HEAD_REV1)/stamps/synth: FORCE
	@test -e $(call rev1_description,erne_head) || { echo "$(call rev1_description,erne_head) is missing"; exit 1; }
	$(call stamp,$(call rev1_description,erne_head) $(HEAD_REV1_RTL) constraints/erne_head.sdc $(TOOL_FILES),$(HEAD_SYNTH_LIBS) $(SYNTH_DONT_USE))
$(HEAD_REV1)/synth/erne_head.v: $(HEAD_REV1)/stamps/synth
	$(call run_logged,SYNTH_DEFINES="$(call rev1_defines,erne_head)" \
	  $(call synth_env,erne_head,$(HEAD_SYNTH_LIBS),,$(HEAD_REV1)/synth/stages,$@,$(HEAD_REV1_RTL)) $(SYNTH_RUN),$(HEAD_REV1)/logs/1_synth.log)

$(TOP_REV1)/stamps/synth: FORCE
	@test -e $(call rev1_description,erne_top) || { echo "$(call rev1_description,erne_top) is missing"; exit 1; }
	$(call stamp,$(call rev1_description,erne_top) $(TOP_REV1_RTL) constraints/erne_top.sdc $(TOOL_FILES),$(TOP_SYNTH_LIBS) $(SYNTH_DONT_USE))
$(TOP_REV1)/synth/erne_top.v: $(TOP_REV1)/stamps/synth
	$(call run_logged,SYNTH_DEFINES="$(call rev1_defines,erne_top)" \
	  $(call synth_env,erne_top,$(TOP_SYNTH_LIBS),erne_head,$(TOP_REV1)/synth/stages,$@,$(TOP_REV1_RTL)) $(SYNTH_RUN),$(TOP_REV1)/logs/1_synth.log)

# One level: the patch on the kit ECO's final database, the final files in both modes, the GDS, and
# the checks against the start. Arguments: level, results folder, patch, the partition views it reads,
# the partition layout it merges, and the folder of those views if not the partition's metal ECO.
define metal_eco_level
$(2)/stamps/eco: FORCE $(BUILD)/$(1)_eco/6_final.def $(KIT_ECO_FILES) $(4)
	$$(call stamp,$(BUILD)/$(1)_eco/6_final.def $(KIT_ECO_FILES) $(METAL_ECO_STAGE) $(3) constraints/$(1).sdc \
	  flow/settings/$(1).tcl $(FLOW_COMMON) $(4),)
$(2)/5_route.odb: $(2)/stamps/eco
	$$(call run_logged,$(call metal_eco_env,$(1),$(2),$(6)) METAL_ECO_START=$(BUILD)/$(1)_eco/6_final.odb METAL_ECO_PATCH=$(3) \
	  $$(LAYOUT_RUN) eco/metal_eco.tcl,$(2)/logs/5_metal_eco.log)
$(2)/6_final.def $(2)/6_final.v &: $(2)/5_route.odb
	$$(call run_logged,$(call metal_eco_env,$(1),$(2),$(6)) $$(LAYOUT_RUN) flow/final.tcl,$(2)/logs/6_final.log)
	$$(call run_logged,$(call metal_eco_env,$(1),$(2),$(6)) SIGNOFF_MODE=shift $$(LAYOUT_RUN) flow/final.tcl,$(2)/logs/6_final_shift.log)
$(2)/6_final.gds: $(2)/6_final.def scripts/def2gds.py $(5)
	$$(call run_logged,$$(GDS_RUN) -rd def=$$< -rd out=$$@ \
	  -rd lefs="$(KIT_ECO)/sg13g2_tech.lef $(KIT_ECO)/sg13g2_stdcell.lef $$(filter-out $$(TECH_LEF) $$(CELL_LEF),$$(GDS_LEFS)) $$(filter %.lef,$(4))" \
	  -rd layouts="$$(GDS_LAYOUTS) $(5)" -r scripts/def2gds.py,$(2)/logs/6_gds.log)

# Every instance as at the start, and the layers below Metal1 unchanged in the GDS
$(2)/reports/check_instances.txt: $(2)/6_final.def $(BUILD)/$(1)_eco/6_final.def scripts/check_instances.py
	python3 scripts/check_instances.py $(BUILD)/$(1)_eco/6_final.def $$< > $$@.new || { cat $$@.new; rm $$@.new; exit 1; }
	mv $$@.new $$@
$(2)/reports/gds_compare.txt: $(2)/6_final.gds $(BUILD)/$(1)_eco/6_final.gds scripts/gds_compare.py
	$$(KLAYOUT_PYTHON) scripts/gds_compare.py $(BUILD)/$(1)_eco/6_final.gds $$< > $$@.new || { cat $$@.new; rm $$@.new; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call metal_eco_level,erne_head,$(HEAD_METAL_ECO),eco/metal_erne_head.tcl,,))
$(eval $(call metal_eco_level,erne_top,$(TOP_METAL_ECO),eco/metal_erne_top.tcl,$(HEAD_METAL_ECO)/abstract/erne_head.lef \
  $(HEAD_METAL_ECO_VIEWS),$(HEAD_METAL_ECO)/6_final.gds))

# The engine on both levels with a trial patch, for layouts without spares or a revision field. The
# top's trial reads the partition's kit ECO views.
HEAD_METAL_TRIAL := $(BUILD)/erne_head_metal_trial
TOP_METAL_TRIAL := $(BUILD)/erne_top_metal_trial
$(eval $(call metal_eco_level,erne_head,$(HEAD_METAL_TRIAL),eco/metal_trial.tcl,,))
$(eval $(call metal_eco_level,erne_top,$(TOP_METAL_TRIAL),eco/metal_trial.tcl,$(HEAD_ECO)/abstract/erne_head.lef \
  $(HEAD_ECO_VIEWS),$(HEAD_ECO)/6_final.gds,$(HEAD_ECO)/abstract))

# The partition's views, one corner a session, for the top. Its abstract must be the kit ECO's.
$(HEAD_METAL_ECO_VIEWS) &: $(HEAD_METAL_ECO)/6_final.def $(HEAD)/abstract/erne_head.sdc flow/abstract.tcl $(HEAD_ECO_VIEWS)
	$(call run_logged,$(call metal_eco_env,erne_head,$(HEAD_METAL_ECO)) SDC_FILE=$(HEAD)/abstract/erne_head.sdc CORNERS=slow \
	  $(LAYOUT_RUN) flow/abstract.tcl,$(HEAD_METAL_ECO)/logs/7_abstract_slow.log)
	$(call run_logged,$(call metal_eco_env,erne_head,$(HEAD_METAL_ECO)) SDC_FILE=$(HEAD)/abstract/erne_head.sdc CORNERS=typical \
	  $(LAYOUT_RUN) flow/abstract.tcl,$(HEAD_METAL_ECO)/logs/7_abstract_typical.log)
	$(call run_logged,$(call metal_eco_env,erne_head,$(HEAD_METAL_ECO)) SDC_FILE=$(HEAD)/abstract/erne_head.sdc CORNERS=fast \
	  $(LAYOUT_RUN) flow/abstract.tcl,$(HEAD_METAL_ECO)/logs/7_abstract_fast.log)
	diff $(HEAD_ECO)/abstract/erne_head.lef $(HEAD_METAL_ECO)/abstract/erne_head.lef

# Each level's metal ECO up to the global route of its changed nets, in a folder of its own, for CI.
# The top reads the partition's kit ECO views, which the metal ECO's must equal.
.PHONY: metal-eco-head-global metal-eco-top-global
metal-eco-head-global: $(HEAD_ECO)/6_final.def $(KIT_ECO_FILES)
	$(call run_logged,$(call metal_eco_env,erne_head,$(BUILD)/erne_head_metal_eco_global) ECO_UNTIL=global_route \
	  METAL_ECO_START=$(HEAD_ECO)/6_final.odb METAL_ECO_PATCH=eco/metal_erne_head.tcl \
	  $(LAYOUT_RUN) eco/metal_eco.tcl,$(BUILD)/erne_head_metal_eco_global/logs/5_metal_eco.log)
metal-eco-top-global: $(TOP_ECO)/6_final.def $(KIT_ECO_FILES) $(HEAD_ECO_VIEWS)
	$(call run_logged,$(call metal_eco_env,erne_top,$(BUILD)/erne_top_metal_eco_global,$(HEAD_ECO)/abstract) \
	  ECO_UNTIL=global_route METAL_ECO_START=$(TOP_ECO)/6_final.odb METAL_ECO_PATCH=eco/metal_erne_top.tcl \
	  $(LAYOUT_RUN) eco/metal_eco.tcl,$(BUILD)/erne_top_metal_eco_global/logs/5_metal_eco.log)

# Fail-once checks: one standard cell of the partition's kit ECO moved by a site in a copy of its DEF,
# streamed as the flow streams it. The instance check and the GDS comparison must both fail on it.
METAL_BROKEN := $(BUILD)/metal_eco_broken
$(METAL_BROKEN)/moved_cell.def: $(HEAD_ECO)/6_final.def
	@mkdir -p $(@D)
	awk '!done && / sg13g2_nand2_1 / && /PLACED/ { match($$0, /\( [0-9-]+ [0-9-]+ \)/); \
	  split(substr($$0, RSTART + 2, RLENGTH - 4), xy, " "); \
	  $$0 = substr($$0, 1, RSTART - 1) "( " xy[1] + 480 " " xy[2] " )" substr($$0, RSTART + RLENGTH); done = 1 } { print }' $< > $@
	! cmp -s $< $@
$(METAL_BROKEN)/moved_cell.gds: $(METAL_BROKEN)/moved_cell.def scripts/def2gds.py
	$(call run_logged,$(GDS_RUN) -rd def=$< -rd out=$@ \
	  -rd lefs="$(KIT_ECO)/sg13g2_tech.lef $(KIT_ECO)/sg13g2_stdcell.lef $(filter-out $(TECH_LEF) $(CELL_LEF),$(GDS_LEFS))" \
	  -rd layouts="$(GDS_LAYOUTS)" -r scripts/def2gds.py,$(METAL_BROKEN)/logs/moved_cell_gds.log)
# The comparison must also stop on a layer that the kit does not name, here a box on 255/0 in a copy
# of the same GDS
$(METAL_BROKEN)/unknown_layer.gds: $(HEAD_ECO)/6_final.gds
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(255, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write(sys.argv[2])' $< $@
.PHONY: metal-eco-checks-broken
metal-eco-checks-broken: $(METAL_BROKEN)/moved_cell.def $(METAL_BROKEN)/moved_cell.gds $(METAL_BROKEN)/unknown_layer.gds \
  $(HEAD_ECO)/6_final.gds
	! python3 scripts/check_instances.py $(HEAD_ECO)/6_final.def $(METAL_BROKEN)/moved_cell.def > $(METAL_BROKEN)/check_instances.txt
	grep '^changed .* sg13g2_nand2_1 ' $(METAL_BROKEN)/check_instances.txt
	! $(KLAYOUT_PYTHON) scripts/gds_compare.py $(HEAD_ECO)/6_final.gds $(METAL_BROKEN)/moved_cell.gds > $(METAL_BROKEN)/gds_compare.txt
	grep '^FAIL Activ.drawing ' $(METAL_BROKEN)/gds_compare.txt
	! $(KLAYOUT_PYTHON) scripts/gds_compare.py $(HEAD_ECO)/6_final.gds $(METAL_BROKEN)/unknown_layer.gds \
	  > $(METAL_BROKEN)/unknown_layer.txt 2>&1
	grep 'layer 255/0 is not one of the kit' $(METAL_BROKEN)/unknown_layer.txt
	@echo "metal-eco-checks-broken: both checks failed on the moved cell, and the comparison on an unknown layer"

# Short names
.PHONY: metal-eco-head metal-eco-views-head metal-eco-top metal-eco-trial synth-head-rev1 synth-top-rev1
metal-eco-head: $(HEAD_METAL_ECO)/6_final.gds $(HEAD_METAL_ECO)/reports/check_instances.txt \
  $(HEAD_METAL_ECO)/reports/gds_compare.txt $(HEAD_REV1)/synth/erne_head.v
metal-eco-views-head: $(HEAD_METAL_ECO_VIEWS)
metal-eco-top: $(TOP_METAL_ECO)/6_final.gds $(TOP_METAL_ECO)/reports/check_instances.txt \
  $(TOP_METAL_ECO)/reports/gds_compare.txt $(TOP_REV1)/synth/erne_top.v
metal-eco-trial: $(foreach level,$(HEAD_METAL_TRIAL) $(TOP_METAL_TRIAL),$(level)/6_final.gds \
  $(level)/reports/check_instances.txt $(level)/reports/gds_compare.txt)
synth-head-rev1: $(HEAD_REV1)/synth/erne_head.v
synth-top-rev1: $(TOP_REV1)/synth/erne_top.v

# Own checks of the metal ECO's layouts: routed slack in both modes, every instance and the layers
# below Metal1 as at the start, scan shift through every chain, and the static drop of both levels
.PHONY: metal-eco-scan-shift metal-eco-ir-sum metal-eco-own-checks
metal-eco-scan-shift: $(HEAD_METAL_ECO)/6_final.v $(TOP_METAL_ECO)/6_final.v
	SIM_CPUS=$(CPUS) python3 scripts/scan_shift.py erne_head --netlist $(HEAD_METAL_ECO)/6_final.v \
	  --out $(BUILD)/scan_shift/erne_head_metal_eco
	SIM_CPUS=$(CPUS) python3 scripts/scan_shift.py erne_top --netlist $(TOP_METAL_ECO)/6_final.v \
	  --head $(HEAD_METAL_ECO)/6_final.v --out $(BUILD)/scan_shift/erne_top_metal_eco
metal-eco-ir-sum:
	python3 scripts/ir_sum.py --partition $(BUILD)/signoff/erne_head_metal_eco --top $(BUILD)/signoff/erne_top_metal_eco \
	  --partition-run erne_head_metal_eco --top-run erne_top_metal_eco
metal-eco-own-checks:
	status=0; \
	python3 scripts/check_slack.py --hold $(HEAD_METAL_ECO)/reports/6_final_slack.rpt \
	  $(HEAD_METAL_ECO)/reports/6_final_shift_slack.rpt $(TOP_METAL_ECO)/reports/6_final_slack.rpt \
	  $(TOP_METAL_ECO)/reports/6_final_shift_slack.rpt || status=1; \
	$(MAKE) -k $(foreach level,$(HEAD_METAL_ECO) $(TOP_METAL_ECO),$(level)/reports/check_instances.txt \
	  $(level)/reports/gds_compare.txt) metal-eco-scan-shift || status=1; \
	exit $$status

# The engine's steps on the partition's kit ECO layout, with spares and a revision field made in the
# test's own session (eco/metal_engine_test.tcl), for a layout that has neither yet. One broken run
# skips taking the set-up as the start, and must stop on the renamed instances; the other ties the
# revision readers to the wrong value, and must stop at the read-back.
METAL_ENGINE_TEST := $(BUILD)/metal_eco_engine_test
.PHONY: metal-eco-engine-test
metal-eco-engine-test: $(HEAD_ECO)/6_final.def $(KIT_ECO_FILES)
	$(call run_logged,$(call metal_eco_env,erne_head,$(METAL_ENGINE_TEST)) METAL_ECO_START=$(HEAD_ECO)/6_final.odb \
	  METAL_ECO_PATCH=eco/metal_engine_test.tcl $(LAYOUT_RUN) eco/metal_eco.tcl,$(METAL_ENGINE_TEST)/logs/engine_test.log)
	grep -q '^metal_eco: revision from 0 to 165$$' $(METAL_ENGINE_TEST)/logs/engine_test.log
	grep -q '^metal_eco: spare_g000_sdfrbpq_0/D on spare_g000_nand2_0_Y$$' $(METAL_ENGINE_TEST)/logs/engine_test.log
	grep -q '^metal_engine_test: metal_eco: no free sg13g2_nand2_1 spare left$$' $(METAL_ENGINE_TEST)/logs/engine_test.log
	! $(call metal_eco_env,erne_head,$(METAL_ENGINE_TEST)/broken) METAL_ECO_START=$(HEAD_ECO)/6_final.odb \
	  METAL_ECO_PATCH=eco/metal_engine_test.tcl METAL_ECO_TEST_BROKEN=instances $(LAYOUT_RUN) eco/metal_eco.tcl \
	  > $(METAL_ENGINE_TEST)/logs/engine_test_instances.log 2>&1
	grep 'metal_eco: an instance changed$$' $(METAL_ENGINE_TEST)/logs/engine_test_instances.log
	! $(call metal_eco_env,erne_head,$(METAL_ENGINE_TEST)/broken) METAL_ECO_START=$(HEAD_ECO)/6_final.odb \
	  METAL_ECO_PATCH=eco/metal_engine_test.tcl METAL_ECO_TEST_BROKEN=revision $(LAYOUT_RUN) eco/metal_eco.tcl \
	  > $(METAL_ENGINE_TEST)/logs/engine_test_revision.log 2>&1
	grep "metal_eco: .* reads '0' for revision bit 0$$" $(METAL_ENGINE_TEST)/logs/engine_test_revision.log
	@echo "metal-eco-engine-test: the steps gave what they should, and the engine stopped on changed instances and on a wrong revision"
