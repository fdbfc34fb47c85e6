# ============================================================================
# checks.mk : scan shift and reset checks in the Poppy simulator
# ============================================================================

CHECK_DIR     ?= $(FLOW_CHECKS)
CHECK_THREADS ?= 4

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad

# ============================================================================
# Scan shift on the newest layout netlist
# ============================================================================

SCAN_NETLIST ?= $(firstword $(wildcard $(foreach stage,eco final route global_route cts place,\
                  $(FLOW_BUILD)/$(stage)/$(FLOW_DESIGN).v)))
SCAN_DIR     := $(CHECK_DIR)/scan
SCAN_BAD_DIR := $(CHECK_DIR)/scan_bad

# The cell models carry specify blocks with zero delays, which are left out.
scan_sim_command = poppy sim -f $(1)/files.f --top tb_scan_shift -nospecify --timescale 1ns/1ps \
                   --threads $(CHECK_THREADS) --cache $(1)/cache --seed 1

define need_scan_netlist
	@test -n "$(SCAN_NETLIST)" || { echo "FAIL scan_sim: no layout netlist under $(FLOW_BUILD)"; exit 1; }
endef

scan-sim:
	$(need_scan_netlist)
	python3 scripts/scan_sim $(SCAN_NETLIST) $(SCAN_DIR) -- $(call scan_sim_command,$(SCAN_DIR))

# The check must fail, not crash, on a copy of the netlist with known faults.
scan-sim-bad:
	$(need_scan_netlist)
	mkdir -p $(SCAN_BAD_DIR)
	python3 tests/cases/bad_scan_netlist.py $(SCAN_NETLIST) $(SCAN_BAD_DIR)/bad.v
	python3 scripts/scan_sim $(SCAN_BAD_DIR)/bad.v $(SCAN_BAD_DIR) -- $(call scan_sim_command,$(SCAN_BAD_DIR)) \
	  > $(SCAN_BAD_DIR)/result.txt; \
	  status=$$?; cat $(SCAN_BAD_DIR)/result.txt; rm -f $(SCAN_BAD_DIR)/bad.v; \
	  if [ $$status -ne 1 ] || ! grep -q 'core chains range' $(SCAN_BAD_DIR)/result.txt \
	     || ! grep -q 'scan flops on no chain' $(SCAN_BAD_DIR)/result.txt \
	     || ! grep -q 'chain 5: pattern not seen' $(SCAN_BAD_DIR)/result.txt; then \
	    echo "scan_sim ended with $$status and missed a planted fault"; exit 1; fi; \
	  echo "scan-sim-bad: every planted fault failed"

# ============================================================================
# Unknown control outputs after reset, on the RTL
# ============================================================================

XCHECK_DIR         := $(CHECK_DIR)/xcheck
XCHECK_BAD_DIR     := $(CHECK_DIR)/xcheck_bad
XCHECK_FILES       := $(XCHECK_DIR)/files.f
XCHECK_SEEDS       ?= 1 2 3
XCHECK_RANDOM_SEED ?= 4

xcheck_command = poppy sim -f $(1) --top tb_xcheck --timescale 1ns/1ps \
                 --threads $(CHECK_THREADS) --cache $(2)/cache

# The design may be the patched copy of an ECO (XCHECK_DESIGN). Its
# include folders and defines come ahead of its files.
XCHECK_DESIGN ?= $(FLOW_DESIGN_FILE)

$(XCHECK_FILES): $(XCHECK_DESIGN) tests/xcheck/tb_xcheck.sv
	mkdir -p $(XCHECK_DIR)
	python3 -c "import json; d = json.load(open('$(XCHECK_DESIGN)')); \
	  print('\n'.join(['+incdir+' + x for x in d.get('inc') or []] + ['+define+' + x for x in d.get('defines') or []] + d['files']))" > $@
	ls tb/sram/*.sv >> $@
	ls tb/cells/*.sv >> $@
	echo tests/xcheck/tb_xcheck.sv >> $@

# Four-state runs with a few seeds, then one in which the engine's registers
# start from random values in two states.
xcheck: $(XCHECK_FILES)
	@failed=0; \
	for seed in $(XCHECK_SEEDS); do \
	  python3 tests/xcheck/run_xcheck $(XCHECK_DIR)/seed$$seed.log -- \
	    $(call xcheck_command,$(XCHECK_FILES),$(XCHECK_DIR)) --seed $$seed || failed=1; \
	done; \
	python3 tests/xcheck/run_xcheck $(XCHECK_DIR)/random$(XCHECK_RANDOM_SEED).log -- \
	  $(call xcheck_command,$(XCHECK_FILES),$(XCHECK_DIR)) --seed $(XCHECK_RANDOM_SEED) \
	  --two-state=random:$(XCHECK_RANDOM_SEED) --two-state-module $(FLOW_DESIGN) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "FAIL xcheck"; exit 1; fi; \
	echo "PASS xcheck: $(words $(XCHECK_SEEDS)) four-state runs and one random start"

# The check must fail on an RTL copy that leaves one answer register unreset.
xcheck-bad: $(XCHECK_FILES)
	python3 tests/cases/bad_xcheck_rtl.py $(XCHECK_FILES) $(XCHECK_BAD_DIR)
	python3 tests/xcheck/run_xcheck $(XCHECK_BAD_DIR)/bad.log -- \
	  $(call xcheck_command,$(XCHECK_BAD_DIR)/files.f,$(XCHECK_BAD_DIR)) --seed 1 > $(XCHECK_BAD_DIR)/result.txt; \
	  status=$$?; cat $(XCHECK_BAD_DIR)/result.txt; \
	  if [ $$status -ne 1 ] || ! grep -q 'FAIL xcheck bad: unknown control outputs' $(XCHECK_BAD_DIR)/result.txt; then \
	    echo "run_xcheck ended with $$status and missed the planted fault"; exit 1; fi; \
	  echo "xcheck-bad: the planted fault failed"
