# ============================================================================
# flow.mk : synthesis, layout and equivalence with the team tools
# ============================================================================

# LEVEL picks the block: shavano_mir from design.json, or another top from
# its description under designs/, which names the level's settings file.
LEVEL ?= shavano_mir

FLOW_DESIGN      := $(LEVEL)
FLOW_DESIGN_FILE := $(if $(filter shavano_mir,$(LEVEL)),design.json,designs/$(LEVEL).json)
FLOW_BUILD       := build/$(FLOW_DESIGN)
FLOW_CHECKS      := build/checks$(if $(filter shavano_mir,$(LEVEL)),,/$(LEVEL))
FLOW_THREADS     ?= 8

flow_field = $(shell python3 -c "import json; d = json.load(open('$(FLOW_DESIGN_FILE)')); print($(1))")

ifeq ($(wildcard $(FLOW_DESIGN_FILE)),)
$(error no design description $(FLOW_DESIGN_FILE) for LEVEL=$(LEVEL))
endif
ifneq ($(call flow_field,d['top']),$(FLOW_DESIGN))
$(error $(FLOW_DESIGN_FILE) describes $(call flow_field,d['top']), not $(FLOW_DESIGN))
endif

FLOW_CONFIG  := $(call flow_field,d['flow']['config'])
FLOW_RTL     := $(call flow_field,' '.join(d['files']))
FLOW_DEFINES := $(call flow_field,' '.join(d.get('defines') or []))
FLOW_INC     := $(call flow_field,' '.join(d.get('inc') or []))
FLOW_HEADERS := $(wildcard $(addsuffix /*.svh,$(FLOW_INC)))

include $(FLOW_CONFIG)
include tools/layout_options.mk

# The settings files that the level's configuration includes
FLOW_SETTINGS := $(FLOW_CONFIG) $(shell sed -n 's/^include *//p' $(FLOW_CONFIG))

# The constraints read the core period from this file in every tool.
export MIR_DESIGN_FILE := $(FLOW_DESIGN_FILE)

FLOW_LIBS     = $(foreach vt,LVT RVT SLVT,\
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
                  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
FLOW_MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeram7_256x34,\
                    $(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

SYNTH_DIR     := $(FLOW_BUILD)/synth
FLOORPLAN_DIR := $(FLOW_BUILD)/floorplan
PLACE_DIR     := $(FLOW_BUILD)/place
CTS_DIR       := $(FLOW_BUILD)/cts
GRT_DIR       := $(FLOW_BUILD)/global_route
EQUIV_DIR     := $(FLOW_BUILD)/equiv
ROUTE_DIR     := $(FLOW_BUILD)/route
FINAL_DIR     := $(FLOW_BUILD)/final
ECO_DIR       := $(FLOW_BUILD)/eco
SIGNOFF_DIR   := build/signoff/$(if $(filter shavano_mir,$(LEVEL)),full,full_$(LEVEL))

# Parasitics from a sign-off run may be given to the ECO for each corner, such
# as ECO_SPEF_SLOW=build/signoff/full/parasitics/SS.spef. Without them the
# stage extracts its own.
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=

LAYOUT_ENV = FLOW_DIR=flow THREADS=$(FLOW_THREADS) HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)"

# A constraint that names nothing is only a warning to the timer, so the
# stage fails on it here.
define check_log
	@if grep -E 'STA-[0-9]+\] .*(not found|does nothing)' $(1); then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
endef

.PHONY: synth floorplan place cts global-route route finish gds eco layout-picture signoff-full \
        macro-vias clock-load-report clock-tree-report endpoint-report routed-endpoint-report \
        port-hold-report port-hold-report-bad leakage-report sram-hold-report \
        equiv picture check-floorplan check-floorplan-bad

synth: $(SYNTH_DIR)/$(FLOW_DESIGN).v
floorplan: $(FLOORPLAN_DIR)/$(FLOW_DESIGN).def
place: $(PLACE_DIR)/$(FLOW_DESIGN).def $(PLACE_DIR)/$(FLOW_DESIGN).png
cts: $(CTS_DIR)/$(FLOW_DESIGN).def
global-route: $(GRT_DIR)/$(FLOW_DESIGN).def
route: $(ROUTE_DIR)/$(FLOW_DESIGN).def
finish: $(FINAL_DIR)/$(FLOW_DESIGN).def
gds: $(FINAL_DIR)/$(FLOW_DESIGN).gds
eco: $(ECO_DIR)/$(FLOW_DESIGN).gds
layout-picture: $(ECO_DIR)/$(FLOW_DESIGN).png
equiv: $(EQUIV_DIR)/equiv.pass
picture: $(PLACE_DIR)/$(FLOW_DESIGN).png

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hashes of a stage's inputs and is rewritten only when one
# of them changes, because a fresh checkout gives every file a new date. The
# new copy takes the shell's process number, so that two make calls on one
# level do not write the same file.
define stamp_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# The constraints read the core period from the design description, whose
# bench keys do not touch the layout, so the stamps hold a copy of its clocks
# alone. Synthesis also takes its top, files, folders and defines.
FLOW_CLOCKS := $(FLOW_BUILD)/clocks.json
FLOW_SOURCE := $(FLOW_BUILD)/source.json
SDC_INPUTS  := $(SDC_FILE) constraints/core_period.tcl $(FLOW_CLOCKS)

$(FLOW_CLOCKS): $(FLOW_DESIGN_FILE) FORCE
	@mkdir -p $(@D)
	@python3 -c "import json;print(json.dumps(json.load(open('$(FLOW_DESIGN_FILE)'))['clocks'], indent=1))" > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FLOW_SOURCE): $(FLOW_DESIGN_FILE) FORCE
	@mkdir -p $(@D)
	@python3 -c "import json; d = json.load(open('$(FLOW_DESIGN_FILE)')); \
	  print(json.dumps({key: d.get(key) for key in ('top', 'files', 'inc', 'defines')}, indent=1))" > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# The stamp holds the RTL files and headers themselves.
$(SYNTH_DIR)/inputs.sha: $(FLOW_RTL) $(FLOW_HEADERS) $(FLOW_SOURCE) $(SDC_INPUTS) tools/synth.tcl FORCE
	$(stamp_inputs)

$(FLOORPLAN_DIR)/inputs.sha: $(FLOW_SETTINGS) flow/setup.tcl flow/floorplan.tcl flow/macros_$(MACRO_PLAN).tcl flow/scan_swap.tcl \
                            flow/pdn.tcl $(SDC_INPUTS) FORCE
	$(stamp_inputs)

$(PLACE_DIR)/inputs.sha: $(FLOW_SETTINGS) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/report_timing.tcl \
                        flow/picture.tcl $(SDC_INPUTS) FORCE
	$(stamp_inputs)

$(CTS_DIR)/inputs.sha: $(FLOW_SETTINGS) flow/setup.tcl flow/cts.tcl flow/scan_restitch.tcl flow/report_timing.tcl flow/report_clocks.tcl flow/report_clock_groups.tcl $(LAYOUT_OPTIONS) $(SDC_INPUTS) FORCE
	$(stamp_inputs)

$(GRT_DIR)/inputs.sha: $(FLOW_SETTINGS) flow/setup.tcl flow/global_route.tcl flow/vt_plan.tcl flow/report_timing.tcl flow/report_clock_groups.tcl $(LAYOUT_OPTIONS) $(SDC_INPUTS) FORCE
	$(stamp_inputs)

$(ROUTE_DIR)/inputs.sha: $(FLOW_SETTINGS) flow/setup.tcl flow/route.tcl flow/bumps.tcl flow/routed_repair.tcl $(LAYOUT_OPTIONS) flow/report_timing.tcl \
                        flow/report_clocks.tcl $(SDC_INPUTS) FORCE
	$(stamp_inputs)

$(FINAL_DIR)/inputs.sha: $(FLOW_SETTINGS) flow/setup.tcl flow/finish.tcl flow/bumps.tcl flow/report_timing.tcl \
                        flow/report_clocks.tcl $(SDC_INPUTS) FORCE
	$(stamp_inputs)

$(ECO_DIR)/inputs.sha: $(FLOW_SETTINGS) flow/setup.tcl flow/eco.tcl flow/routed_repair.tcl $(LAYOUT_OPTIONS) flow/report_timing.tcl \
                      $(SDC_INPUTS) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) FORCE
	$(stamp_inputs)

$(EQUIV_DIR)/inputs.sha: $(FLOW_RTL) $(FLOW_HEADERS) $(FLOW_SOURCE) tools/flow.mk tools/remove_ports.py FORCE
	$(stamp_inputs)

FORCE:

# ============================================================================
# Synthesis
# ============================================================================

# The file list holds the include folders and defines ahead of the files.
$(SYNTH_DIR)/$(FLOW_DESIGN).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	printf '%s\n' $(addprefix +incdir+,$(FLOW_INC)) $(addprefix +define+,$(FLOW_DEFINES)) $(FLOW_RTL) > $(SYNTH_DIR)/rtl.f
	gatesyn tools/synth.tcl $(FLOW_DESIGN) $(SYNTH_DIR)/rtl.f $(SDC_FILE) $(SYNTH_DIR) $(FLOW_THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep 'SDC-002' $(SYNTH_DIR)/synth.log; then \
	  rm -f $@; echo "$(SYNTH_DIR)/synth.log: a constraint did not run"; exit 1; fi
	cat $(SYNTH_DIR)/synth_report.txt
	python3 scripts/synth_units $@ > $(SYNTH_DIR)/units.txt || { cat $(SYNTH_DIR)/units.txt; rm -f $@; exit 1; }
	cat $(SYNTH_DIR)/units.txt

# ============================================================================
# Floorplan, scan swap and power grid
# ============================================================================

$(FLOORPLAN_DIR)/$(FLOW_DESIGN).def: $(SYNTH_DIR)/$(FLOW_DESIGN).v $(FLOORPLAN_DIR)/inputs.sha
	$(LAYOUT_ENV) NETLIST=$< STAGE_DIR=$(FLOORPLAN_DIR) \
	  laypnr -exit flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	  || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	$(call check_log,$(FLOORPLAN_DIR)/floorplan.log)
	grep -A4 '^outline' $(FLOORPLAN_DIR)/floorplan.log

# Every SRAM supply pin joined to the macro grid at the strap pitch
macro-vias: $(FLOORPLAN_DIR)/$(FLOW_DESIGN).def
	$(LAYOUT_ENV) STAGE_DIR=$(FLOORPLAN_DIR) laypnr -exit flow/report_macro_vias.tcl \
	  > $(FLOORPLAN_DIR)/macro_vias.log 2>&1 || { tail -20 $(FLOORPLAN_DIR)/macro_vias.log; exit 1; }
	tail -4 $(FLOORPLAN_DIR)/reports/macro_vias.txt

# ============================================================================
# Placement
# ============================================================================

$(PLACE_DIR)/$(FLOW_DESIGN).def: $(FLOORPLAN_DIR)/$(FLOW_DESIGN).def $(PLACE_DIR)/inputs.sha
	$(LAYOUT_ENV) PREVIOUS_STAGE=$(FLOORPLAN_DIR)/$(FLOW_DESIGN).odb STAGE_DIR=$(PLACE_DIR) \
	  laypnr -exit flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	$(call check_log,$(PLACE_DIR)/place.log)
	cat $(PLACE_DIR)/reports/wns.txt $(PLACE_DIR)/reports/slack_by_unit.txt $(PLACE_DIR)/reports/slack_by_class.txt

# ============================================================================
# Clock tree
# ============================================================================

$(CTS_DIR)/$(FLOW_DESIGN).def: $(PLACE_DIR)/$(FLOW_DESIGN).def $(CTS_DIR)/inputs.sha
	$(LAYOUT_ENV) PREVIOUS_STAGE=$(PLACE_DIR)/$(FLOW_DESIGN).odb STAGE_DIR=$(CTS_DIR) \
	  laypnr -exit flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	  || { tail -20 $(CTS_DIR)/cts.log; exit 1; }
	$(call check_log,$(CTS_DIR)/cts.log)
	cat $(CTS_DIR)/reports/wns.txt $(CTS_DIR)/reports/slack_by_unit.txt

# Depth, cells, insertion, skew, wire layers and power of both trees at a
# stage after the tree (CLOCK_REPORT_STAGE)
CLOCK_REPORT_STAGE ?= $(ECO_DIR)

clock-tree-report:
	$(LAYOUT_ENV) STAGE_DIR=$(CLOCK_REPORT_STAGE) laypnr -exit flow/report_clock_tree.tcl \
	  > $(CLOCK_REPORT_STAGE)/clock_tree.log 2>&1 || { tail -20 $(CLOCK_REPORT_STAGE)/clock_tree.log; exit 1; }
	cat $(CLOCK_REPORT_STAGE)/reports/clock_tree.txt

# Clock sinks and the capacitance of the clock nets at placement, by which
# the decap target of one level scales to another
clock-load-report: $(PLACE_DIR)/$(FLOW_DESIGN).def
	$(LAYOUT_ENV) STAGE_DIR=$(PLACE_DIR) laypnr -exit flow/report_clock_load.tcl \
	  > $(PLACE_DIR)/clock_load.log 2>&1 || { tail -20 $(PLACE_DIR)/clock_load.log; exit 1; }
	grep -q '^report_clock_load: done' $(PLACE_DIR)/clock_load.log
	cat $(PLACE_DIR)/reports/clock_load.txt

# Cells by threshold and leakage at SS, TT and FF of a stage (LEAKAGE_STAGE)
LEAKAGE_STAGE ?= $(GRT_DIR)

leakage-report:
	$(LAYOUT_ENV) STAGE_DIR=$(LEAKAGE_STAGE) REPORT_DIR=$(LEAKAGE_STAGE)/reports \
	  laypnr -exit flow/report_leakage.tcl > $(LEAKAGE_STAGE)/leakage.log 2>&1 \
	  || { tail -20 $(LEAKAGE_STAGE)/leakage.log; exit 1; }
	grep -q '^report_leakage: done' $(LEAKAGE_STAGE)/leakage.log
	cat $(LEAKAGE_STAGE)/reports/leakage.txt

# Hold delay on the SRAM inputs of a routed stage by bank group, beside the
# pins' setup at SS (SRAM_HOLD_STAGE)
SRAM_HOLD_STAGE ?= $(ECO_DIR)

sram-hold-report:
	$(LAYOUT_ENV) STAGE_DIR=$(SRAM_HOLD_STAGE) REPORT_DIR=$(SRAM_HOLD_STAGE)/reports \
	  laypnr -exit flow/report_sram_hold.tcl > $(SRAM_HOLD_STAGE)/sram_hold.log 2>&1 \
	  || { tail -20 $(SRAM_HOLD_STAGE)/sram_hold.log; exit 1; }
	grep -q '^report_sram_hold: done' $(SRAM_HOLD_STAGE)/sram_hold.log
	cat $(SRAM_HOLD_STAGE)/reports/sram_hold.txt

# ============================================================================
# Global routing
# ============================================================================

$(GRT_DIR)/$(FLOW_DESIGN).def: $(CTS_DIR)/$(FLOW_DESIGN).def $(GRT_DIR)/inputs.sha
	$(LAYOUT_ENV) PREVIOUS_STAGE=$(CTS_DIR)/$(FLOW_DESIGN).odb STAGE_DIR=$(GRT_DIR) \
	  laypnr -exit flow/global_route.tcl > $(GRT_DIR)/global_route.log 2>&1 \
	  || { tail -20 $(GRT_DIR)/global_route.log; exit 1; }
	$(call check_log,$(GRT_DIR)/global_route.log)
	cat $(GRT_DIR)/reports/wns.txt $(GRT_DIR)/reports/slack_by_unit.txt

# Every endpoint's worst path at global route and the worst setup paths in
# full, for the run records
ENDPOINT_DIR   := $(GRT_DIR)/reports/endpoints
ENDPOINT_PATHS ?= 50

$(ENDPOINT_DIR)/endpoints.tsv: $(GRT_DIR)/$(FLOW_DESIGN).def flow/report_endpoints.tcl flow/setup.tcl $(SDC_INPUTS)
	$(LAYOUT_ENV) STAGE_DIR=$(GRT_DIR) REPORT_DIR=$(ENDPOINT_DIR) PATH_COUNT=$(ENDPOINT_PATHS) ENDPOINT_PARASITICS=global_route \
	  laypnr -exit flow/report_endpoints.tcl > $(GRT_DIR)/endpoints.log 2>&1 \
	  || { rm -f $@; tail -20 $(GRT_DIR)/endpoints.log; exit 1; }
	$(call check_log,$(GRT_DIR)/endpoints.log)
	grep -q '^report_endpoints: done' $(GRT_DIR)/endpoints.log || { rm -f $@; exit 1; }

endpoint-report: $(ENDPOINT_DIR)/endpoints.tsv

# The same tables of the ECO stage on extracted parasitics, for the flow's
# side of the correlation with sign-off
ROUTED_ENDPOINT_DIR := $(ECO_DIR)/reports/endpoints

$(ROUTED_ENDPOINT_DIR)/endpoints.tsv: $(ECO_DIR)/$(FLOW_DESIGN).def flow/report_endpoints.tcl flow/setup.tcl $(SDC_INPUTS)
	$(LAYOUT_ENV) STAGE_DIR=$(ECO_DIR) REPORT_DIR=$(ROUTED_ENDPOINT_DIR) PATH_COUNT=$(ENDPOINT_PATHS) ENDPOINT_PARASITICS=extracted \
	  laypnr -exit flow/report_endpoints.tcl > $(ECO_DIR)/endpoints.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_DIR)/endpoints.log; exit 1; }
	$(call check_log,$(ECO_DIR)/endpoints.log)
	grep -q '^report_endpoints: done' $(ECO_DIR)/endpoints.log || { rm -f $@; exit 1; }

routed-endpoint-report: $(ROUTED_ENDPOINT_DIR)/endpoints.tsv

# Port timing of a routed database, read only, once with the constraints read
# before the parasitics as the stages did up to release 2.0 and once as they
# read them now, beside a sign-off run of the same database
PORT_HOLD_STAGE   ?= build/release_2.0/build/shavano_mir/eco
PORT_HOLD_SIGNOFF ?= build/signoff/shavano_mir_1100
PORT_HOLD_DIR     ?= $(FLOW_BUILD)/port_hold
PORT_HOLD_PATHS   ?= lrx_flit[105] ltx_ack_seq[7]
PORT_HOLD_TABLE    = python3 scripts/port_hold --stage $(PORT_HOLD_STAGE) --signoff $(PORT_HOLD_SIGNOFF)

port-hold-report:
	for reading in old new; do \
	  mkdir -p $(PORT_HOLD_DIR)/$$reading; \
	  $(LAYOUT_ENV) STAGE_DIR=$(PORT_HOLD_STAGE) REPORT_DIR=$(PORT_HOLD_DIR)/$$reading PORT_READING=$$reading \
	    PORT_PATHS='$(PORT_HOLD_PATHS)' laypnr -exit flow/report_port_hold.tcl > $(PORT_HOLD_DIR)/$$reading.log 2>&1 \
	    || { tail -20 $(PORT_HOLD_DIR)/$$reading.log; exit 1; }; \
	  grep -q "^report_port_hold: $$reading done" $(PORT_HOLD_DIR)/$$reading.log || exit 1; \
	done
	$(call check_log,$(PORT_HOLD_DIR)/old.log)
	$(call check_log,$(PORT_HOLD_DIR)/new.log)
	$(PORT_HOLD_TABLE) --old $(PORT_HOLD_DIR)/old --new $(PORT_HOLD_DIR)/new --output $(PORT_HOLD_DIR)/port_hold.rst

# The table must fail on a new reading whose endpoint table was cut short in
# the middle of a line, and on one that took the old reading's reference.
port-hold-report-bad:
	rm -rf $(PORT_HOLD_DIR)/bad && mkdir -p $(PORT_HOLD_DIR)/bad/cut $(PORT_HOLD_DIR)/bad/early
	cp $(PORT_HOLD_DIR)/new/* $(PORT_HOLD_DIR)/bad/cut/
	head -c 300000 $(PORT_HOLD_DIR)/new/ports.tsv > $(PORT_HOLD_DIR)/bad/cut/ports.tsv
	cp $(PORT_HOLD_DIR)/old/* $(PORT_HOLD_DIR)/bad/early/
	for case in cut early; do \
	  ! $(PORT_HOLD_TABLE) --old $(PORT_HOLD_DIR)/old --new $(PORT_HOLD_DIR)/bad/$$case \
	    --output $(PORT_HOLD_DIR)/bad/$$case.rst 2> $(PORT_HOLD_DIR)/bad/$$case.txt || exit 1; \
	  cat $(PORT_HOLD_DIR)/bad/$$case.txt; \
	done
	grep -q 'port_hold: FAIL: .*ports.tsv:[0-9]*: line cut short' $(PORT_HOLD_DIR)/bad/cut.txt
	grep -q 'port_hold: FAIL: the new reading fails the port reference check' $(PORT_HOLD_DIR)/bad/early.txt
	@echo "port-hold-report-bad: the cut table and the early reference failed"

# ============================================================================
# Detailed routing, repair on routed wires and antenna check
# ============================================================================

$(ROUTE_DIR)/$(FLOW_DESIGN).def: $(GRT_DIR)/$(FLOW_DESIGN).def $(ROUTE_DIR)/inputs.sha
	$(LAYOUT_ENV) PREVIOUS_STAGE=$(GRT_DIR)/$(FLOW_DESIGN).odb STAGE_DIR=$(ROUTE_DIR) \
	  laypnr -exit flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	$(call check_log,$(ROUTE_DIR)/route.log)
	cat $(ROUTE_DIR)/reports/wns.txt $(ROUTE_DIR)/reports/slack_by_unit.txt $(ROUTE_DIR)/reports/clocks.txt
	@echo "router violations $$(grep -c 'violation type' $(ROUTE_DIR)/reports/route_drc.rpt)"

# ============================================================================
# Fill, final database and sign-off reports
# ============================================================================

$(FINAL_DIR)/$(FLOW_DESIGN).def: $(ROUTE_DIR)/$(FLOW_DESIGN).def $(FINAL_DIR)/inputs.sha
	$(LAYOUT_ENV) PREVIOUS_STAGE=$(ROUTE_DIR)/$(FLOW_DESIGN).odb STAGE_DIR=$(FINAL_DIR) \
	  laypnr -exit flow/finish.tcl > $(FINAL_DIR)/finish.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/finish.log; exit 1; }
	$(call check_log,$(FINAL_DIR)/finish.log)
	cat $(FINAL_DIR)/reports/wns.txt $(FINAL_DIR)/reports/clocks.txt
	grep -E 'PSM-|bumps on' $(FINAL_DIR)/finish.log

# ============================================================================
# Timing ECO on the final database
# ============================================================================

$(ECO_DIR)/$(FLOW_DESIGN).def: $(FINAL_DIR)/$(FLOW_DESIGN).def $(ECO_DIR)/inputs.sha
	$(LAYOUT_ENV) PREVIOUS_STAGE=$(FINAL_DIR)/$(FLOW_DESIGN).odb STAGE_DIR=$(ECO_DIR) \
	  SPEF_SLOW=$(ECO_SPEF_SLOW) SPEF_FAST=$(ECO_SPEF_FAST) \
	  laypnr -exit flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	$(call check_log,$(ECO_DIR)/eco.log)
	cp $(ECO_DIR)/reports/eco_summary.txt $(ECO_DIR)/reports/eco_summary_round1.txt
	for round in $$(seq 2 $(ECO_ROUNDS)); do \
	  awk -v margin=$(HOLD_SLACK_MARGIN) '/^end/ { exit !($$3 < 0 || $$7 < margin) }' \
	    $(ECO_DIR)/reports/eco_summary.txt || break; \
	  $(LAYOUT_ENV) PREVIOUS_STAGE=$(ECO_DIR)/$(FLOW_DESIGN).odb STAGE_DIR=$(ECO_DIR) SPEF_SLOW= SPEF_FAST= \
	    laypnr -exit flow/eco.tcl > $(ECO_DIR)/eco_round$$round.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco_round$$round.log; exit 1; }; \
	  cp $(ECO_DIR)/reports/eco_summary.txt $(ECO_DIR)/reports/eco_summary_round$$round.txt; \
	done
	cat $(ECO_DIR)/reports/eco_summary_round*.txt $(ECO_DIR)/reports/wns.txt

# ============================================================================
# GDS merge and layout picture
# ============================================================================

$(FLOW_BUILD)/%/$(FLOW_DESIGN).gds: $(FLOW_BUILD)/%/$(FLOW_DESIGN).def flow/stream_gds.py
	DEF=$< GDS=$@ klayout -zz -r flow/stream_gds.py > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	tail -3 $(@D)/gds.log

$(ECO_DIR)/$(FLOW_DESIGN).png: $(ECO_DIR)/$(FLOW_DESIGN).def flow/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/layout_picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/picture.log; exit 1; }

# ============================================================================
# Full sign-off
# ============================================================================

# One run takes up to 36 GB, so nothing else heavy may run beside it.
signoff-full: $(FINAL_DIR)/$(FLOW_DESIGN).gds
	signoff run signoff/$(FLOW_DESIGN).toml -j 8 --out $(SIGNOFF_DIR) > $(FLOW_BUILD)/signoff_full.log 2>&1; \
	  status=$$?; tail -5 $(FLOW_BUILD)/signoff_full.log; exit $$status

$(PLACE_DIR)/$(FLOW_DESIGN).png: $(PLACE_DIR)/$(FLOW_DESIGN).def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }

# ============================================================================
# Equivalence of the placed netlist and the RTL
# ============================================================================

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down. Scan is held
# off and the scan outputs, which the RTL ties low, are left out of both.
EQUIV_REAL = $(realpath $(FLOW_BUILD))/equiv

# Registers are compared in settled mode, because synthesis drops unread
# register bits (spare fields of the capture beat, for one), which then have
# no partner. Where the reference holds x (the findings list each one),
# dont_care may be given instead.
EQUIV_GOLDEN_X ?= free

$(EQUIV_DIR)/equiv.pass: $(PLACE_DIR)/$(FLOW_DESIGN).def $(EQUIV_DIR)/inputs.sha
	rm -rf $(EQUIV_REAL)/in $(EQUIV_DIR)/equiv.pass
	mkdir -p $(EQUIV_REAL)/in
	gatesyn ref --top $(FLOW_DESIGN) $(foreach lib,$(FLOW_LIBS) $(FLOW_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_REAL)/in/findings.txt \
	  $(addprefix -I ,$(FLOW_INC)) $(addprefix -D ,$(FLOW_DEFINES)) \
	  -o $(EQUIV_REAL)/in/ref.v $(FLOW_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/remove_ports.py $(PLACE_DIR)/$(FLOW_DESIGN).v $(EQUIV_REAL)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_REAL)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(FLOW_DESIGN)'"; \
	  echo "verilog_design2_top: '$(FLOW_DESIGN)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(FLOW_LIBS) $(FLOW_MACRO_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: settled"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [core_clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_REAL)/job.yaml
	cd $(EQUIV_REAL) && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -30 eqcheck.out; exit 1; }
	tail -5 $(EQUIV_DIR)/eqcheck.out
	touch $@

# ============================================================================
# Floorplan check
# ============================================================================

check-floorplan: $(PLACE_DIR)/$(FLOW_DESIGN).def
	openroad -no_init -no_splash -exit -python scripts/check_floorplan --config $(FLOW_CONFIG) \
	  $(FLOORPLAN_DIR)/$(FLOW_DESIGN).def $(PLACE_DIR)/$(FLOW_DESIGN).def

# The check must fail, not crash, on a copy of the layout with known faults.
check-floorplan-bad: $(PLACE_DIR)/$(FLOW_DESIGN).def
	python3 tests/cases/bad_floorplan.py $< $(PLACE_DIR)/bad.def
	openroad -no_init -no_splash -exit -python scripts/check_floorplan --config $(FLOW_CONFIG) \
	  $(FLOORPLAN_DIR)/$(FLOW_DESIGN).def $(PLACE_DIR)/bad.def \
	  > $(PLACE_DIR)/bad_floorplan.txt; status=$$?; rm -f $(PLACE_DIR)/bad.def; cat $(PLACE_DIR)/bad_floorplan.txt; \
	  if [ $$status -ne 1 ]; then echo "check_floorplan ended with $$status on a bad layout"; exit 1; fi; \
	  for item in macros/clock_pins macros/tracks notch/cells scan/links; do \
	    grep -q "^FAIL  $$item " $(PLACE_DIR)/bad_floorplan.txt || { echo "check_floorplan missed the planted fault in $$item"; exit 1; }; \
	  done

# ============================================================================
# Hold correlation
# ============================================================================

# Hold at FF of the routed database, once on the flow's own extraction and
# once on sign-off's parasitics, with the same timer and constraints.
HOLD_CORRELATION_SPEF ?= build/signoff/$(FLOW_DESIGN)/parasitics
HOLD_CORRELATION_PINS ?=
HOLD_CORRELATION_DIR  ?= $(FLOW_CHECKS)/hold_correlation
HOLD_CORRELATION_BAD  := $(FLOW_CHECKS)/hold_correlation_bad

.PHONY: hold-correlation hold-correlation-bad

hold-correlation:
	mkdir -p $(HOLD_CORRELATION_DIR)
	test -f $(HOLD_CORRELATION_SPEF)/FF.spef || { echo "no sign-off parasitics in $(HOLD_CORRELATION_SPEF)"; exit 1; }
	for source in flow signoff; do \
	  spef=$$(test $$source = signoff && echo $(HOLD_CORRELATION_SPEF)); \
	  $(LAYOUT_ENV) PREVIOUS_STAGE=$(ECO_DIR)/$(FLOW_DESIGN).odb SIGNOFF_PARASITICS=$$spef \
	    CORRELATION_PINS='$(HOLD_CORRELATION_PINS)' \
	    laypnr -exit flow/hold_correlation.tcl > $(HOLD_CORRELATION_DIR)/$$source.log 2>&1 \
	    || { tail -20 $(HOLD_CORRELATION_DIR)/$$source.log; exit 1; }; \
	  grep -q '^worst slack min' $(HOLD_CORRELATION_DIR)/$$source.log \
	    || { echo "no worst hold slack in $$source.log"; exit 1; }; \
	done
	grep -H '^worst slack min' $(HOLD_CORRELATION_DIR)/flow.log $(HOLD_CORRELATION_DIR)/signoff.log

# The comparison must fail on sign-off parasitics cut off part way.
hold-correlation-bad:
	rm -rf $(HOLD_CORRELATION_BAD) && mkdir -p $(HOLD_CORRELATION_BAD)/spef
	head -c 200000 $(HOLD_CORRELATION_SPEF)/FF.spef > $(HOLD_CORRELATION_BAD)/spef/FF.spef
	cp $(HOLD_CORRELATION_SPEF)/SS.spef $(HOLD_CORRELATION_BAD)/spef/
	! $(MAKE) --no-print-directory hold-correlation HOLD_CORRELATION_SPEF=$(HOLD_CORRELATION_BAD)/spef \
	    HOLD_CORRELATION_DIR=$(HOLD_CORRELATION_BAD) > $(HOLD_CORRELATION_BAD)/result.txt 2>&1
	grep -q 'STA-1670' $(HOLD_CORRELATION_BAD)/signoff.log
	@echo "hold-correlation-bad: the cut-off parasitics failed"
