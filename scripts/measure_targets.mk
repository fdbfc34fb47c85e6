# ============================================================================
# measure_targets.mk : utilization, SLVT share and port clock skew
# ============================================================================

MEASURE_DEF     ?= $(firstword $(wildcard $(foreach stage,eco final route global_route cts,\
                     $(FLOW_BUILD)/$(stage)/$(FLOW_DESIGN).def)))
MEASURE_START   ?= $(FLOW_BUILD)/floorplan/$(FLOW_DESIGN).def
MEASURE_DIR     ?= $(FLOW_CHECKS)/measure
MEASURE_BAD_DIR := $(FLOW_CHECKS)/measure_bad
MEASURE_THREADS ?= 4
MEASURE_TIMEOUT ?= 1800

MEASURE = THREADS=$(MEASURE_THREADS) timeout $(MEASURE_TIMEOUT) \
          openroad -python -no_init -no_splash -exit scripts/measure_targets

# The timer's own warnings stay in the log. The figures are printed from the
# line that names the layout, and a run that dies before it, or runs out of
# time, still ends in a FAIL line.
define measure_run
	mkdir -p $(2)
	$(MEASURE) $(1) --start $(3) > $(2)/measure.log 2>&1; \
	  status=$$?; sed -n '/^layout /,$$p' $(2)/measure.log > $(2)/result.txt; \
	  if ! grep -q '^\(PASS\|FAIL\) measure_targets' $(2)/result.txt; then \
	    grep '^FAIL measure_targets' $(2)/measure.log >> $(2)/result.txt \
	      || { tail -20 $(2)/measure.log; echo "FAIL measure_targets: ended with $$status and no verdict" >> $(2)/result.txt; }; \
	  fi; \
	  cat $(2)/result.txt; echo "exit $$status" >> $(2)/result.txt
endef

.PHONY: measure-targets measure-targets-bad

measure-targets:
	@test -n "$(MEASURE_DEF)" || { echo "FAIL measure_targets: no layout after the clock tree under $(FLOW_BUILD)"; exit 1; }
	$(call measure_run,$(MEASURE_DEF),$(MEASURE_DIR),$(MEASURE_START))
	grep -q '^exit 0$$' $(MEASURE_DIR)/result.txt

# The check must fail, not crash, on a copy of the layout that misses every
# target.
measure-targets-bad:
	@test -n "$(MEASURE_DEF)" || { echo "FAIL measure_targets: no layout after the clock tree under $(FLOW_BUILD)"; exit 1; }
	mkdir -p $(MEASURE_BAD_DIR)
	python3 tests/cases/bad_measure_def.py $(MEASURE_DEF) $(MEASURE_BAD_DIR)/bad.def
	$(call measure_run,$(MEASURE_BAD_DIR)/bad.def,$(MEASURE_BAD_DIR),$(MEASURE_BAD_DIR)/bad.def)
	rm -f $(MEASURE_BAD_DIR)/bad.def
	@for item in start_utilization slvt_share port_skew/core_clk/slow; do \
	  grep -q "^$$item .*FAIL$$" $(MEASURE_BAD_DIR)/result.txt \
	    || { echo "measure_targets missed the planted fault in $$item"; exit 1; }; \
	done
	grep -q '^exit 1$$' $(MEASURE_BAD_DIR)/result.txt
	@echo "measure-targets-bad: every planted fault failed"
