# Equivalence of each level's last layout netlist with its RTL

# Stage whose database is compared, moved on as the flow grows
EQ_STAGE ?= 4_place
EQ_WALL_S ?= 1200
EQ_RUN = $(PIN) eqcheck
EQ_REF_RUN = $(PIN) gatesyn ref --threads $(THREADS)

# The RTL's scan outputs are tied low until the chains are stitched, so they are left out on both sides
EQ_DROPPED_OUTPUTS := scan_out

design_clocks = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)

empty :=
space := $(empty) $(empty)
comma := ,
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# Job file from the template, rewritten every run so that it follows THREADS and EQ_WALL_S
# Arguments: top, netlist, libraries, results folder
define eq_job
	@mkdir -p $(@D)
	sed -e "s|@TOP@|$(1)|" -e "s|@NETLIST@|$(2)|" -e "s|@LIBERTY@|$(call yaml_list,$(3))|" \
	  -e "s|@CLOCKS@|$(call yaml_list,$(call design_clocks,$(1)))|" -e "s|@RESULTS@|$(4)|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQ_WALL_S)|" tools/eqcheck_job.yaml.in > $@
endef

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the resolved level
# folder and reads everything from the folders below it. Arguments: top, libraries, RTL, black boxes,
# short name, the layout's folder.
define eq_level
$(BUILD)/$(6)/eqcheck/reference.v: designs/$(1).json $(3) tools/equivalence.mk
	@mkdir -p $$(@D) $(BUILD)/$(6)/logs
	$$(EQ_REF_RUN) --top $(1) $$(foreach lib,$(2),--lib $$(lib)) $$(foreach box,$(4),--blackbox $$(box)) \
	  $$(foreach port,$$(EQ_DROPPED_OUTPUTS),--remove-port $$(port)) --findings $$(@D)/findings.txt -o $$@ $(3) \
	  > $(BUILD)/$(6)/logs/eqcheck_reference.log 2>&1

$(BUILD)/$(6)/eqcheck/$$(EQ_STAGE).v: $(BUILD)/$(6)/$$(EQ_STAGE).odb flow/netlist.tcl
	@mkdir -p $$(@D) $(BUILD)/$(6)/logs
	STAGE_DB=$$< NETLIST=$$@ $$(LAYOUT_RUN) flow/netlist.tcl > $(BUILD)/$(6)/logs/eqcheck_netlist.log 2>&1

$(BUILD)/$(6)/eqcheck/$$(EQ_STAGE)_compared.v: $(BUILD)/$(6)/eqcheck/$$(EQ_STAGE).v tools/drop_outputs.py
	python3 tools/drop_outputs.py $$< $$@ $$(foreach port,$$(EQ_DROPPED_OUTPUTS),--port $$(port))

$(BUILD)/$(6)/eqcheck/$$(EQ_STAGE).yaml: FORCE
	$$(call eq_job,$(1),eqcheck/$$(EQ_STAGE)_compared.v,$(2),eqcheck)

.PHONY: equivalence-$(5)
equivalence-$(5): $(BUILD)/$(6)/eqcheck/reference.v $(BUILD)/$(6)/eqcheck/$$(EQ_STAGE)_compared.v $(BUILD)/$(6)/eqcheck/$$(EQ_STAGE).yaml \
  $(BUILD)/$(1)/synth/$(1).v
	$$(call run_logged,(cd -P $(BUILD)/$(6) && $$(EQ_RUN) --config eqcheck/$$(EQ_STAGE).yaml),$(BUILD)/$(6)/logs/eqcheck.log)
	@grep -o 'Verdict: .*' $(BUILD)/$(6)/logs/eqcheck.log | cut -c1-160

# Fail-once check: the first two-input NAND of the netlist becomes a NOR, and only a difference (exit 1) passes
$(BUILD)/$(6)/eqcheck/mutant/$$(EQ_STAGE)_compared.v: $(BUILD)/$(6)/eqcheck/$$(EQ_STAGE)_compared.v
	@mkdir -p $$(@D)
	awk '!done && /^ sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' $$< > $$@
	! diff $$< $$@

$(BUILD)/$(6)/eqcheck/mutant/$$(EQ_STAGE).yaml: FORCE
	$$(call eq_job,$(1),eqcheck/mutant/$$(EQ_STAGE)_compared.v,$(2),eqcheck/mutant)

.PHONY: equivalence-$(5)-mutant
equivalence-$(5)-mutant: $(BUILD)/$(6)/eqcheck/reference.v $(BUILD)/$(6)/eqcheck/mutant/$$(EQ_STAGE)_compared.v \
  $(BUILD)/$(6)/eqcheck/mutant/$$(EQ_STAGE).yaml $(BUILD)/$(1)/synth/$(1).v
	@status=0; start=$$$$(date +%s); (cd -P $(BUILD)/$(6) && $$(EQ_RUN) --config eqcheck/mutant/$$(EQ_STAGE).yaml) \
	  > $(BUILD)/$(6)/logs/eqcheck_mutant.log 2>&1 || status=$$$$?; \
	  grep -o 'Verdict: .*' $(BUILD)/$(6)/logs/eqcheck_mutant.log | cut -c1-160; \
	  echo "eqcheck mutant: $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(6)/logs/eqcheck_mutant.log; \
	  if [ $$$$status -ne 1 ]; then echo "equivalence-$(5)-mutant: exit $$$$status, a difference (exit 1) was expected"; exit 1; fi
endef

$(eval $(call eq_level,erne_head,$(HEAD_SYNTH_LIBS),$(HEAD_RTL),,head,erne_head))
$(eval $(call eq_level,erne_top,$(TOP_SYNTH_LIBS),$(TOP_RTL),erne_head,top,erne_top))

# The kit-update ECO's layouts, on the derived kit's Liberty
ECO_SYNTH_LIB := $(shell readlink -f $(BUILD))/kit_eco/sg13g2_stdcell_slow_1p08V_125C.lib
$(eval $(call eq_level,erne_head,$(ECO_SYNTH_LIB) $(filter-out $(CELL_LIB_SLOW),$(HEAD_SYNTH_LIBS)),$(HEAD_RTL),,head-eco,erne_head_eco))
$(eval $(call eq_level,erne_top,$(ECO_SYNTH_LIB) $(filter-out $(CELL_LIB_SLOW),$(TOP_SYNTH_LIBS)),$(TOP_RTL),erne_head,top-eco,erne_top_eco))
