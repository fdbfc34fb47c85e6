# ============================================================================
# Makefile : Shavano-MIR build, checks and sign-off
# ============================================================================

DESIGN   := shavano_mir
BUILD    := build
CONFIG   := signoff/$(DESIGN)_1100.toml

# The configuration reads release 2.0's tree in the build folder; these
# make it judge the 768-context block of this checkout instead.
CHECKOUT := -D release=. -D src=.
THREADS  ?= 8
RTL      := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint bench bench-ci bench-ci-1k early ci signoff clean filter-rate filter-churn hold-census hold-census-bad derivative-drc-seeds derivative-drc-windows power-sources release-1.0 release-1.1 release-1.2 release-2.0 decap-cells decap-cells-bad \
        drc-seeds drc-windows drc-windows-bad timing-excerpt timing-excerpt-bad sram-clock-slew picture-units picture-clock-tree handoff \
        picture-metal-eco metal-records metal-drc-seeds metal-drc-windows

all: lint sim

# ----------------------------------------------------------------------------
# Tool recipes
# ----------------------------------------------------------------------------

include tools/sim.mk
include tools/flow.mk
include tools/handoff.mk
include tools/checks.mk
include tools/mutants.mk
include formal/mutants/mutants_pdr.mk
include scripts/measure_targets.mk
include scripts/pictures.mk
include scripts/grade_record.mk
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

# Sustained churn of specification 7.4, one long run a seed. Fails on any
# drop, and does so at 768 live entries (a listed miss in signoff/pending),
# so CI leaves it out and make signoff fails on it.
FILTER_CHURN_RUNS ?= 500
FILTER_CHURN_JOBS ?= 8

filter-churn:
	python3 model/filter/filter_rate.py --sustained --seed 1 --runs $(FILTER_CHURN_RUNS) --churn 40000 \
	  --gaps 4 --queries 0.3 --blocks 768 1024 --jobs $(FILTER_CHURN_JOBS)

# ----------------------------------------------------------------------------
# Hand-off views of this checkout's database
# ----------------------------------------------------------------------------

# The manifest names the layout run of the database: r76 for the
# derivative, r75 for the 768 block.
VIEW_RUN = $(if $(filter $(DESIGN)_1k,$(LEVEL)),r76,r75)

handoff: eco
	$(MAKE) --no-print-directory -j3 handoff-views HANDOFF_STAGE=$(ECO_DIR) HANDOFF_RUN=$(VIEW_RUN)

# ----------------------------------------------------------------------------
# Supply bumps of a level for its sign-off configuration
# ----------------------------------------------------------------------------

POWER_SOURCES := signoff/$(FLOW_DESIGN)_power.toml

power-sources: $(FINAL_DIR)/$(FLOW_DESIGN).def
	python3 scripts/power_sources $(FINAL_DIR)/reports/power_sources.toml $(FLOW_DESIGN) \
	  "make power-sources LEVEL=$(LEVEL)" > $(BUILD)/power_sources.toml
	mv $(BUILD)/power_sources.toml $(POWER_SOURCES)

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
# Releases 1.1 and 1.2: databases and views rebuilt from the release commits
# ----------------------------------------------------------------------------

# Each release is taken from its commit into build/release_<N>/src and built
# there by its own make files, with its hand-off views, and its routed DEF
# must match the committed checksum. The sources are taken again only when
# they differ from the commit, so a second call finds the stages up to date.
RELEASE_1_1        := 2c5d0f0
RELEASE_1_1_DIR    := $(BUILD)/release_1.1
RELEASE_1_1_CONFIG := signoff/$(DESIGN).toml
RELEASE_1_2        := bba3681
RELEASE_1_2_DIR    := $(BUILD)/release_1.2
METAL_CONFIG       := signoff/$(DESIGN)_metal_eco.toml

# The router repeats its result at eight threads only. DIE_HEIGHT and
# MIR_DESIGN_FILE are cleared because this checkout exports its own, which a
# release's make files would take. The sub-makes are called through
# variables, so that make -n prints the sign-off runs of the signoff target
# rather than starting them.
RELEASE_1_1_MAKE = env -u DIE_HEIGHT -u DESIGN_FILE -u LEVEL -u MIR_DESIGN_FILE $(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR)/src FLOW_THREADS=8
RELEASE_1_2_MAKE = env -u DIE_HEIGHT -u DESIGN_FILE -u LEVEL -u MIR_DESIGN_FILE $(MAKE) --no-print-directory -C $(RELEASE_1_2_DIR)/src FLOW_THREADS=8

release-1.1:
	python3 scripts/release_source $(RELEASE_1_1) $(RELEASE_1_1_DIR)/src design.json
	$(RELEASE_1_1_MAKE) eco handoff
	cd $(RELEASE_1_1_DIR)/build && sha256sum -c $(CURDIR)/views/$(DESIGN)/def.sha256
	@echo "release-1.1: the routed DEF matches the release"

# Release 1.2 builds release 1.1's database again in its own tree and makes
# the metal-only change on it, so both DEFs there are checked. Its design
# description is the patched copy of the sources, which the build writes.
#
# The final stage of release 1.2 copies the routed DEF with that file's
# date, which is older than the stage's stamp, so its own make files redo
# the stage and the views on every call. The build is therefore skipped
# while the sources and the built files still hash as in built.sha.
RELEASE_1_2_BUILT = $(RELEASE_1_2_DIR)/src.sha $(RELEASE_1_2_DIR)/design.json \
                    $(addprefix $(RELEASE_1_2_DIR)/build/,$(DESIGN)/eco/$(DESIGN).def $(DESIGN)_metal/synth/$(DESIGN).v \
                      $(DESIGN)_metal/final/$(DESIGN).def $(DESIGN)_metal/final/$(DESIGN).gds) \
                    $(RELEASE_1_2_DIR)/build/handoff/$(DESIGN)_metal/*.*

release-1.2:
	python3 scripts/release_source $(RELEASE_1_2) $(RELEASE_1_2_DIR)/src
	sha256sum --quiet -c $(RELEASE_1_2_DIR)/built.sha 2> /dev/null \
	  || $(RELEASE_1_2_MAKE) eco metal-source metal-synth metal-eco handoff
	python3 scripts/release_source $(RELEASE_1_2) $(RELEASE_1_2_DIR)/src build/$(DESIGN)_metal/src/design.json
	cd $(RELEASE_1_2_DIR)/build && sha256sum -c $(CURDIR)/views/$(DESIGN)/def.sha256 $(CURDIR)/views/$(DESIGN)_metal/def.sha256
	sha256sum $(RELEASE_1_2_BUILT) > $(RELEASE_1_2_DIR)/built.sha
	@echo "release-1.2: both routed DEFs match the releases"

# ----------------------------------------------------------------------------
# Release 2.0: database and views rebuilt from the release commit
# ----------------------------------------------------------------------------

# Release 2.0, the 1,100 MHz grade, is built in its tree by its own make
# files, whose grade target checks the routed DEF against the release's
# checksum and its pins against release 1.1's. The checksum is checked here
# once more against this checkout's copy of the views.
RELEASE_2_0        := 86fcf42
RELEASE_2_0_DIR    := $(BUILD)/release_2.0
RELEASE_2_0_CONFIG := signoff/$(DESIGN)_1100.toml
RELEASE_2_0_MAKE    = env -u DIE_HEIGHT -u DESIGN_FILE -u LEVEL -u MIR_DESIGN_FILE $(MAKE) --no-print-directory -C $(RELEASE_2_0_DIR)/src FLOW_THREADS=8

release-2.0:
	python3 scripts/release_source $(RELEASE_2_0) $(RELEASE_2_0_DIR)/src design.json
	$(RELEASE_2_0_MAKE) grade
	cd $(RELEASE_2_0_DIR)/build && sha256sum -c $(CURDIR)/views/$(DESIGN)_1100/def.sha256
	@echo "release-2.0: the routed DEF matches the release"

# ----------------------------------------------------------------------------
# Run records: timing excerpts of a sign-off run and layout pictures
# ----------------------------------------------------------------------------

TIMING_RUN     ?= r18
TIMING_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)
TIMING_BAD_DIR := $(BUILD)/checks/timing_excerpt_bad

timing-excerpt:
	scripts/timing_excerpt $(TIMING_SIGNOFF) runs/$(TIMING_RUN)_timing.rst $(TIMING_FLAGS)

# Slew and arrival at every SRAM clock pin of a sign-off run, at TT and SS
SRAM_SLEW_DIR := $(FLOW_CHECKS)/sram_clock_slew

sram-clock-slew:
	mkdir -p $(SRAM_SLEW_DIR)
	for corner in TT SS; do \
	  RUN=$(TIMING_SIGNOFF) CORNER=$$corner OUT=$(SRAM_SLEW_DIR)/$$corner.tsv \
	    openroad -no_init -no_splash -exit scripts/sram_clock_slew.tcl > $(SRAM_SLEW_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(SRAM_SLEW_DIR)/$$corner.log; exit 1; }; \
	  cat $(SRAM_SLEW_DIR)/$$corner.tsv; \
	done

# The excerpt must fail on a copy of the run without its FF hold rows.
timing-excerpt-bad:
	python3 tests/cases/bad_timing_run.py $(TIMING_SIGNOFF) $(TIMING_BAD_DIR)/run
	! scripts/timing_excerpt $(TIMING_BAD_DIR)/run $(TIMING_BAD_DIR)/bad_timing.rst 2> $(TIMING_BAD_DIR)/result.txt
	grep -q 'FAIL: .*func/FF/sta.tsv has no hold slack rows' $(TIMING_BAD_DIR)/result.txt
	rm -rf $(TIMING_BAD_DIR)/run
	@echo "timing-excerpt-bad: the missing hold rows failed"

# Hold cells of a level's layout by stage, end class and unit
hold-census:
	mkdir -p $(FLOW_CHECKS)
	python3 scripts/hold_census $(FLOW_BUILD) --out $(FLOW_CHECKS)/hold_census.txt

# The census must fail on a build folder without the routed stage.
hold-census-bad:
	rm -rf $(FLOW_CHECKS)/hold_census_bad && mkdir -p $(FLOW_CHECKS)/hold_census_bad
	cp -r $(FLOW_BUILD)/cts $(FLOW_BUILD)/global_route $(FLOW_CHECKS)/hold_census_bad/
	! python3 scripts/hold_census $(FLOW_CHECKS)/hold_census_bad 2> $(FLOW_CHECKS)/hold_census_bad.txt
	grep -q 'hold_census: .*route: expected one netlist, found 0' $(FLOW_CHECKS)/hold_census_bad.txt
	rm -rf $(FLOW_CHECKS)/hold_census_bad
	@echo "hold-census-bad: the missing stage failed"

# The committed pictures are release 1.1's, built by make release-1.1
PICTURE_DEF ?= $(RELEASE_1_1_DIR)/build/$(DESIGN)/eco/$(DESIGN).def

picture-units: $(PICTURE_DEF)
	scripts/picture_units $< runs/placement_units.png

picture-clock-tree: $(PICTURE_DEF)
	scripts/picture_clock_tree $< runs/clock_tree.png

# ----------------------------------------------------------------------------
# Further DRC windows
# ----------------------------------------------------------------------------

# Sign-off's DRC runs the deck on a fifth of the die's 10 um windows. Each
# seed draws another fifth of release 1.1's, in a run folder of its own, and
# drc-windows counts the windows that the runs checked together.
DRC_SEEDS ?= 1 2 3 4 5 6
DRC_RUNS  := $(BUILD)/signoff/$(DESIGN) $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_seed$(seed))

drc-seeds: release-1.1
	status=0; for seed in $(DRC_SEEDS); do \
	  signoff run $(RELEASE_1_1_CONFIG) --only drc --seed $$seed -j $(THREADS) --out $(BUILD)/signoff/drc_seed$$seed \
	    > $(BUILD)/signoff/drc_seed$$seed.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff/drc_seed$$seed.log; \
	done; exit $$status

drc-windows:
	python3 scripts/drc_windows $(DRC_RUNS)

# Release 1.2: the same, with the windows that the changed nets' wires cross
METAL_BASE_DIR  := $(RELEASE_1_2_DIR)/build/$(DESIGN)/eco
METAL_EDIT_DIR  := $(RELEASE_1_2_DIR)/build/$(DESIGN)_metal/edit
METAL_FINAL_DIR := $(RELEASE_1_2_DIR)/build/$(DESIGN)_metal/final
METAL_DRC_RUNS  := $(BUILD)/signoff/$(DESIGN)_metal_eco $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/metal_drc_seed$(seed))

metal-drc-seeds: release-1.2
	status=0; for seed in $(DRC_SEEDS); do \
	  signoff run $(METAL_CONFIG) --only drc --seed $$seed -j $(THREADS) --out $(BUILD)/signoff/metal_drc_seed$$seed \
	    > $(BUILD)/signoff/metal_drc_seed$$seed.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/signoff/metal_drc_seed$$seed.log; \
	done; exit $$status

metal-drc-windows:
	python3 scripts/drc_windows --wires $(METAL_FINAL_DIR)/$(DESIGN).def $(METAL_EDIT_DIR)/reports/changed_nets.txt \
	  $(METAL_DRC_RUNS)

# The derivative: the same on its routed database, counted with the windows
# of its full sign-off run
DERIVATIVE_DRC_RUNS  = $(BUILD)/signoff/$(DERIVATIVE) \
                       $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/$(DERIVATIVE)_drc_seed$(seed))

derivative-drc-seeds: derivative
	status=0; for seed in $(DRC_SEEDS); do \
	  $(DERIVATIVE_SIGNOFF) run $(DERIVATIVE_CONFIG) --only drc --seed $$seed -j $(THREADS) \
	    --out $(BUILD)/signoff/$(DERIVATIVE)_drc_seed$$seed > $(BUILD)/signoff/$(DERIVATIVE)_drc_seed$$seed.log 2>&1 \
	    || status=1; \
	  tail -1 $(BUILD)/signoff/$(DERIVATIVE)_drc_seed$$seed.log; \
	done; exit $$status

derivative-drc-windows:
	python3 scripts/drc_windows $(DERIVATIVE_DRC_RUNS)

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
	signoff run $(CONFIG) $(CHECKOUT) --only lock,design,bench --out $(BUILD)/signoff/bench

# From RTL freeze on, CI also holds the benches to their coverage bars, at
# both sizes.
bench-ci:
	signoff run $(CONFIG) $(CHECKOUT) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

bench-ci-1k:
	$(DERIVATIVE_SIGNOFF) run $(DERIVATIVE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci1k

# Another level is judged by its own configuration, into a folder of its
# own (early1k for shavano_mir_1k).
EARLY_CONFIG = $(if $(filter $(DESIGN),$(LEVEL)),$(CONFIG) $(CHECKOUT),signoff/$(LEVEL).toml)
EARLY_DIR    = $(BUILD)/signoff/early$(patsubst $(DESIGN)_%,%,$(filter-out $(DESIGN),$(LEVEL)))

early: $(FLOW_BUILD)/place/$(FLOW_DESIGN).def
	signoff run $(EARLY_CONFIG) --early $< --out $(EARLY_DIR)

# Both levels are built in this checkout, the 768 block (the 1,100 MHz
# grade) and the derivative with 1,024 contexts. Each is signed off in full,
# and each one's own checks then run even when a sign-off fails. Any failure
# fails the target. The targets of releases 1.0 to 3.0 above stay for their
# records and run at commit e2e616d, whose make signoff rebuilt them.
DERIVATIVE        := $(DESIGN)_1k
DERIVATIVE_CONFIG := signoff/$(DERIVATIVE).toml
DERIVATIVE_MAKE    = $(MAKE) --no-print-directory LEVEL=$(DERIVATIVE)

# This make file exports the 768 block's design description to every
# command, and the constraints read the core period from it, so each
# sign-off run of the derivative names its own. Without it the derivative
# was timed at 0.909 ns in run r67.
DERIVATIVE_SIGNOFF = MIR_DESIGN_FILE=designs/$(DERIVATIVE).json signoff

GRADE_CONFIG := signoff/$(DESIGN)_1100.toml

.PHONY: grade derivative

# Each level's routed DEF must match the checksum of its committed views.
grade:
	$(MAKE) --no-print-directory handoff
	cd $(BUILD) && sha256sum -c $(CURDIR)/views/$(DESIGN)_1100/def.sha256

derivative:
	$(DERIVATIVE_MAKE) handoff
	cd $(BUILD) && sha256sum -c $(CURDIR)/views/$(DERIVATIVE)/def.sha256

.NOTPARALLEL: signoff

signoff: grade derivative
	status=0; \
	signoff run $(GRADE_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN)_1100 || status=1; \
	$(DERIVATIVE_SIGNOFF) run $(DERIVATIVE_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(DERIVATIVE) || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan macro-vias measure-targets scan-sim xcheck || status=1; \
	$(DERIVATIVE_MAKE) -k check-floorplan macro-vias measure-targets scan-sim xcheck || status=1; \
	$(MAKE) --no-print-directory filter-churn || status=1; \
	exit $$status

ci:
	scripts/run_ci.sh

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------------
# Picture of the metal-only change
# ----------------------------------------------------------------------------

METAL_PICTURE_LIST := $(RELEASE_1_2_DIR)/picture.csv

picture-metal-eco: release-1.2
	cp $(RELEASE_1_2_DIR)/src/eco/owner_field_picture.csv $(METAL_PICTURE_LIST)
	grep -v '^eco_' $(METAL_EDIT_DIR)/reports/changed_nets.txt | grep -vxF -f $(METAL_EDIT_DIR)/reports/dangling_nets.txt \
	  | sed 's/^/net,/; s/$$/,net of release 1.1 routed again/' >> $(METAL_PICTURE_LIST)
	$(MAKE) --no-print-directory picture-eco ECO_PICTURE_DEF=$(METAL_FINAL_DIR)/$(DESIGN).def \
	  ECO_PICTURE_LIST=$(METAL_PICTURE_LIST) ECO_PICTURE=runs/metal_eco_zoom.png ECO_PICTURE_FLAGS=--zoom
	$(MAKE) --no-print-directory picture-eco ECO_PICTURE_DEF=$(METAL_FINAL_DIR)/$(DESIGN).def \
	  ECO_PICTURE_LIST=$(METAL_PICTURE_LIST) ECO_PICTURE=runs/metal_eco.png ECO_PICTURE_FLAGS=

# Records of the metal-only change: spare cells, mask layers, and hold and
# clock arrival at every port register against a sign-off run of release
# 1.1 (PORT_BASE_RUN, a sign-off run folder)
METAL_RECORD_RUN ?= r43
PORT_RECORD_RUN  ?= r44
PORT_BASE_RUN    ?= $(BUILD)/signoff/$(DESIGN)
PORT_NEW_RUN     ?= $(BUILD)/signoff/$(DESIGN)_metal_eco

metal-records: release-1.2
	python3 scripts/eco_record $(RELEASE_1_2_DIR)/src/eco/owner_field.changes $(METAL_BASE_DIR)/$(DESIGN).def \
	  $(METAL_FINAL_DIR)/$(DESIGN).def $(METAL_EDIT_DIR)/reports/changed_nets.txt runs/$(METAL_RECORD_RUN)_spare_cells.rst
	$(or $(PYTHON_EXE),python3) scripts/compare_masks $(METAL_BASE_DIR)/$(DESIGN).gds $(METAL_FINAL_DIR)/$(DESIGN).gds \
	  runs/$(METAL_RECORD_RUN)_masks.rst
	python3 scripts/port_registers $(PORT_BASE_RUN) $(PORT_NEW_RUN) runs/$(PORT_RECORD_RUN)_port_registers.csv \
	  runs/$(PORT_RECORD_RUN)_port_registers.rst
