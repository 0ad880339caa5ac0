# Hand-off views of the frozen design, the kit-update ECO and the metal-only ECO, included by the Makefile

HANDOFF := $(BUILD)/handoff
HANDOFF_DATABASES := erne_head erne_top erne_head_eco erne_top_eco erne_head_metal_eco erne_top_metal_eco
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The ECO's databases, which eco-head and eco-top build on the derived kit. The SRAM views stay the
# installed kit's.
HANDOFF_KIT_ECO := $(BUILD)/kit_eco
HANDOFF_HEAD_ECO := $(BUILD)/erne_head_eco
HANDOFF_TOP_ECO := $(BUILD)/erne_top_eco
HANDOFF_KIT_ECO_FILES := $(addprefix $(HANDOFF_KIT_ECO)/,sg13g2_tech.lef sg13g2_stdcell.lef \
  sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_stdcell_fast_1p32V_m40C.lib \
  setRC.tcl rcx_patterns.rules)
HANDOFF_HEAD_ECO_VIEWS := $(HANDOFF_HEAD_ECO)/abstract/erne_head.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_HEAD_ECO)/abstract/erne_head_$(corner).lib)

# The metal-only ECO's databases, which metal-eco-head and metal-eco-top build on the same kit
HANDOFF_HEAD_METAL_ECO := $(BUILD)/erne_head_metal_eco
HANDOFF_TOP_METAL_ECO := $(BUILD)/erne_top_metal_eco
HANDOFF_HEAD_METAL_ECO_VIEWS := $(HANDOFF_HEAD_METAL_ECO)/abstract/erne_head.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_HEAD_METAL_ECO)/abstract/erne_head_$(corner).lib)

# Sign-off's wire factors at each corner, capacitance then resistance, on the nominal extraction. On
# the installed kit sign-off scales capacitance alone, by 1.12 at slow and 0.88 at fast
# (runs/handoff_views.rst). The derived kit's nominal rules carry the update's 12% more capacitance
# and take the same factors, as the derived corner rules that sign-off reads for the ECO levels do.
HANDOFF_RC_installed_slow := 1.12 1
HANDOFF_RC_installed_typical := 1 1
HANDOFF_RC_installed_fast := 0.88 1
HANDOFF_RC_derived_slow := 1.12 1
HANDOFF_RC_derived_typical := 1 1
HANDOFF_RC_derived_fast := 0.88 1

# Read-back reports, and the cell Liberty they take in place of the kit's, if any
HANDOFF_READBACK ?= $(HANDOFF)/readback
READBACK_CELL_LIBS ?=

# Files of each database, named after its design
handoff_design = $(firstword $(subst _metal, ,$(patsubst %_eco,%,$(1))))
handoff_files = $(foreach database,$(1),$(addprefix $(HANDOFF)/$(database)/$(call handoff_design,$(database)),\
  .gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

# Arguments: database, design, results, block views, kit views (empty for the installed kit), inputs of
# its sessions, the target that builds it, the kit's wire factors (installed or derived), and for the
# read-back the partition's hand-off files and database
define handoff_database
$(1)_views := $(HANDOFF)/$(1)
$(1)_inputs := $(6) flow/handoff.tcl $(FLOW_STAGE) flow/settings/$(2).tcl $(FLOW_COMMON)
$(1)_env := $(strip DESIGN=$(2) RESULTS=$(3) BLOCK_VIEWS=$(4) $(if $(5),KIT_VIEWS=$(5)) HANDOFF_VIEWS=$(HANDOFF)/$(1))

$$($(1)_views)/$(2).gds: $(3)/6_final.gds | $(7)
	@mkdir -p $$(@D)
	cp $$< $$@
$$($(1)_views)/$(2).v: $(3)/6_final.v | $(7)
	@mkdir -p $$(@D)
	cp $$< $$@

# Nominal parasitics, extracted from the DEF by the same extractor and rules as sign-off's
$(HANDOFF)/nominal/$(1).spef: $(3)/6_final.def flow/extract.tcl flow/settings/$(2).tcl flow/settings/kit.tcl \
  tools/tools.mk $(filter-out $(3)/6_final.def,$(6)) | $(7)
	$$(call run_logged,$$($(1)_env) SPEF_OUT=$$@ $$(EXTRACT_RUN) flow/extract.tcl,$(HANDOFF)/logs/$(1)_extract.log)

# Each corner's parasitics, scaled from the nominal ones as sign-off scales them
$$($(1)_views)/$(2)_%.spef: $(HANDOFF)/nominal/$(1).spef scripts/spef_corner.py $(if $(filter derived,$(8)),flow/handoff.mk)
	python3 scripts/spef_corner.py $$< $$@ --corner $$* \
	  --cap $$(word 1,$$(HANDOFF_RC_$(8)_$$*)) --res $$(word 2,$$(HANDOFF_RC_$(8)_$$*))

# Timing models are written from the SDC without its input drivers, as the partition's views for the top are
$(HANDOFF)/logs/$(1)_model.sdc: constraints/$(2).sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$$($(1)_views)/$(2)_slow.lib $$($(1)_views)/$(2).lef &: \
  $$($(1)_inputs) $(HANDOFF)/logs/$(1)_model.sdc $$($(1)_views)/$(2)_slow.spef | $(7)
	$$(call run_logged,$$($(1)_env) HANDOFF_STEP=timing CORNERS=slow SDC_FILE=$(HANDOFF)/logs/$(1)_model.sdc \
	  $$(LAYOUT_RUN) flow/handoff.tcl,$(HANDOFF)/logs/$(1)_slow.log)
$$($(1)_views)/$(2)_typical.lib: $$($(1)_inputs) $(HANDOFF)/logs/$(1)_model.sdc $$($(1)_views)/$(2)_typical.spef | $(7)
	$$(call run_logged,$$($(1)_env) HANDOFF_STEP=timing CORNERS=typical SDC_FILE=$(HANDOFF)/logs/$(1)_model.sdc \
	  $$(LAYOUT_RUN) flow/handoff.tcl,$(HANDOFF)/logs/$(1)_typical.log)
$$($(1)_views)/$(2)_fast.lib: $$($(1)_inputs) $(HANDOFF)/logs/$(1)_model.sdc $$($(1)_views)/$(2)_fast.spef | $(7)
	$$(call run_logged,$$($(1)_env) HANDOFF_STEP=timing CORNERS=fast SDC_FILE=$(HANDOFF)/logs/$(1)_model.sdc \
	  $$(LAYOUT_RUN) flow/handoff.tcl,$(HANDOFF)/logs/$(1)_fast.log)

# Each mode's constraints, with the slow and fast parasitics read for the budgets' reference pins
$$($(1)_views)/$(2)_%.sdc: $$($(1)_inputs) constraints/$(2).sdc $$($(1)_views)/$(2)_slow.spef \
  $$($(1)_views)/$(2)_fast.spef | $(7)
	$$(call run_logged,$$($(1)_env) HANDOFF_STEP=constraints SIGNOFF_MODE=$$* CORNERS="slow fast" \
	  SDC_FILE=constraints/$(2).sdc $$(LAYOUT_RUN) flow/handoff.tcl,$(HANDOFF)/logs/$(1)_$$*.log)

.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_files,$(1))

# Port paths between clk_ring and clk_core, found with the level's own SDC and with the shipped one
$(HANDOFF)/checks/$(1)_source.sdc: constraints/$(2).sdc
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/checks/$(1)_shipped.sdc: $$($(1)_views)/$(2)_func.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF)/checks/$(1)_crossings_%.txt: $(HANDOFF)/checks/$(1)_%.sdc flow/handoff_crossings.tcl $$($(1)_inputs) \
  $$($(1)_views)/$(2)_slow.spef $$($(1)_views)/$(2)_fast.spef
	$$(call run_logged,$$($(1)_env) CORNERS="slow fast" SDC_FILE=$$< CROSSING_REPORT=$$@ \
	  $$(LAYOUT_RUN) flow/handoff_crossings.tcl,$(HANDOFF)/logs/$(1)_crossings_$$*.log)
.PHONY: handoff-crossings-$(1)
handoff-crossings-$(1): $(HANDOFF)/checks/$(1)_crossings_source.txt $(HANDOFF)/checks/$(1)_crossings_shipped.txt
	python3 scripts/check_crossings.py compare $$^

# The level timed from its hand-off views alone, at each corner and mode
$(HANDOFF_READBACK)/$(1)_%.txt: flow/handoff_readback.tcl $(call handoff_files,$(1)) $(9)
	$$(call run_logged,$(strip DESIGN=$(2) $(if $(5),KIT_VIEWS=$(5)) HANDOFF_VIEWS=$$($(1)_views) \
	  BLOCK_HANDOFF_VIEWS=$(HANDOFF)/$(10) CORNER=$$(word 1,$$(subst _, ,$$*)) SIGNOFF_MODE=$$(word 2,$$(subst _, ,$$*)) \
	  READBACK_CELL_LIBS=$$(READBACK_CELL_LIBS) READBACK_REPORT=$$@) $$(TIMER_RUN) flow/handoff_readback.tcl,$(HANDOFF)/logs/$(1)_readback_$$*.log)
endef

# The frozen levels, which make rebuilds from the frozen RTL and scripts
$(eval $(call handoff_database,erne_head,erne_head,$(HEAD),$(HEAD)/abstract,,$(HEAD)/6_final.def,gds-head views-head,installed))
$(eval $(call handoff_database,erne_top,erne_top,$(TOP),$(HEAD)/abstract,,$(TOP)/6_final.def $(HEAD_VIEWS),gds-top,installed,\
  $(call handoff_files,erne_head),erne_head))

$(eval $(call handoff_database,erne_head_eco,erne_head,$(HANDOFF_HEAD_ECO),$(HANDOFF_HEAD_ECO)/abstract,$(HANDOFF_KIT_ECO),\
  $(HANDOFF_HEAD_ECO)/6_final.def $(HANDOFF_KIT_ECO_FILES),eco-head,derived))
$(eval $(call handoff_database,erne_top_eco,erne_top,$(HANDOFF_TOP_ECO),$(HANDOFF_HEAD_ECO)/abstract,$(HANDOFF_KIT_ECO),\
  $(HANDOFF_TOP_ECO)/6_final.def $(HANDOFF_HEAD_ECO_VIEWS) $(HANDOFF_KIT_ECO_FILES),eco-top,derived,\
  $(call handoff_files,erne_head_eco),erne_head_eco))

$(eval $(call handoff_database,erne_head_metal_eco,erne_head,$(HANDOFF_HEAD_METAL_ECO),$(HANDOFF_HEAD_METAL_ECO)/abstract,\
  $(HANDOFF_KIT_ECO),$(HANDOFF_HEAD_METAL_ECO)/6_final.def $(HANDOFF_KIT_ECO_FILES),metal-eco-head,derived))
$(eval $(call handoff_database,erne_top_metal_eco,erne_top,$(HANDOFF_TOP_METAL_ECO),$(HANDOFF_HEAD_METAL_ECO)/abstract,\
  $(HANDOFF_KIT_ECO),$(HANDOFF_TOP_METAL_ECO)/6_final.def $(HANDOFF_HEAD_METAL_ECO_VIEWS) $(HANDOFF_KIT_ECO_FILES),metal-eco-top,derived,\
  $(call handoff_files,erne_head_metal_eco),erne_head_metal_eco))

# The manifest is written again on every run, so that it names the checkout it was written from
.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt
$(HANDOFF)/manifest.txt: $(call handoff_files,$(HANDOFF_DATABASES)) FORCE
	{ echo "# Hand-off files under $(HANDOFF) with their sha256, written by make handoff (flow/handoff.mk)"; \
	  echo "commit $$(git rev-parse HEAD)"; \
	  git status --porcelain --untracked-files=no | sed 's/^/uncommitted change: /'; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(call handoff_files,$(HANDOFF_DATABASES))); } > $@.new
	mv $@.new $@

# Checks of the views as a chip team reads them, run by hand after make handoff. The crossing check
# passes when the shipped SDC bounds every port path between clk_ring and clk_core as the level's own
# SDC does. The read-back passes when each level's worst setup at slow and hold at fast, from its
# views alone, is within 2% of the core period of its sign-off run in $(BUILD)/signoff.
HANDOFF_READBACK_LIMIT := 0.156
.PHONY: handoff-crossings handoff-crossings-broken handoff-readback
handoff-crossings: $(foreach database,$(HANDOFF_DATABASES),$(HANDOFF)/checks/$(database)_crossings_source.txt \
  $(HANDOFF)/checks/$(database)_crossings_shipped.txt)
	status=0; for database in $(HANDOFF_DATABASES); do \
	  python3 scripts/check_crossings.py compare $(HANDOFF)/checks/$${database}_crossings_{source,shipped}.txt || status=1; \
	done; exit $$status
handoff-readback: $(foreach database,$(HANDOFF_DATABASES),$(foreach corner,slow fast,$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_READBACK)/$(database)_$(corner)_$(mode).txt)))
	python3 scripts/handoff_readback.py --readback $(HANDOFF_READBACK) --signoff $(BUILD)/signoff \
	  --limit $(HANDOFF_READBACK_LIMIT) $(HANDOFF_DATABASES) | tee $(HANDOFF_READBACK)/summary.txt

# Bad inputs, each of which the crossing check must fail: the partition's shipped SDC without its
# bound from clk_ring to clk_core, and the top's with a crossing port path added, the ring inputs
# timed against clk_core
$(HANDOFF)/checks/erne_head_unbound.sdc: $(HANDOFF)/erne_head/erne_head_func.sdc scripts/check_crossings.py
	@mkdir -p $(@D)
	python3 scripts/check_crossings.py unbind $< $@ --from clk_ring --to clk_core
$(HANDOFF)/checks/erne_top_crossed.sdc: $(HANDOFF)/erne_top/erne_top_func.sdc
	@mkdir -p $(@D)
	{ cat $<; echo 'set_input_delay 1.0 -clock [get_clocks clk_core] -add_delay [get_ports {ring_in_valid}]'; } > $@
handoff-crossings-broken: $(HANDOFF)/checks/erne_head_crossings_source.txt $(HANDOFF)/checks/erne_head_crossings_unbound.txt \
  $(HANDOFF)/checks/erne_top_crossings_source.txt $(HANDOFF)/checks/erne_top_crossings_crossed.txt
	! python3 scripts/check_crossings.py compare $(word 1,$^) $(word 2,$^)
	! python3 scripts/check_crossings.py compare $(word 3,$^) $(word 4,$^)
	@echo "handoff-crossings-broken: the check failed on both bad inputs, as it should"
