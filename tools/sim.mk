# ============================================================================
# sim.mk : testbench runs in the Poppy simulator
# ============================================================================

# DESIGN_FILE picks the block: design.json, or a description under designs/
# whose defines size the design and the bench.
DESIGN_FILE ?= design.json
SIM_LEVEL   := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_FILE)'))['top'])")
SIM_BENCH   := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_FILE)'))['bench']['top'])")

CORE_PERIOD_NS := $(shell python3 -c "import json; print(next(c['period_ns'] for c in json.load(open('$(DESIGN_FILE)'))['clocks'] if c['port'] == 'core_clk'))")

SIM_DIR     ?= build/tb/$(if $(filter design.json,$(DESIGN_FILE)),sim,$(SIM_LEVEL))
SIM_THREADS ?= 4
SEED        ?= 1
TEST        ?= workload
PERIOD_NS   ?= $(CORE_PERIOD_NS)
SIM_FILES   := $(SIM_DIR)/files.f

# Probes under tb/probes/ that look inside the design, bound in by these
# runs only, never by the sign-off bench (make sim-one SIM_PROBES=...)
SIM_PROBES  ?=

# More plusargs for sim-one, such as +churn=40000
SIM_ARGS    ?=

# ---------------------------------------------------------------- file list
# Defines, RTL and bench files come from the design description, then the
# macro models and the clock-gate cell model, which the sign-off build
# supplies by itself.
$(SIM_FILES): $(DESIGN_FILE) FORCE
	mkdir -p $(SIM_DIR)
	python3 -c "import json; d = json.load(open('$(DESIGN_FILE)')); \
	  print('\n'.join(['+define+' + x for x in (d.get('defines') or []) + (d['bench'].get('defines') or [])] + d['files']))" > $@.new
	ls tb/sram/*.sv >> $@.new
	ls tb/cells/*.sv >> $@.new
	python3 -c "import json; d = json.load(open('$(DESIGN_FILE)')); print('\n'.join(d['bench']['files']))" >> $@.new
	$(foreach probe,$(SIM_PROBES),echo $(probe) >> $@.new;)
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

POPPY_SIM = poppy sim -f $(SIM_FILES) -incdir tb --top $(SIM_BENCH) --timescale 1ns/1ps \
            --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache

# ---------------------------------------------------------------- one run
# A run passes only when its last line is BENCH PASS.
.PHONY: sim-one
sim-one: $(SIM_FILES)
	$(POPPY_SIM) --seed $(SEED) +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) $(SIM_ARGS) > $(SIM_DIR)/$(TEST).log 2>&1; \
	grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$(TEST).log | tail -n 1; \
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$(TEST).log | tail -n 1)" = "BENCH PASS"

# ---------------------------------------------------------------- every run
SIM_RUNS := $(shell python3 -c "import json; d = json.load(open('$(DESIGN_FILE)')); print(' '.join(p.split('=')[1].split()[0] for p in d['bench']['plusargs']))" 2>/dev/null)

.PHONY: sim
sim: $(SIM_FILES)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  $(POPPY_SIM) --seed $(SEED) +test=$$run +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1; \
	  last="$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$run.log | tail -n 1)"; \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS $$run"; else echo "FAIL $$run: $$last"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------- seed sweep
# Every run at each period and seed. A run on one thread still keeps about
# two CPUs busy, so three run at a time to stay within six. The runs keep no
# cache, because parallel builds into one cache folder can collide, and a
# build takes under a second. The logs are laid out and judged as
# scripts/bench_seeds does for Verilator, so a missing log or a last line
# other than BENCH PASS or BENCH FAIL fails the sweep.
SEEDS     ?= 1 2 3 4 5 6 7 8 9 10
PERIODS   ?= $(CORE_PERIOD_NS) 1.111
SIM_JOBS  ?= 3
SEEDS_DIR ?= $(SIM_DIR)/seeds

sim_comma := ,
sim_empty :=
sim_space := $(sim_empty) $(sim_empty)
sim_list   = $(subst $(sim_space),$(sim_comma),$(strip $(1)))
sim_field  = $(word $(1),$(subst /, ,$(2)))

SEED_LOGS = $(foreach period,$(sort $(PERIODS)),$(foreach folder,$(shell printf '%.3f' $(period)),$(foreach seed,$(SEEDS),\
              $(foreach run,$(SIM_RUNS),$(SEEDS_DIR)/logs/$(folder)/seed$(seed)/test=$(run).log))))

.PHONY: sim-seeds sim-seed-runs
sim-seeds: $(SIM_FILES)
	rm -rf $(SEEDS_DIR)/logs
	$(MAKE) --no-print-directory -k -j $(SIM_JOBS) sim-seed-runs
	python3 scripts/bench_seeds --rejudge --design $(DESIGN_FILE) --out $(SEEDS_DIR) \
	  --periods $(call sim_list,$(sort $(PERIODS))) --seeds $(call sim_list,$(SEEDS))

sim-seed-runs: $(SEED_LOGS)

$(SEEDS_DIR)/logs/%.log: $(SIM_FILES)
	@mkdir -p $(@D)
	@poppy sim -f $(SIM_FILES) -incdir tb --top $(SIM_BENCH) --timescale 1ns/1ps --threads 1 --build-threads 1 \
	  --seed $(patsubst seed%,%,$(call sim_field,2,$*)) +$(notdir $*) \
	  +seed=$(patsubst seed%,%,$(call sim_field,2,$*)) +period_ns=$(call sim_field,1,$*) \
	  > $@ 2> $@.err; echo "# exit $$?" >> $@

# ---------------------------------------------------------------- churn seeds
# The churn run at its full load (CHURN inserts) for each seed, outside CI.
# One run keeps about two CPUs busy on one thread, so three run at a time.
# Each seed is judged by its last BENCH line and reports COUNT[12] from the
# run's summary. Any seed that fails, or whose log is missing, fails the
# target. SEEDS from the command line overrides the default of 1 to 24.
CHURN       ?= 40000
CHURN_JOBS  ?= 3
CHURN_DIR   ?= $(SIM_DIR)/churn
CHURN_SEEDS  = $(if $(filter command line environment,$(origin SEEDS)),$(SEEDS),$(shell seq 1 24))
CHURN_LOGS   = $(foreach seed,$(CHURN_SEEDS),$(CHURN_DIR)/seed$(seed).log)

.PHONY: churn-seeds churn-seed-runs
churn-seeds: $(SIM_FILES)
	rm -rf $(CHURN_DIR)
	$(MAKE) --no-print-directory -k -j $(CHURN_JOBS) churn-seed-runs || true
	@failed=0; \
	for seed in $(CHURN_SEEDS); do \
	  log=$(CHURN_DIR)/seed$$seed.log; \
	  last="$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -n 1)"; \
	  overflows="$$(sed -n 's/^run churn: .*COUNT\[12\] \([0-9]*\).*/\1/p' $$log 2>/dev/null | tail -n 1)"; \
	  if [ "$$last" = "BENCH PASS" ] && [ "$$overflows" = 0 ]; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "seed $$seed: $$verdict, COUNT[12] $${overflows:-not read}, $${last:-no verdict}"; \
	done; \
	echo "churn-seeds: $(words $(CHURN_SEEDS)) seeds of $(CHURN) churn inserts at $(SIM_LEVEL), logs in $(CHURN_DIR)"; \
	test $$failed -eq 0

churn-seed-runs: $(CHURN_LOGS)

$(CHURN_DIR)/seed%.log: $(SIM_FILES)
	@mkdir -p $(@D)
	@poppy sim -f $(SIM_FILES) -incdir tb --top $(SIM_BENCH) --timescale 1ns/1ps --threads 1 --build-threads 1 \
	  --seed $* +test=churn +churn=$(CHURN) +seed=$* +period_ns=$(PERIOD_NS) > $@ 2>&1; echo "# exit $$?" >> $@
