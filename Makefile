# Erne-PDE build: synthesis and layout of erne_head and erne_top

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
comma := ,
space := $(subst ,, )

include tools/tools.mk

BUILD := build
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB_SLOW := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
HEAD_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# Each level's sources, in order, as its design description lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
HEAD_RTL := $(call design_files,erne_head)
TOP_RTL := $(call design_files,erne_top)
FLOW_COMMON := flow/load.tcl flow/settings/kit.tcl tools/tools.mk

HEAD := $(BUILD)/erne_head
TOP := $(BUILD)/erne_top

# Stage inputs are held as checksums: a stamp is rewritten, and its stage redone, only when they change
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage logs to its level's logs/ folder with its run time
define run_logged
	@mkdir -p $(dir $(2)) $(@D)
	@echo "$(notdir $(2:.log=)): running, log in $(2)"
	@start=$$(date +%s); $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; \
	  echo "$(notdir $(2:.log=)): $$(( $$(date +%s) - start )) s" | tee -a $(2)
endef

.PHONY: all FORCE
all: place-head place-top
FORCE:

# Synthesis
synth_env = DESIGN=$(1) RTL_FILES="$(6)" SDC_FILE=constraints/$(1).sdc \
  SYNTH_LIBS="$(2)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOXES="$(3)" SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
  SYNTH_STAGES=$(4) SYNTH_OUT=$(5)

HEAD_SYNTH_LIBS := $(CELL_LIB_SLOW) $(foreach m,$(HEAD_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
TOP_SYNTH_LIBS := $(CELL_LIB_SLOW) $(foreach m,$(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

$(HEAD)/stamps/synth: FORCE
	$(call stamp,designs/erne_head.json $(HEAD_RTL) constraints/erne_head.sdc $(TOOL_FILES),$(HEAD_SYNTH_LIBS) $(SYNTH_DONT_USE))
$(HEAD)/synth/erne_head.v: $(HEAD)/stamps/synth
	$(call run_logged,$(call synth_env,erne_head,$(HEAD_SYNTH_LIBS),,$(HEAD)/synth/stages,$@,$(HEAD_RTL)) $(SYNTH_RUN),$(HEAD)/logs/1_synth.log)

$(TOP)/stamps/synth: FORCE
	$(call stamp,designs/erne_top.json $(TOP_RTL) constraints/erne_top.sdc $(TOOL_FILES),$(TOP_SYNTH_LIBS) $(SYNTH_DONT_USE))
$(TOP)/synth/erne_top.v: $(TOP)/stamps/synth
	$(call run_logged,$(call synth_env,erne_top,$(TOP_SYNTH_LIBS),erne_head,$(TOP)/synth/stages,$@,$(TOP_RTL)) $(SYNTH_RUN),$(TOP)/logs/1_synth.log)

# Unit sizes, from a synthesis that keeps every module
$(HEAD)/units/erne_head.v: $(HEAD)/stamps/synth
	$(call run_logged,SYNTH_KEEP_HIERARCHY=1 $(call synth_env,erne_head,$(HEAD_SYNTH_LIBS),,,$@,$(HEAD_RTL)) $(SYNTH_RUN),$(HEAD)/logs/units.log)
$(TOP)/units/erne_top.v: $(TOP)/stamps/synth
	$(call run_logged,SYNTH_KEEP_HIERARCHY=1 $(call synth_env,erne_top,$(TOP_SYNTH_LIBS),erne_head,,$@,$(TOP_RTL)) $(SYNTH_RUN),$(TOP)/logs/units.log)

runs/synth_cells.rst: scripts/synth_cells.py $(HEAD)/units/erne_head.v $(HEAD)/synth/erne_head.v $(TOP)/units/erne_top.v $(TOP)/synth/erne_top.v
	@mkdir -p $(@D)
	python3 scripts/synth_cells.py --lib $(CELL_LIB_SLOW) --source "commit $$(git rev-parse --short HEAD)" \
	  --level erne_head $(HEAD)/units/erne_head.v $(HEAD)/synth/erne_head.v \
	  --level erne_top $(TOP)/units/erne_top.v $(TOP)/synth/erne_top.v > $@.new
	mv $@.new $@

# Placed instances of each level's final layout
.PHONY: placed-cells
runs/placed_cells.rst: scripts/placed_cells.py $(HEAD)/6_final.def $(TOP)/6_final.def
	@mkdir -p $(@D)
	python3 scripts/placed_cells.py --lef $(CELL_LEF) --lib $(CELL_LIB_SLOW) \
	  $(foreach m,$(HEAD_SRAMS) $(TOP_SRAMS),--macro $(m)) --source "commit $$(git rev-parse --short HEAD)" \
	  --level erne_head $(HEAD)/6_final.def --level erne_top $(TOP)/6_final.def > $@.new
	mv $@.new $@
placed-cells: runs/placed_cells.rst

# Layout stages, one rule set a level
layout_env = DESIGN=$(1) RESULTS=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc BLOCK_VIEWS=$(HEAD)/abstract \
  EXTRACT_RUN="$(EXTRACT_RUN)"

define layout_level
$(BUILD)/$(1)/stamps/floorplan: FORCE $(BUILD)/$(1)/synth/$(1).v $(2)
	$$(call stamp,$(BUILD)/$(1)/synth/$(1).v constraints/$(1).sdc flow/floorplan.tcl flow/floorplan_$(1).tcl flow/scan.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $(2),)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call run_logged,$(call layout_env,$(1)) NETLIST=$(BUILD)/$(1)/synth/$(1).v $$(LAYOUT_RUN) flow/floorplan.tcl,$(BUILD)/$(1)/logs/2_floorplan.log)

$(BUILD)/$(1)/stamps/pdn: FORCE $(BUILD)/$(1)/2_floorplan.odb
	$$(call stamp,$(BUILD)/$(1)/2_floorplan.odb flow/pdn.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $(2),)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/stamps/pdn
	$$(call run_logged,$(call layout_env,$(1)) $$(LAYOUT_RUN) flow/pdn.tcl,$(BUILD)/$(1)/logs/3_pdn.log)

$(BUILD)/$(1)/stamps/place: FORCE $(BUILD)/$(1)/3_pdn.odb
	$$(call stamp,$(BUILD)/$(1)/3_pdn.odb constraints/$(1).sdc flow/place.tcl flow/scan.tcl flow/settings/$(1).tcl $(FLOW_COMMON) $(2),)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/stamps/place
	$$(call run_logged,$(call layout_env,$(1)) $$(LAYOUT_RUN) flow/place.tcl,$(BUILD)/$(1)/logs/4_place.log)

$(BUILD)/$(1)/stamps/cts: FORCE $(BUILD)/$(1)/4_place.odb
	$$(call stamp,$(BUILD)/$(1)/4_place.odb constraints/$(1).sdc flow/cts.tcl flow/cts_shift.tcl $(FLOW_STAGE) flow/settings/$(1).tcl $(FLOW_COMMON) $(2),)
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/cts
	$$(call run_logged,$(call layout_env,$(1)) $$(LAYOUT_RUN) flow/cts.tcl,$(BUILD)/$(1)/logs/4_cts.log)
	$$(call run_logged,$(call layout_env,$(1)) SIGNOFF_MODE=shift $$(LAYOUT_RUN) flow/cts_shift.tcl,$(BUILD)/$(1)/logs/4_cts_shift.log)

$(BUILD)/$(1)/stamps/route: FORCE $(BUILD)/$(1)/4_cts.odb
	$$(call stamp,$(BUILD)/$(1)/4_cts.odb constraints/$(1).sdc flow/route.tcl flow/route_shift.tcl $(FLOW_STAGE) flow/settings/$(1).tcl $(FLOW_COMMON) $(2),)
$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/stamps/route
	$$(call run_logged,$(call layout_env,$(1)) $$(LAYOUT_RUN) flow/route.tcl,$(BUILD)/$(1)/logs/5_route.log)
	$$(call run_logged,$(call layout_env,$(1)) SIGNOFF_MODE=shift $$(LAYOUT_RUN) flow/route_shift.tcl,$(BUILD)/$(1)/logs/5_route_shift.log)

# The final netlist, DEF and parasitics, then the same layout timed in shift mode
$(BUILD)/$(1)/stamps/final: FORCE $(BUILD)/$(1)/5_route.odb
	$$(call stamp,$(BUILD)/$(1)/5_route.odb constraints/$(1).sdc flow/final.tcl $(FLOW_STAGE) flow/settings/$(1).tcl $(FLOW_COMMON) $(2),)
$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v &: $(BUILD)/$(1)/stamps/final
	$$(call run_logged,$(call layout_env,$(1)) $$(LAYOUT_RUN) flow/final.tcl,$(BUILD)/$(1)/logs/6_final.log)
	$$(call run_logged,$(call layout_env,$(1)) SIGNOFF_MODE=shift $$(LAYOUT_RUN) flow/final.tcl,$(BUILD)/$(1)/logs/6_final_shift.log)

$(BUILD)/$(1)/stamps/gds: FORCE $(BUILD)/$(1)/6_final.def $(3)
	$$(call stamp,$(BUILD)/$(1)/6_final.def scripts/def2gds.py tools/tools.mk $(3),$$(GDS_LEFS) $$(GDS_LAYOUTS))
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/stamps/gds
	$$(call run_logged,$$(GDS_RUN) -rd def=$(BUILD)/$(1)/6_final.def -rd out=$$@ \
	  -rd lefs="$$(GDS_LEFS) $$(filter %.lef,$(3))" -rd layouts="$$(GDS_LAYOUTS) $$(filter %.gds,$(3))" \
	  -r scripts/def2gds.py,$(BUILD)/$(1)/logs/6_gds.log)

$(BUILD)/$(1)/stamps/check: FORCE $(BUILD)/$(1)/4_place.odb
	$$(call stamp,$(BUILD)/$(1)/4_place.def scripts/check_floorplan.py flow/settings/$(1).tcl flow/settings/kit.tcl,)
$(BUILD)/$(1)/reports/check_floorplan.txt: $(BUILD)/$(1)/stamps/check
	python3 scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/4_place.def --settings flow/settings \
	  --views $(HEAD)/abstract > $$@.new
	mv $$@.new $$@
endef

HEAD_VIEWS := $(HEAD)/abstract/erne_head.lef $(HEAD)/abstract/erne_head_slow.lib \
  $(HEAD)/abstract/erne_head_typical.lib $(HEAD)/abstract/erne_head_fast.lib
FLOW_STAGE := flow/stage.tcl flow/extract.tcl scripts/spef_corner.py
GDS_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach m,$(HEAD_SRAMS) $(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
GDS_LAYOUTS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach m,$(HEAD_SRAMS) $(TOP_SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)
$(eval $(call layout_level,erne_head,,))
$(eval $(call layout_level,erne_top,$(HEAD_VIEWS),$(HEAD)/abstract/erne_head.lef $(HEAD)/6_final.gds))

# Views of the routed partition for the top, one corner a session
$(HEAD)/abstract/erne_head.sdc: constraints/erne_head.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
$(HEAD)/stamps/abstract: FORCE $(HEAD)/6_final.def $(HEAD)/abstract/erne_head.sdc
	$(call stamp,$(HEAD)/6_final.def $(HEAD)/abstract/erne_head.sdc flow/abstract.tcl $(FLOW_STAGE) flow/settings/erne_head.tcl $(FLOW_COMMON),)
$(HEAD_VIEWS) &: $(HEAD)/stamps/abstract
	$(call run_logged,$(call layout_env,erne_head) SDC_FILE=$(HEAD)/abstract/erne_head.sdc CORNERS=slow $(LAYOUT_RUN) flow/abstract.tcl,$(HEAD)/logs/7_abstract_slow.log)
	$(call run_logged,$(call layout_env,erne_head) SDC_FILE=$(HEAD)/abstract/erne_head.sdc CORNERS=typical $(LAYOUT_RUN) flow/abstract.tcl,$(HEAD)/logs/7_abstract_typical.log)
	$(call run_logged,$(call layout_env,erne_head) SDC_FILE=$(HEAD)/abstract/erne_head.sdc CORNERS=fast $(LAYOUT_RUN) flow/abstract.tcl,$(HEAD)/logs/7_abstract_fast.log)

# Clock insertion delay and skew of each routed level and of the flat chip, one corner a session.
# The bounds are the specification's (Clock tree).
LEVEL_CLOCK_BOUNDS := --max-skew 0.25 --max-insertion 2.5 \
  --advance 'g_bank*' 0.3 0.5 --advance 'u_core.*_list.u_macro' 0.0 0.5
FLAT_CLOCK_BOUNDS := --max-skew 0.35 --max-insertion 2.5
$(HEAD)/reports/6_final_clocks_%.rpt: $(HEAD)/6_final.def flow/clock_report.tcl flow/clock_arrivals.tcl
	$(call run_logged,$(call layout_env,erne_head) CORNERS=$* $(LAYOUT_RUN) flow/clock_report.tcl,$(HEAD)/logs/7_clocks_$*.log)
$(TOP)/reports/6_final_clocks_%.rpt: $(TOP)/6_final.def flow/clock_report.tcl flow/clock_arrivals.tcl
	$(call run_logged,$(call layout_env,erne_top) CORNERS=$* $(LAYOUT_RUN) flow/clock_report.tcl,$(TOP)/logs/7_clocks_$*.log)

# Flat timing of the top with the four partitions' netlists and parasitics, each corner and mode in a
# session of its own, judged as the levels' own reports are
FLAT := $(BUILD)/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
$(FLAT)/reports/flat_%_slack.rpt: $(HEAD)/6_final.v $(TOP)/6_final.v flow/flat_timing.tcl flow/clock_arrivals.tcl constraints/erne_top.sdc
	$(call run_logged,SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) HEAD_RESULTS=$(HEAD) \
	  TOP_RESULTS=$(TOP) REPORTS=$(FLAT)/reports SRAMS="$(HEAD_SRAMS) $(TOP_SRAMS)" $(LAYOUT_RUN) flow/flat_timing.tcl,$(FLAT)/logs/flat_$*.log)

# Track usage at the band's west end, from global routing's guides and from the routed wires
.PHONY: west-end-usage
WEST_END_WINDOW := 0,986.4,1713.6,1296
WEST_END_CUTS := --cut under_list_100:x=100,1050.84,1228.5 --cut under_list_400:x=400,1050.84,1228.5 \
  --cut under_list_700:x=700,1050.84,1228.5 --cut east_of_list:x=900,1050.84,1228.5 \
  --cut spine_edge:x=1400,1050.84,1228.5 --cut west_channel:y=1008,0,19.8
west_end_args = --lef $(HEAD)/abstract/erne_head.lef $(foreach m,$(TOP_SRAMS),--lef $(KIT_REF)/sg13g2_sram/lef/$(m).lef) \
  --window $(WEST_END_WINDOW) $(WEST_END_CUTS)
$(TOP)/reports/route.guide: $(TOP)/4_cts.odb flow/route_guides.tcl
	$(call run_logged,$(call layout_env,erne_top) $(LAYOUT_RUN) flow/route_guides.tcl,$(TOP)/logs/route_guides.log)
runs/west_end_global.txt: scripts/route_usage.py $(TOP)/6_final.def $(TOP)/reports/route.guide
	python3 scripts/route_usage.py --def $(TOP)/6_final.def --guides $(TOP)/reports/route.guide $(west_end_args) \
	  --picture runs/west_end_global.png --source "global routing of the top's tree stage, commit $$(git rev-parse --short HEAD)" > $@.new
	mv $@.new $@
runs/west_end_routed.txt: scripts/route_usage.py $(TOP)/6_final.def
	python3 scripts/route_usage.py --def $(TOP)/6_final.def $(west_end_args) \
	  --picture runs/west_end_routed.png --source "the top's routed layout, commit $$(git rev-parse --short HEAD)" > $@.new
	mv $@.new $@
runs/west_end_layout.png: $(TOP)/6_final.def flow/picture.tcl
	$(call run_logged,DESIGN=erne_top BLOCK_VIEWS=$(HEAD)/abstract DEF=$< AREA="0 986.4 1713.6 1296" RESOLUTION=1.0 PICTURE=$@ $(PICTURE_RUN) flow/picture.tcl,$(TOP)/logs/west_end_picture.log)
west-end-usage: runs/west_end_global.txt runs/west_end_routed.txt runs/west_end_layout.png

# The routed stage's worst setup and hold of each mode against its sign-off run's, within 2% of the
# period. SIGNOFF_SLACK_PREFIX and the level name make the folder of the level's sign-off run. The
# broken run shifts one sign-off figure of the partition by 0.2 ns and passes only if the check fails
# on it.
SIGNOFF_SLACK_SHARE := 0.02
SIGNOFF_SLACK_PREFIX ?= $(BUILD)/signoff/
SIGNOFF_SLACK_LEVELS := $(addprefix signoff-slack-,erne_head erne_top erne_head_eco erne_top_eco erne_head_metal_eco \
  erne_top_metal_eco)
.PHONY: signoff-slack signoff-slack-broken $(SIGNOFF_SLACK_LEVELS)
$(SIGNOFF_SLACK_LEVELS): signoff-slack-%: scripts/check_signoff_slack.py
	python3 scripts/check_signoff_slack.py --report $(SIGNOFF_SLACK_PREFIX)$*/report.json --share $(SIGNOFF_SLACK_SHARE) \
	  --mode func $(BUILD)/$*/reports/6_final_slack.rpt --mode shift $(BUILD)/$*/reports/6_final_shift_slack.rpt
signoff-slack:
	status=0; for level in $(SIGNOFF_SLACK_LEVELS); do $(MAKE) --no-print-directory $$level || status=1; done; exit $$status
signoff-slack-broken: scripts/check_signoff_slack.py
	@mkdir -p $(BUILD)/test
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["setup_slack_func_slow_1p08V_125C_ns"] -= 0.2; \
	  json.dump(r, open(sys.argv[2], "w"))' $(SIGNOFF_SLACK_PREFIX)erne_head/report.json $(BUILD)/test/shifted_report.json
	! python3 scripts/check_signoff_slack.py --report $(BUILD)/test/shifted_report.json --share $(SIGNOFF_SLACK_SHARE) \
	  --mode func $(HEAD)/reports/6_final_slack.rpt > $(BUILD)/test/shifted_report.txt
	cat $(BUILD)/test/shifted_report.txt
	grep -q '^FAIL func setup' $(BUILD)/test/shifted_report.txt

# Sign-off's worst setup and hold paths of a level, and the flow's own worst, timed again five ways:
# with the flow's constraints read before the wires, on the layout tool's nominal extraction (flow),
# on sign-off's nominal extraction (nominal) and on sign-off's corner files (corners); with them read
# on the loaded corner files (loaded, the flow's way now); and the SDC alone so (signoff).
# TRACE_FROM is the build folder that holds the layouts and their sign-off runs.
TRACE := $(BUILD)/trace
TRACE_FROM ?= $(BUILD)
TRACE_VARIANTS := flow nominal corners loaded signoff
trace_spef = $(if $(filter flow,$(2)),TRACE_SPEF=$(TRACE_FROM)/$(1)/6_final_$$mode.spef,$(if $(filter nominal,$(2)),\
  TRACE_SPEF=$(TRACE_FROM)/signoff/$(1)/parasitics/typ_1p20V_25C.spef,\
  TRACE_SPEF_slow=$(TRACE_FROM)/signoff/$(1)/parasitics/slow_1p08V_125C.spef \
  TRACE_SPEF_fast=$(TRACE_FROM)/signoff/$(1)/parasitics/fast_1p32V_m40C.spef))
trace_env = DESIGN=$(patsubst %_eco,%,$(1)) RESULTS=$(TRACE_FROM)/$(1) SDC_FILE=constraints/$(patsubst %_eco,%,$(1)).sdc \
  BLOCK_VIEWS=$(TRACE_FROM)/erne_head$(findstring _eco,$(1))/abstract $(if $(findstring _eco,$(1)),KIT_VIEWS=$(TRACE_FROM)/kit_eco) \
  TRACE_CONSTRAINTS=$(if $(filter signoff loaded,$(2)),$(2),flow) $(call trace_spef,$(1),$(2))
TRACE_LEVELS := $(addprefix timing-trace-,erne_head erne_top erne_head_eco erne_top_eco)
.PHONY: $(TRACE_LEVELS)
$(TRACE_LEVELS): timing-trace-%: scripts/path_trace.py flow/trace_paths.tcl
	@mkdir -p $(TRACE)/$*
	for mode in func shift; do \
	  own=$(TRACE_FROM)/$*/reports/6_final$$([ $$mode = func ] || echo _shift); \
	  timing=$(TRACE_FROM)/signoff/$*/timing/$$mode; \
	  { python3 scripts/path_trace.py pick $$timing/slow_1p08V_125C/setup.rpt --type max; \
	    python3 scripts/path_trace.py pick $${own}_max_slow.rpt --type max; \
	    python3 scripts/path_trace.py pick $$timing/fast_1p32V_m40C/hold.rpt --type min; \
	    python3 scripts/path_trace.py pick $${own}_min_fast.rpt --type min; } > $(TRACE)/$*/$$mode.paths; \
	  $(foreach variant,$(TRACE_VARIANTS),$(call trace_env,$*,$(variant)) SIGNOFF_MODE=$$mode \
	    TRACE_PATHS=$(TRACE)/$*/$$mode.paths TRACE_OUT=$(TRACE)/$*/$${mode}_$(variant).rpt \
	    $(LAYOUT_RUN) flow/trace_paths.tcl > $(TRACE)/$*/$${mode}_$(variant).log 2>&1;) \
	  python3 scripts/path_trace.py compare --stages --names $(subst $(space),$(comma),$(TRACE_VARIANTS)) \
	    $(foreach variant,$(TRACE_VARIANTS),$(TRACE)/$*/$${mode}_$(variant).rpt) > $(TRACE)/$*/$$mode.txt; \
	done

.PHONY: flat-timing clock-reports
flat-timing: $(foreach run,$(FLAT_RUNS),$(FLAT)/reports/flat_$(run)_slack.rpt)
	status=0; \
	python3 scripts/check_slack.py --hold $^ || status=1; \
	python3 scripts/check_clocks.py $(FLAT_CLOCK_BOUNDS) $(FLAT)/reports/flat_func_slow_clocks.rpt \
	  $(FLAT)/reports/flat_func_fast_clocks.rpt || status=1; \
	exit $$status
clock-reports: $(foreach level,$(HEAD) $(TOP),$(foreach corner,slow fast,$(level)/reports/6_final_clocks_$(corner).rpt))
	python3 scripts/check_clocks.py $(LEVEL_CLOCK_BOUNDS) $^ \
	  --macro-report $(HEAD)/reports/6_final_macro_clocks.rpt --macro-report $(TOP)/reports/6_final_macro_clocks.rpt

# Pictures of the placed and routed levels, with the supply nets checked on the way. The README's
# pictures are copies of the routed ones at about 460 to 500 pixels across.
$(BUILD)/%/4_place.png: $(BUILD)/%/4_place.odb flow/picture.tcl
	$(call run_logged,DESIGN=$* BLOCK_VIEWS=$(HEAD)/abstract DEF=$(BUILD)/$*/4_place.def RESOLUTION=2.0 PICTURE=$@ $(PICTURE_RUN) flow/picture.tcl,$(BUILD)/$*/logs/4_picture.log)
$(BUILD)/erne_head/6_final.png: RESOLUTION := 3.0
$(BUILD)/erne_top/6_final.png: RESOLUTION := 6.0
$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.def flow/picture.tcl
	$(call run_logged,DESIGN=$* BLOCK_VIEWS=$(HEAD)/abstract DEF=$(BUILD)/$*/6_final.def RESOLUTION=$(RESOLUTION) PICTURE=$@ $(PICTURE_RUN) flow/picture.tcl,$(BUILD)/$*/logs/6_picture.log)
doc/layout_%.png: $(BUILD)/%/6_final.png
	cp $< $@

# Short names
.PHONY: synth-head floorplan-head pdn-head place-head cts-head route-head final-head gds-head views-head
.PHONY: abstract-head check-head picture-head picture-top layout-pictures
.PHONY: synth-top floorplan-top pdn-top place-top cts-top route-top final-top gds-top check-top synth-cells
synth-head: $(HEAD)/synth/erne_head.v
floorplan-head: $(HEAD)/2_floorplan.odb
pdn-head: $(HEAD)/3_pdn.odb
place-head: $(HEAD)/4_place.odb
cts-head: $(HEAD)/4_cts.odb
route-head: $(HEAD)/5_route.odb
final-head: $(HEAD)/6_final.def
gds-head: $(HEAD)/6_final.gds
views-head: $(HEAD_VIEWS)
abstract-head: views-head
check-head: $(HEAD)/reports/check_floorplan.txt
picture-head: $(HEAD)/4_place.png
synth-top: $(TOP)/synth/erne_top.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/6_final.def
gds-top: $(TOP)/6_final.gds
check-top: $(TOP)/reports/check_floorplan.txt
picture-top: $(TOP)/4_place.png
layout-pictures: doc/layout_erne_head.png doc/layout_erne_top.png
synth-cells: runs/synth_cells.rst

# The floorplan check on the placed partition with its grid's Metal5 straps over the logic taken out
# passes only if the check fails on them
GRID_BROKEN := $(HEAD)/test/no_band_straps
.PHONY: check-grid-broken
check-grid-broken: $(HEAD)/reports/check_floorplan.txt
	@mkdir -p $(dir $(GRID_BROKEN))
	grep -v 'Metal5 1000 + SHAPE STRIPE' $(HEAD)/4_place.def > $(GRID_BROKEN).def
	! cmp -s $(HEAD)/4_place.def $(GRID_BROKEN).def
	! python3 scripts/check_floorplan.py --level erne_head --def $(GRID_BROKEN).def --settings flow/settings \
	  --views $(HEAD)/abstract > $(GRID_BROKEN).txt
	grep '^FAIL .*Metal5 straps' $(GRID_BROKEN).txt

# Scan-shift simulation of each level's routed netlist. The broken runs tie one flop's scan input, then
# its scan enable, low in a copy of the partition's netlist, and pass only when chain 3 is named as failing.
.PHONY: scan-shift-head scan-shift-top scan-shift-broken
scan-shift-head: $(HEAD)/6_final.v
	SIM_CPUS=$(CPUS) python3 scripts/scan_shift.py erne_head
scan-shift-top: $(TOP)/6_final.v $(HEAD)/6_final.v
	SIM_CPUS=$(CPUS) python3 scripts/scan_shift.py erne_top
scan-shift-broken: $(HEAD)/6_final.v
	SIM_CPUS=$(CPUS) python3 scripts/scan_shift.py erne_head --break scd --chain 3
	SIM_CPUS=$(CPUS) python3 scripts/scan_shift.py erne_head --break sce --chain 3

# Bench checks on known-bad RTL. Each target copies rtl/ under build/, applies one patch from
# tests/cases/broken, runs one bench run on the copy and passes only when the run fails with the
# check's own message.
BROKEN_BENCH := $(BUILD)/bench/broken
define broken_bench
	rm -rf $(BROKEN_BENCH)/$(1)
	mkdir -p $(BROKEN_BENCH)/$(1)
	cp -r rtl $(BROKEN_BENCH)/$(1)/rtl
	patch -s -p1 -d $(BROKEN_BENCH)/$(1) < tests/cases/broken/$(1).patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  moved = lambda files: [sys.argv[2] + "/" + f if f.startswith("rtl/") else f for f in files]; \
	  d["files"] = moved(d["files"]); d["bench"]["files"] = moved(d["bench"]["files"]); \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  designs/erne_top.json $(BROKEN_BENCH)/$(1) $(BROKEN_BENCH)/$(1)/erne_top.json
	BENCH_BUILD=$(BROKEN_BENCH)/$(1) BENCH_DESIGN=$(BROKEN_BENCH)/$(1)/erne_top.json \
	  scripts/run_bench.sh '$(2)' > $(BROKEN_BENCH)/$(1).log 2>&1 || true
	cat $(BROKEN_BENCH)/$(1).log
	grep -q '^FAIL ' $(BROKEN_BENCH)/$(1).log
	sed -n '/$(4)/,$$p' $(BROKEN_BENCH)/$(1).log | grep -q '$(3)'
endef

# The failure must come after the line that matches the fourth argument, so that it is the named
# test's: a ring node that drops a read request cut by a core reset fails read_reset with ID read
# back, and a core-ready flag cleared by the pin fails the ring output timing monitor once
# core_reset_ring has started.
.PHONY: bench-read-reset-broken bench-core-ready-broken
bench-read-reset-broken:
	$(call broken_bench,ring_node_drop_read,+test=pass_through +seed=3 +also=read_reset,BENCH FAIL .* read of STATUS with a core reset .*(ID),^)
bench-core-ready-broken:
	$(call broken_bench,core_ready_unsynchronized,+test=pass_through +seed=3 +also=core_reset_ring,BENCH FAIL .*ring outputs changed .* after a clk_ring rising edge,note core_reset_ring)

# Whole sign-off of every level from this checkout, the frozen design, the kit-update ECO and the
# metal-only ECO, each into its own folder, then the project's own checks on the same layouts. The
# partition's three runs go side by side, then the tops one at a time, each after the partition run
# that it reads. The flow's routed slack is held against each run's last. Every step runs, and any
# failure fails the target.
# SIGNOFF_ARGS=--release gives each level's run the release bars
SIGNOFF_ARGS ?=
signoff_level = { signoff run signoff/$(1).toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1 \
  && echo 0 > $(BUILD)/signoff/$(1).status || echo 1 > $(BUILD)/signoff/$(1).status; tail -1 $(BUILD)/signoff/$(1).log; }
# The own checks run beside each top's sign-off, and the two tops one at a time, since each top's
# DRC took about 31 GB of the machine's 48 GB. The IR sums read both levels' sign-off runs, so they
# come last.
own_checks = { ( $(2) ) > $(BUILD)/signoff/$(1).log 2>&1 && echo 0 > $(BUILD)/signoff/$(1).status \
  || echo 1 > $(BUILD)/signoff/$(1).status; }
FROZEN_CHECKS = status=0; \
  python3 scripts/check_slack.py --hold $(HEAD)/reports/6_final_slack.rpt $(HEAD)/reports/6_final_shift_slack.rpt \
    $(TOP)/reports/6_final_slack.rpt $(TOP)/reports/6_final_shift_slack.rpt || status=1; \
  $(MAKE) -k flat-timing clock-reports scan-shift-head scan-shift-top \
    equivalence-head equivalence-top EQ_STAGE=6_final || status=1; \
  BENCH_BUILD=$(BUILD)/bench/count_saturation scripts/run_bench.sh +test=count_saturation || status=1; \
  exit $$status
ECO_CHECKS = $(MAKE) -k eco-own-checks
METAL_ECO_CHECKS = $(MAKE) -k metal-eco-own-checks
SIGNOFF_LEVELS := erne_head erne_head_eco erne_top erne_top_eco erne_head_metal_eco erne_top_metal_eco
.PHONY: signoff
signoff: gds-head views-head check-head gds-top check-top eco-head eco-views-head eco-top \
  metal-eco-head metal-eco-views-head metal-eco-top
	@mkdir -p $(BUILD)/signoff
	status=0; \
	$(call signoff_level,erne_head) & $(call signoff_level,erne_head_eco) & $(call signoff_level,erne_head_metal_eco) & wait; \
	$(call signoff_level,erne_top) & $(call own_checks,frozen,$(FROZEN_CHECKS)) & wait; \
	$(call signoff_level,erne_top_eco) & $(call own_checks,eco,$(ECO_CHECKS)) & wait; \
	$(call signoff_level,erne_top_metal_eco) & $(call own_checks,metal_eco,$(METAL_ECO_CHECKS)) & wait; \
	for level in $(SIGNOFF_LEVELS); do \
	  [ "$$(cat $(BUILD)/signoff/$$level.status)" = 0 ] && grep -q '^SIGNOFF PASS' $(BUILD)/signoff/$$level.log || status=1; \
	done; \
	for checks in frozen eco metal_eco; do \
	  tail -3 $(BUILD)/signoff/$$checks.log; \
	  [ "$$(cat $(BUILD)/signoff/$$checks.status)" = 0 ] || status=1; \
	done; \
	$(MAKE) -k ir-sum eco-ir-sum metal-eco-ir-sum signoff-slack || status=1; \
	exit $$status

# Static drop of the partition and of the top added for each rail, from the folders that signoff writes
IR_SUM_HEAD := $(BUILD)/signoff/erne_head
IR_SUM_TOP := $(BUILD)/signoff/erne_top
.PHONY: ir-sum
ir-sum:
	python3 scripts/ir_sum.py --partition $(IR_SUM_HEAD) --top $(IR_SUM_TOP)

.PHONY: clean-head clean-top
clean-head:
	rm -rf $(HEAD)
clean-top:
	rm -rf $(TOP)

include tools/equivalence.mk
include eco/kit.mk
include eco/eco.mk
include eco/metal.mk
include flow/handoff.mk
include flow/spares.mk
