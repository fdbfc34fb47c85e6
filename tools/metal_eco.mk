# ============================================================================
# metal_eco.mk : release 1.2, metal-only change on the routed database
# ============================================================================

METAL_BUILD   := build/shavano_mir_metal
METAL_SRC     := $(METAL_BUILD)/src
METAL_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_CHANGES := eco/owner_field.changes

METAL_SYNTH_DIR := $(METAL_BUILD)/synth
METAL_EDIT_DIR  := $(METAL_BUILD)/edit
METAL_ROUTE_DIR := $(METAL_BUILD)/route
METAL_FINAL_DIR := $(METAL_BUILD)/final

.PHONY: metal-source metal-synth metal-eco

metal-source: $(METAL_SRC)/design.json
metal-synth: $(METAL_SYNTH_DIR)/$(FLOW_DESIGN).v
metal-eco: $(METAL_FINAL_DIR)/$(FLOW_DESIGN).gds

# ============================================================================
# Patched copy of the sources
# ============================================================================

METAL_SOURCES := design.json $(FLOW_RTL) $(sort $(wildcard tb/*.sv tb/*.svh tb/sram/*.sv tb/cells/*.sv model/ref/*.sv)) \
                 $(METAL_PATCHES) scripts/eco_source

$(METAL_BUILD)/source.sha: $(METAL_SOURCES) FORCE
	$(stamp_inputs)

$(METAL_SRC)/design.json: $(METAL_BUILD)/source.sha
	python3 scripts/eco_source $(METAL_SRC) $(METAL_PATCHES)

# ============================================================================
# Synthesis of the patched RTL, for the equivalence check
# ============================================================================

# The patched copy is rewritten whenever the bench changes, so the stamp
# holds the copy's RTL files rather than its design.json.
$(METAL_SYNTH_DIR)/inputs.sha: $(METAL_SRC)/design.json tools/synth.tcl $(SDC_FILE) FORCE
	@mkdir -p $(@D)
	@sha256sum tools/synth.tcl $(SDC_FILE) \
	  $$(python3 -c "import json;print(' '.join(json.load(open('$(METAL_SRC)/design.json'))['files']))") > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SYNTH_DIR)/$(FLOW_DESIGN).v: $(METAL_SYNTH_DIR)/inputs.sha
	rm -rf $(METAL_SYNTH_DIR)/stages
	python3 -c "import json;print('\n'.join(json.load(open('$(METAL_SRC)/design.json'))['files']))" > $(METAL_SYNTH_DIR)/rtl.f
	gatesyn tools/synth.tcl $(METAL_SYNTH_DIR)/rtl.f $(SDC_FILE) $(METAL_SYNTH_DIR) $(FLOW_THREADS) \
	  > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	cat $(METAL_SYNTH_DIR)/synth_report.txt

# ============================================================================
# Rewiring, routing of the changed nets and the final database
# ============================================================================

$(METAL_EDIT_DIR)/inputs.sha: flow/config.mk flow/setup.tcl flow/metal_eco.tcl $(METAL_CHANGES) $(SDC_FILE) FORCE
	$(stamp_inputs)

$(METAL_ROUTE_DIR)/inputs.sha: flow/config.mk flow/metal_route.tcl scripts/splice_nets FORCE
	$(stamp_inputs)

$(METAL_FINAL_DIR)/inputs.sha: flow/config.mk flow/setup.tcl flow/metal_final.tcl flow/report_timing.tcl $(SDC_FILE) FORCE
	$(stamp_inputs)

$(METAL_EDIT_DIR)/$(FLOW_DESIGN).def: $(ECO_DIR)/$(FLOW_DESIGN).def $(METAL_EDIT_DIR)/inputs.sha
	$(LAYOUT_ENV) PREVIOUS_STAGE=$(ECO_DIR)/$(FLOW_DESIGN).odb STAGE_DIR=$(METAL_EDIT_DIR) \
	  ECO_CHANGES=$(METAL_CHANGES) \
	  laypnr -exit flow/metal_eco.tcl > $(METAL_EDIT_DIR)/edit.log 2>&1 \
	  || { tail -20 $(METAL_EDIT_DIR)/edit.log; exit 1; }
	$(call check_log,$(METAL_EDIT_DIR)/edit.log)
	cat $(METAL_EDIT_DIR)/reports/eco_summary.txt

# The router works in a session read from the DEF, in which every net but
# the changed ones is held as special wiring. Only the changed nets' wiring
# is then taken into the rewired DEF.
$(METAL_ROUTE_DIR)/$(FLOW_DESIGN).def: $(METAL_EDIT_DIR)/$(FLOW_DESIGN).def $(METAL_ROUTE_DIR)/inputs.sha
	mkdir -p $(METAL_ROUTE_DIR)
	$(LAYOUT_ENV) EDIT_DEF=$< STAGE_DIR=$(METAL_ROUTE_DIR) CHANGED_NETS=$(METAL_EDIT_DIR)/reports/changed_nets.txt \
	  laypnr -exit flow/metal_route.tcl > $(METAL_ROUTE_DIR)/route.log 2>&1 \
	  || { tail -20 $(METAL_ROUTE_DIR)/route.log; exit 1; }
	python3 scripts/splice_nets $< $(METAL_ROUTE_DIR)/scratch.def $(METAL_EDIT_DIR)/reports/changed_nets.txt $@
	cat $(METAL_ROUTE_DIR)/reports/route_summary.txt

$(METAL_FINAL_DIR)/$(FLOW_DESIGN).def: $(METAL_ROUTE_DIR)/$(FLOW_DESIGN).def $(METAL_FINAL_DIR)/inputs.sha
	$(LAYOUT_ENV) ROUTED_DEF=$< STAGE_DIR=$(METAL_FINAL_DIR) START_DB=$(ECO_DIR)/$(FLOW_DESIGN).odb \
	  CHANGED_NETS=$(METAL_EDIT_DIR)/reports/changed_nets.txt \
	  laypnr -exit flow/metal_final.tcl > $(METAL_FINAL_DIR)/final.log 2>&1 \
	  || { tail -20 $(METAL_FINAL_DIR)/final.log; exit 1; }
	$(call check_log,$(METAL_FINAL_DIR)/final.log)
	cat $(METAL_FINAL_DIR)/reports/wns.txt $(METAL_FINAL_DIR)/reports/changed_paths.txt

$(METAL_FINAL_DIR)/$(FLOW_DESIGN).gds: $(METAL_FINAL_DIR)/$(FLOW_DESIGN).def flow/stream_gds.py
	DEF=$< GDS=$@ klayout -zz -r flow/stream_gds.py > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	tail -3 $(@D)/gds.log
