# Kit-update ECO of both levels, on their signed-off databases and the derived kit

KIT_ECO := $(BUILD)/kit_eco
KIT_ECO_FILES := $(addprefix $(KIT_ECO)/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_stdcell_slow_1p08V_125C.lib \
  sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_stdcell_fast_1p32V_m40C.lib setRC.tcl rcx_patterns.rules)
KIT_RETIRED := $(addprefix $(KIT_ECO)/retired/,retired_cells.lef retired_slow_1p08V_125C.lib \
  retired_typ_1p20V_25C.lib retired_fast_1p32V_m40C.lib)
HEAD_ECO := $(BUILD)/erne_head_eco
TOP_ECO := $(BUILD)/erne_top_eco
ECO_STAGE := eco/eco.tcl eco/eco_shift.tcl flow/final.tcl tools/layout_hooks.tcl $(FLOW_STAGE)
HEAD_ECO_VIEWS := $(HEAD_ECO)/abstract/erne_head.lef $(HEAD_ECO)/abstract/erne_head_slow.lib \
  $(HEAD_ECO)/abstract/erne_head_typical.lib $(HEAD_ECO)/abstract/erne_head_fast.lib

eco_env = DESIGN=$(1) RESULTS=$(BUILD)/$(1)_eco SDC_FILE=constraints/$(1).sdc BLOCK_VIEWS=$(HEAD_ECO)/abstract \
  KIT_VIEWS=$(KIT_ECO) LAYOUT_HOOKS=tools/layout_hooks.tcl EXTRACT_RUN="$(EXTRACT_RUN)"

# The installed views of the banned cells alone, for reading the signed-off layouts beside the
# derived kit
$(KIT_RETIRED) &: scripts/retired_cells.py scripts/derive_kit.py $(KIT_UPDATE_CELL_LEF) $(KIT_UPDATE_LIBS)
	python3 scripts/retired_cells.py --cell-lef $(KIT_UPDATE_CELL_LEF) $(addprefix --lib ,$(KIT_UPDATE_LIBS)) --out $(KIT_ECO)/retired

# One level: the ECO stage on the signed-off database, shift-mode hold, the final files and the GDS.
# Arguments: level, the partition views it reads, the partition layout it merges.
define eco_level
$(BUILD)/$(1)_eco/stamps/eco: FORCE $(BUILD)/$(1)/6_final.def $(KIT_ECO_FILES) $(2)
	$$(call stamp,$(BUILD)/$(1)/6_final.def $(KIT_ECO_FILES) $(ECO_STAGE) constraints/$(1).sdc flow/settings/$(1).tcl $(FLOW_COMMON) $(2),)
$(BUILD)/$(1)_eco/5_route.odb: $(BUILD)/$(1)_eco/stamps/eco
	$$(call run_logged,$(call eco_env,$(1)) ECO_START=$(BUILD)/$(1)/6_final.odb $$(LAYOUT_RUN) eco/eco.tcl,$(BUILD)/$(1)_eco/logs/5_eco.log)
	$$(call run_logged,$(call eco_env,$(1)) SIGNOFF_MODE=shift $$(LAYOUT_RUN) eco/eco_shift.tcl,$(BUILD)/$(1)_eco/logs/5_eco_shift.log)
$(BUILD)/$(1)_eco/6_final.def $(BUILD)/$(1)_eco/6_final.v &: $(BUILD)/$(1)_eco/5_route.odb
	$$(call run_logged,$(call eco_env,$(1)) $$(LAYOUT_RUN) flow/final.tcl,$(BUILD)/$(1)_eco/logs/6_final.log)
	$$(call run_logged,$(call eco_env,$(1)) SIGNOFF_MODE=shift $$(LAYOUT_RUN) flow/final.tcl,$(BUILD)/$(1)_eco/logs/6_final_shift.log)
$(BUILD)/$(1)_eco/6_final.gds: $(BUILD)/$(1)_eco/6_final.def scripts/def2gds.py $(3)
	$$(call run_logged,$$(GDS_RUN) -rd def=$$< -rd out=$$@ \
	  -rd lefs="$(KIT_ECO)/sg13g2_tech.lef $(KIT_ECO)/sg13g2_stdcell.lef $$(filter-out $$(TECH_LEF) $$(CELL_LEF),$$(GDS_LEFS)) $$(filter %.lef,$(2))" \
	  -rd layouts="$$(GDS_LAYOUTS) $(3)" -r scripts/def2gds.py,$(BUILD)/$(1)_eco/logs/6_gds.log)

$(BUILD)/$(1)_eco/reports/6_final_clocks_%.rpt: $(BUILD)/$(1)_eco/6_final.def flow/clock_report.tcl flow/clock_arrivals.tcl
	$$(call run_logged,$(call eco_env,$(1)) CORNERS=$$* $$(LAYOUT_RUN) flow/clock_report.tcl,$(BUILD)/$(1)_eco/logs/7_clocks_$$*.log)

# Macros, partitions, pins and outline as at the start
$(BUILD)/$(1)_eco/reports/check_frozen.txt: $(BUILD)/$(1)_eco/6_final.def $(BUILD)/$(1)/6_final.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --level $(1) --def $$< --start $(BUILD)/$(1)/6_final.def --settings flow/settings \
	  --views $(HEAD)/abstract > $$@.new
	mv $$@.new $$@
endef

$(eval $(call eco_level,erne_head,,))
$(eval $(call eco_level,erne_top,$(HEAD_ECO)/abstract/erne_head.lef $(HEAD_ECO_VIEWS),$(HEAD_ECO)/6_final.gds))

# The top's ECO up to the global route of its changed nets, in a folder of its own, for CI
.PHONY: eco-top-global
eco-top-global: $(TOP)/6_final.def $(KIT_ECO_FILES) $(HEAD_ECO_VIEWS)
	$(call run_logged,$(call eco_env,erne_top) RESULTS=$(BUILD)/erne_top_eco_global ECO_UNTIL=global_route \
	  ECO_START=$(TOP)/6_final.odb $(LAYOUT_RUN) eco/eco.tcl,$(BUILD)/erne_top_eco_global/logs/5_eco.log)

# The partition's views on the derived kit, one corner a session, for the top's ECO
$(HEAD_ECO_VIEWS) &: $(HEAD_ECO)/6_final.def $(HEAD)/abstract/erne_head.sdc flow/abstract.tcl
	$(call run_logged,$(call eco_env,erne_head) SDC_FILE=$(HEAD)/abstract/erne_head.sdc CORNERS=slow $(LAYOUT_RUN) flow/abstract.tcl,$(HEAD_ECO)/logs/7_abstract_slow.log)
	$(call run_logged,$(call eco_env,erne_head) SDC_FILE=$(HEAD)/abstract/erne_head.sdc CORNERS=typical $(LAYOUT_RUN) flow/abstract.tcl,$(HEAD_ECO)/logs/7_abstract_typical.log)
	$(call run_logged,$(call eco_env,erne_head) SDC_FILE=$(HEAD)/abstract/erne_head.sdc CORNERS=fast $(LAYOUT_RUN) flow/abstract.tcl,$(HEAD_ECO)/logs/7_abstract_fast.log)
	diff <(grep -v ANTENNA $(HEAD)/abstract/erne_head.lef) <(grep -v ANTENNA $(HEAD_ECO)/abstract/erne_head.lef)

# Banned instances left in each ECO layout, which must be none
.PHONY: eco-banned
eco-banned: $(HEAD_ECO)/6_final.def $(TOP_ECO)/6_final.def
	python3 scripts/count_banned.py $^

# Fail-once check: one SRAM of the partition moved by a row in a copy of its ECO DEF
$(HEAD_ECO)/test/moved_macro.def: $(HEAD_ECO)/6_final.def
	@mkdir -p $(@D)
	awk '!done && / RM_IHPSG13_/ && /PLACED|FIXED/ { match($$0, /\( [0-9-]+ [0-9-]+ \)/); \
	  split(substr($$0, RSTART + 2, RLENGTH - 4), xy, " "); \
	  $$0 = substr($$0, 1, RSTART - 1) "( " xy[1] " " xy[2] + 3780 " )" substr($$0, RSTART + RLENGTH); done = 1 } { print }' $< > $@
	! cmp -s $< $@
.PHONY: check-frozen-broken
check-frozen-broken: $(HEAD_ECO)/test/moved_macro.def $(HEAD)/6_final.def
	! python3 scripts/check_floorplan.py --level erne_head --def $< --start $(HEAD)/6_final.def --settings flow/settings \
	  > $(HEAD_ECO)/test/moved_macro.txt
	grep '^FAIL RM_IHPSG13_' $(HEAD_ECO)/test/moved_macro.txt

# Short names
.PHONY: eco-head eco-top eco-views-head eco-checks
eco-head: $(HEAD_ECO)/6_final.gds $(HEAD_ECO)/reports/check_frozen.txt $(KIT_RETIRED)
eco-views-head: $(HEAD_ECO_VIEWS)
eco-top: $(TOP_ECO)/6_final.gds $(TOP_ECO)/reports/check_frozen.txt $(KIT_RETIRED)

# Own checks of the ECO's layouts, as for the frozen design: flat timing with the derived parasitics,
# clock insertion and spread, scan shift through every chain and the static drop of both levels
FLAT_ECO := $(BUILD)/flat_eco
$(FLAT_ECO)/reports/flat_%_slack.rpt: $(HEAD_ECO)/6_final.v $(TOP_ECO)/6_final.v flow/flat_timing.tcl flow/clock_arrivals.tcl constraints/erne_top.sdc
	$(call run_logged,KIT_VIEWS=$(KIT_ECO) SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  HEAD_RESULTS=$(HEAD_ECO) TOP_RESULTS=$(TOP_ECO) REPORTS=$(FLAT_ECO)/reports SRAMS="$(HEAD_SRAMS) $(TOP_SRAMS)" \
	  $(LAYOUT_RUN) flow/flat_timing.tcl,$(FLAT_ECO)/logs/flat_$*.log)

.PHONY: eco-flat-timing eco-clock-reports eco-scan-shift eco-ir-sum eco-own-checks
eco-flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT_ECO)/reports/flat_$(run)_slack.rpt)
	status=0; \
	python3 scripts/check_slack.py --hold $^ || status=1; \
	python3 scripts/check_clocks.py $(FLAT_CLOCK_BOUNDS) $(FLAT_ECO)/reports/flat_func_slow_clocks.rpt \
	  $(FLAT_ECO)/reports/flat_func_fast_clocks.rpt || status=1; \
	exit $$status
eco-clock-reports: $(foreach level,$(HEAD_ECO) $(TOP_ECO),$(foreach corner,slow fast,$(level)/reports/6_final_clocks_$(corner).rpt))
	python3 scripts/check_clocks.py $(LEVEL_CLOCK_BOUNDS) $^ \
	  --macro-report $(HEAD_ECO)/reports/6_final_macro_clocks.rpt --macro-report $(TOP_ECO)/reports/6_final_macro_clocks.rpt
eco-scan-shift: $(HEAD_ECO)/6_final.v $(TOP_ECO)/6_final.v
	SIM_CPUS=$(CPUS) python3 scripts/scan_shift.py erne_head --netlist $(HEAD_ECO)/6_final.v --out $(BUILD)/scan_shift/erne_head_eco
	SIM_CPUS=$(CPUS) python3 scripts/scan_shift.py erne_top --netlist $(TOP_ECO)/6_final.v --head $(HEAD_ECO)/6_final.v \
	  --out $(BUILD)/scan_shift/erne_top_eco
eco-ir-sum:
	python3 scripts/ir_sum.py --partition $(BUILD)/signoff/erne_head_eco --top $(BUILD)/signoff/erne_top_eco \
	  --partition-run erne_head_eco --top-run erne_top_eco
eco-own-checks:
	status=0; \
	python3 scripts/check_slack.py --hold $(HEAD_ECO)/reports/6_final_slack.rpt $(HEAD_ECO)/reports/6_final_shift_slack.rpt \
	  $(TOP_ECO)/reports/6_final_slack.rpt $(TOP_ECO)/reports/6_final_shift_slack.rpt || status=1; \
	$(MAKE) -k eco-flat-timing eco-clock-reports eco-scan-shift eco-banned kit-corners \
	  $(HEAD_ECO)/reports/check_frozen.txt $(TOP_ECO)/reports/check_frozen.txt \
	  equivalence-head-eco equivalence-top-eco EQ_STAGE=6_final || status=1; \
	exit $$status
