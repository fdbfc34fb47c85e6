# ============================================================================
# Makefile : Shavano-MIR build, checks and sign-off
# ============================================================================

DESIGN   := shavano_mir
BUILD    := build
CONFIG   := signoff/$(DESIGN).toml
THREADS  ?= 8
RTL      := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint bench bench-ci early ci signoff clean filter-rate release-1.0 decap-cells decap-cells-bad drc-seeds drc-windows drc-windows-bad \
        timing-excerpt timing-excerpt-bad picture-units picture-clock-tree handoff metal-checks picture-metal-eco bench-metal-ci release-1.1-check metal-records metal-drc-seeds metal-drc-windows

all: lint sim

# ----------------------------------------------------------------------------
# Tool recipes
# ----------------------------------------------------------------------------

include tools/sim.mk
include tools/flow.mk
include tools/handoff.mk
include tools/checks.mk
include tools/metal_eco.mk
include scripts/measure_targets.mk
include scripts/pictures.mk
include model/model.mk

# ----------------------------------------------------------------------------
# RTL lint
# ----------------------------------------------------------------------------

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	  --top-module $(DESIGN) -Irtl $(RTL) tb/sram/*.sv tb/cells/*.sv \
	  2>&1 | tee $(BUILD)/lint.log
	! grep -q '%Error' $(BUILD)/lint.log

# ----------------------------------------------------------------------------
# Completion log drop rate
# ----------------------------------------------------------------------------

filter-rate:
	python3 model/filter/filter_rate.py

# ----------------------------------------------------------------------------
# Hand-off views of the signed-off and the ECO database
# ----------------------------------------------------------------------------

# Release 1.1 is the routed database of run r36, release 1.2 its metal-only
# change of run r43.
METAL_CONFIG := signoff/$(DESIGN)_metal_eco.toml
METAL_RUN    ?= r43

handoff: eco metal-eco metal-synth
	$(MAKE) --no-print-directory -j3 handoff-views HANDOFF_STAGE=$(ECO_DIR)
	$(MAKE) --no-print-directory -j3 handoff-views HANDOFF_STAGE=$(METAL_FINAL_DIR) HANDOFF_RUN=$(METAL_RUN)

# ----------------------------------------------------------------------------
# Decap cells: capacitance and leakage from the kit's netlists
# ----------------------------------------------------------------------------

decap-cells:
	scripts/decap_cells $(BUILD)/checks/decap_cells

decap-cells-bad:
	scripts/decap_cells $(BUILD)/checks/decap_cells_bad --self-test-bad

# ----------------------------------------------------------------------------
# Release 1.0: both databases rebuilt from the release commit
# ----------------------------------------------------------------------------

# The sources of release 1.0 are taken from its commit into the build folder
# and built there with their own make files. Both routed databases must match
# the DEF checksums of the release, and the outline and pins of the ECO
# database must match the committed frame that the frozen check of this
# release reads.
RELEASE_1_0     := 982ce61
RELEASE_1_0_DIR := $(BUILD)/release_1.0

release-1.0:
	rm -rf $(RELEASE_1_0_DIR)/src
	mkdir -p $(RELEASE_1_0_DIR)/src $(RELEASE_1_0_DIR)/build
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)/src
	ln -sfn $(realpath $(BUILD))/release_1.0/build $(RELEASE_1_0_DIR)/src/build
	$(MAKE) -C $(RELEASE_1_0_DIR)/src --no-print-directory eco epoch-eco FLOW_THREADS=8
	cd $(RELEASE_1_0_DIR)/src/build && sha256sum -c $(CURDIR)/views/release_1.0/def.sha256
	python3 scripts/frame_def $(RELEASE_1_0_DIR)/build/shavano_mir_eco/eco/$(DESIGN).def $(RELEASE_1_0_DIR)/frame.def
	cmp $(RELEASE_1_0_DIR)/frame.def views/release_1.0/$(DESIGN)_eco_frame.def
	@echo "release-1.0: both databases match the release"

# ----------------------------------------------------------------------------
# Release 1.1: its routed database against the release
# ----------------------------------------------------------------------------

# Release 1.2 is made on release 1.1's routed database, which must come out
# of the committed files bit-identical to run r36.
release-1.1-check: eco
	cd $(BUILD) && sha256sum -c $(CURDIR)/views/shavano_mir/def.sha256
	@echo "release-1.1-check: the routed DEF matches release 1.1"

# ----------------------------------------------------------------------------
# Run records: timing excerpts of a sign-off run and layout pictures
# ----------------------------------------------------------------------------

TIMING_RUN     ?= r18
TIMING_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
TIMING_BAD_DIR := $(BUILD)/checks/timing_excerpt_bad

timing-excerpt:
	scripts/timing_excerpt $(TIMING_SIGNOFF) runs/$(TIMING_RUN)_timing.rst $(TIMING_FLAGS)

# The excerpt must fail on a copy of the run without its FF hold rows.
timing-excerpt-bad:
	python3 tests/cases/bad_timing_run.py $(TIMING_SIGNOFF) $(TIMING_BAD_DIR)/run
	! scripts/timing_excerpt $(TIMING_BAD_DIR)/run $(TIMING_BAD_DIR)/bad_timing.rst 2> $(TIMING_BAD_DIR)/result.txt
	grep -q 'FAIL: .*func/FF/sta.tsv has no hold slack rows' $(TIMING_BAD_DIR)/result.txt
	rm -rf $(TIMING_BAD_DIR)/run
	@echo "timing-excerpt-bad: the missing hold rows failed"

PICTURE_DEF ?= $(ECO_DIR)/$(FLOW_DESIGN).def

picture-units: $(PICTURE_DEF)
	scripts/picture_units $< runs/placement_units.png

picture-clock-tree: $(PICTURE_DEF)
	scripts/picture_clock_tree $< runs/clock_tree.png

# ----------------------------------------------------------------------------
# Further DRC windows
# ----------------------------------------------------------------------------

# Sign-off's DRC runs the deck on a fifth of the die's 10 um windows. Each
# seed draws another fifth, in a run folder of its own, and drc-windows
# counts the windows that the runs checked together.
DRC_SEEDS ?= 1 2 3 4 5 6
DRC_RUNS  := $(BUILD)/signoff/$(DESIGN) $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_seed$(seed))

drc-seeds:
	status=0; for seed in $(DRC_SEEDS); do \
	  signoff run $(CONFIG) --only drc --seed $$seed -j $(THREADS) --out $(BUILD)/signoff/drc_seed$$seed \
	    > $(BUILD)/signoff/drc_seed$$seed.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff/drc_seed$$seed.log; \
	done; exit $$status

drc-windows:
	python3 scripts/drc_windows $(DRC_RUNS)

# Release 1.2: the same, with the windows that the changed nets' wires cross
METAL_DRC_RUNS := $(BUILD)/signoff/$(DESIGN)_metal_eco $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/metal_drc_seed$(seed))

metal-drc-seeds:
	status=0; for seed in $(DRC_SEEDS); do \
	  signoff run $(METAL_CONFIG) --only drc --seed $$seed -j $(THREADS) --out $(BUILD)/signoff/metal_drc_seed$$seed \
	    > $(BUILD)/signoff/metal_drc_seed$$seed.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff/metal_drc_seed$$seed.log; \
	done; exit $$status

metal-drc-windows:
	python3 scripts/drc_windows --wires $(METAL_FINAL_DIR)/$(DESIGN).def $(METAL_EDIT_DIR)/reports/changed_nets.txt \
	  $(METAL_DRC_RUNS)

# The count must fail on a copy of a run with one window clip taken away.
drc-windows-bad:
	rm -rf $(BUILD)/checks/drc_windows_bad && mkdir -p $(BUILD)/checks/drc_windows_bad/drc
	cp $(BUILD)/signoff/$(DESIGN)/report.json $(BUILD)/checks/drc_windows_bad/
	cp $(BUILD)/signoff/$(DESIGN)/drc/window*.gds $(BUILD)/checks/drc_windows_bad/drc/
	rm $(BUILD)/checks/drc_windows_bad/drc/window0.gds
	! python3 scripts/drc_windows $(BUILD)/checks/drc_windows_bad 2> $(BUILD)/checks/drc_windows_bad/result.txt
	grep -q 'FAIL drc_windows: .*172 clips' $(BUILD)/checks/drc_windows_bad/result.txt
	@echo "drc-windows-bad: the missing clip failed"

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# From RTL freeze on, CI also holds the benches to their coverage bars, on
# release 1.1's sources and on release 1.2's patched copy.
bench-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

bench-metal-ci: metal-source
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_metal

early: $(BUILD)/$(DESIGN)/place/$(DESIGN).def
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early

# The database is rebuilt to GDS through the routed repair stage, with its
# hand-off views. The full sign-off then runs, and the project's own checks
# run even when it fails; either failing fails the target.
signoff: handoff
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN) || status=1; \
	signoff run $(METAL_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN)_metal_eco || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan macro-vias measure-targets scan-sim xcheck || status=1; \
	$(MAKE) --no-print-directory -k metal-checks release-1.1-check || status=1; \
	exit $$status

# The project's own checks on release 1.2: port skew and the other targets
# on its routed database, scan shift on its netlist and the reset check on
# the patched RTL. Its floorplan and placement are those of release 1.1.
metal-checks: metal-eco
	$(MAKE) --no-print-directory -k measure-targets scan-sim xcheck CHECK_DIR=$(BUILD)/checks_metal \
	  MEASURE_DIR=$(BUILD)/checks_metal/measure MEASURE_DEF=$(METAL_FINAL_DIR)/$(DESIGN).def \
	  SCAN_NETLIST=$(METAL_FINAL_DIR)/$(DESIGN).v XCHECK_DESIGN=$(METAL_SRC)/design.json

ci:
	scripts/run_ci.sh

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Picture of the metal-only change
# ----------------------------------------------------------------------------

METAL_PICTURE_LIST := $(BUILD)/shavano_mir_metal/picture.csv

$(METAL_PICTURE_LIST): eco/owner_field_picture.csv $(METAL_FINAL_DIR)/$(DESIGN).def
	cp eco/owner_field_picture.csv $@
	grep -v '^eco_' $(METAL_EDIT_DIR)/reports/changed_nets.txt | grep -vxF -f $(METAL_EDIT_DIR)/reports/dangling_nets.txt \
	  | sed 's/^/net,/; s/$$/,net of release 1.1 routed again/' >> $@

picture-metal-eco: $(METAL_PICTURE_LIST)
	$(MAKE) --no-print-directory picture-eco ECO_PICTURE_DEF=$(METAL_FINAL_DIR)/$(DESIGN).def \
	  ECO_PICTURE_LIST=$(METAL_PICTURE_LIST) ECO_PICTURE=runs/metal_eco_zoom.png ECO_PICTURE_FLAGS=--zoom
	$(MAKE) --no-print-directory picture-eco ECO_PICTURE_DEF=$(METAL_FINAL_DIR)/$(DESIGN).def \
	  ECO_PICTURE_LIST=$(METAL_PICTURE_LIST) ECO_PICTURE=runs/metal_eco.png ECO_PICTURE_FLAGS=

# Records of the metal-only change: spare cells, mask layers, and hold and
# clock arrival at every port register against a sign-off run of release
# 1.1 (PORT_BASE_RUN, a sign-off run folder)
METAL_RECORD_RUN ?= $(METAL_RUN)
PORT_RECORD_RUN  ?= r44
PORT_BASE_RUN    ?= $(BUILD)/signoff/$(DESIGN)
PORT_NEW_RUN     ?= $(BUILD)/signoff/$(DESIGN)_metal_eco

metal-records: metal-eco
	python3 scripts/eco_record $(METAL_CHANGES) $(ECO_DIR)/$(DESIGN).def $(METAL_FINAL_DIR)/$(DESIGN).def \
	  $(METAL_EDIT_DIR)/reports/changed_nets.txt runs/$(METAL_RECORD_RUN)_spare_cells.rst
	$(or $(PYTHON_EXE),python3) scripts/compare_masks $(ECO_DIR)/$(DESIGN).gds $(METAL_FINAL_DIR)/$(DESIGN).gds \
	  runs/$(METAL_RECORD_RUN)_masks.rst
	python3 scripts/port_registers $(PORT_BASE_RUN) $(PORT_NEW_RUN) runs/$(PORT_RECORD_RUN)_port_registers.csv \
	  runs/$(PORT_RECORD_RUN)_port_registers.rst
