# ============================================================================
# grade_record.mk : timing record of a grade's first layout
# ============================================================================

# The layout run of the record and picture, and the sign-off run of the
# views and the correlation
GRADE_LAYOUT_RUN  ?= r51
GRADE_RUN         ?= r52
GRADE_RELEASE_1_1 ?= build/release_1.1/build/shavano_mir
GRADE_RELEASE_1_2 ?= build/release_1.2/build/shavano_mir_metal
GRADE_SIGNOFF_1_2 ?= build/signoff/shavano_mir_metal_eco
GRADE_BAD_DIR     := build/checks/grade_record_bad

GRADE_RECORD = python3 scripts/grade_record --run $(GRADE_LAYOUT_RUN) \
  --stage $(GRT_DIR) --base-stage $(GRADE_RELEASE_1_1)/global_route \
  --synth $(SYNTH_DIR)/synth_report.txt --base-synth $(GRADE_RELEASE_1_2)/synth/synth_report.txt \
  --old-synth $(GRADE_RELEASE_1_1)/synth/synth_report.txt \
  --floorplan $(FLOORPLAN_DIR)/floorplan.log --base-floorplan $(GRADE_RELEASE_1_1)/floorplan/floorplan.log \
  --signoff $(GRADE_SIGNOFF_1_2)

.PHONY: grade-record grade-record-bad grade-correlation grade-correlation-bad grade-picture \
        signoff-worst signoff-worst-bad

grade-record: $(ENDPOINT_DIR)/endpoints.tsv
	$(GRADE_RECORD) --endpoints $(ENDPOINT_DIR) --output runs/$(GRADE_LAYOUT_RUN)_timing.rst

# The record must fail on an endpoint table that was cut short in the
# middle of a line.
grade-record-bad: $(ENDPOINT_DIR)/endpoints.tsv
	rm -rf $(GRADE_BAD_DIR) && mkdir -p $(GRADE_BAD_DIR)
	head -c 200000 $< > $(GRADE_BAD_DIR)/endpoints.tsv
	cp $(ENDPOINT_DIR)/worst_paths.json $(GRADE_BAD_DIR)/
	! $(GRADE_RECORD) --endpoints $(GRADE_BAD_DIR) --output $(GRADE_BAD_DIR)/bad.rst 2> $(GRADE_BAD_DIR)/result.txt
	cat $(GRADE_BAD_DIR)/result.txt
	grep -q 'grade_record: FAIL: .*endpoints.tsv' $(GRADE_BAD_DIR)/result.txt
	@echo "grade-record-bad: the cut table failed"

# Flow against sign-off by endpoint class
GRADE_SIGNOFF       ?= build/signoff/shavano_mir_1100
GRADE_CORRELATION   ?= runs/$(GRADE_RUN)_correlation.rst
CORRELATION_BAD_DIR := build/checks/grade_correlation_bad
GRADE_CORRELATE      = python3 scripts/grade_correlation --run $(GRADE_RUN) --endpoints $(ROUTED_ENDPOINT_DIR)

grade-correlation: $(ROUTED_ENDPOINT_DIR)/endpoints.tsv
	$(GRADE_CORRELATE) --signoff $(GRADE_SIGNOFF) --output $(GRADE_CORRELATION)

# The correlation must fail on a sign-off SS table that was cut short in the
# middle of a line, and on one from which every output port row was dropped.
grade-correlation-bad: $(ROUTED_ENDPOINT_DIR)/endpoints.tsv
	rm -rf $(CORRELATION_BAD_DIR)
	for case in cut dropped; do \
	  mkdir -p $(CORRELATION_BAD_DIR)/$$case/timing/func/SS $(CORRELATION_BAD_DIR)/$$case/timing/func/FF; \
	  ln -s $(abspath $(GRADE_SIGNOFF))/timing/func/FF/sta.tsv $(CORRELATION_BAD_DIR)/$$case/timing/func/FF/sta.tsv; \
	done
	head -c 8000000 $(GRADE_SIGNOFF)/timing/func/SS/sta.tsv > $(CORRELATION_BAD_DIR)/cut/timing/func/SS/sta.tsv
	awk -F '\t' '!($$1 == "slack" && $$4 == "1")' $(GRADE_SIGNOFF)/timing/func/SS/sta.tsv \
	  > $(CORRELATION_BAD_DIR)/dropped/timing/func/SS/sta.tsv
	for case in cut dropped; do \
	  ! $(GRADE_CORRELATE) --signoff $(CORRELATION_BAD_DIR)/$$case --output $(CORRELATION_BAD_DIR)/$$case.rst \
	    2> $(CORRELATION_BAD_DIR)/$$case.txt || exit 1; \
	  cat $(CORRELATION_BAD_DIR)/$$case.txt; \
	done
	grep -q 'grade_correlation: FAIL: .*SS/sta.tsv:[0-9]*: line cut short' $(CORRELATION_BAD_DIR)/cut.txt
	grep -q "grade_correlation: FAIL: setup at SS: class 'Output port' is in the flow .* but not in sign-off" $(CORRELATION_BAD_DIR)/dropped.txt
	@echo "grade-correlation-bad: the cut table and the dropped class failed"

# Placement by unit of the global-route database
grade-picture: $(GRT_DIR)/$(FLOW_DESIGN).def
	$(PICTURE_PYTHON) scripts/picture_units $< runs/$(GRADE_LAYOUT_RUN)_placement.png

# Worst setup endpoints of the sign-off run
SIGNOFF_WORST  = python3 scripts/signoff_worst --run $(GRADE_RUN)
WORST_TABLE    = $(GRADE_SIGNOFF)/timing/func/SS/sta.tsv
WORST_BAD_DIR := build/checks/signoff_worst_bad

signoff-worst: $(WORST_TABLE)
	$(SIGNOFF_WORST) $(GRADE_SIGNOFF) runs/$(GRADE_RUN)_worst.rst

# The record must fail on a copy of the run whose SS table was cut short in
# the middle of a line. The copy links every other file of the run.
signoff-worst-bad: $(WORST_TABLE)
	rm -rf $(WORST_BAD_DIR) && mkdir -p $(WORST_BAD_DIR)
	cp -rs $(abspath $(GRADE_SIGNOFF)) $(WORST_BAD_DIR)/run
	rm $(WORST_BAD_DIR)/run/timing/func/SS/sta.tsv
	head -c 8000000 $< > $(WORST_BAD_DIR)/run/timing/func/SS/sta.tsv
	test -n "$$(tail -c 1 $(WORST_BAD_DIR)/run/timing/func/SS/sta.tsv)"
	! $(SIGNOFF_WORST) $(WORST_BAD_DIR)/run $(WORST_BAD_DIR)/bad.rst 2> $(WORST_BAD_DIR)/result.txt
	cat $(WORST_BAD_DIR)/result.txt
	grep -q 'signoff_worst: FAIL: .*SS/sta.tsv' $(WORST_BAD_DIR)/result.txt
	@echo "signoff-worst-bad: the cut table failed"
