# ============================================================================
# Makefile : Shavano-MIR build, checks and sign-off
# ============================================================================

DESIGN   := shavano_mir
BUILD    := build
CONFIG   := signoff/$(DESIGN).toml
THREADS  ?= 8
RTL      := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint bench bench-ci early ci signoff clean filter-rate

all: lint sim

# ----------------------------------------------------------------------------
# Tool recipes
# ----------------------------------------------------------------------------

include tools/sim.mk
include tools/flow.mk
include tools/checks.mk
include scripts/measure_targets.mk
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
# Sign-off command
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# From RTL freeze on, CI also holds the benches to their coverage bars.
bench-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

early: $(BUILD)/$(DESIGN)/place/$(DESIGN).def
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early

# The level is rebuilt to GDS and through the routed repair stage first.
# The project's own checks run even when the sign-off command fails, and
# either failing fails the target.
signoff: eco
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan measure-targets scan-sim xcheck || status=1; \
	exit $$status

ci:
	scripts/run_ci.sh

clean:
	rm -rf $(BUILD)/*
