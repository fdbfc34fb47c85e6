# ============================================================================
# mutants.mk : eqcheck proofs of the surviving mutants
# ============================================================================

MUTANT_BUILD   := build/mutants
MUTANT_LOG     := tools/logs/mutant_proofs.log
MUTANT_THREADS ?= 2
MUTANT_CPUS    ?=

export MUTANT_CPUS

.PHONY: mutant-proofs mutant-proof-17 mutant-proof-20 mutant-proof-23 mutant-proof-bad mutant-copy-bad \
        mutant-log

# ============================================================================
# Mutants and levels
# ============================================================================

# Each proof runs in mode reset. Mutants 20 and 23 keep their own unit open
# and the other units as black boxes at their pins. Mutant 17 keeps the whole
# block open, with the queue-pointer SRAM from its model, because its effect
# is a write into that SRAM which only a later read can show.
MUTANT_OPEN_17   := all
MUTANT_MODEL_17  := fakeram7_128x64
MUTANT_BUDGET_17 := 3600
MUTANT_UNSET_17  := chosen_after_reset
MUTANT_SETTLE_17 := each_clock
MUTANT_RESET_17  := 8
MUTANT_OPEN_20   := mir_sender
MUTANT_BUDGET_20 := 1800
MUTANT_UNSET_20  := chosen_after_reset
MUTANT_OPEN_23   := mir_mirror
MUTANT_BUDGET_23 := 1200

# A known killer: ltx_valid inverted at its output assignment
MUTANT_OPEN_ltx_valid_inverted   := mir_sender
MUTANT_BUDGET_ltx_valid_inverted := 900

MUTANT_LEVEL_FILE_shavano_mir    := design.json
MUTANT_LEVEL_FILE_shavano_mir_1k := designs/shavano_mir_1k.json

mutant_proof = tools/mutant_proof $(1) $(MUTANT_LEVEL_FILE_$(2)) $(MUTANT_BUILD)/$(2)/$(1) $(MUTANT_THREADS) \
               $(MUTANT_BUDGET_$(1)) "$(MUTANT_OPEN_$(1))" "$(MUTANT_MODEL_$(1))" \
               $(or $(MUTANT_UNSET_$(1)),fixed) $(or $(MUTANT_SETTLE_$(1)),named) $(or $(MUTANT_RESET_$(1)),4)

# Both levels side by side. A proof passes on exit 0 alone.
define mutant_both_levels
	@status=0; \
	( $(call mutant_proof,$(1),shavano_mir) > /dev/null ) & first=$$!; \
	( $(call mutant_proof,$(1),shavano_mir_1k) > /dev/null ) & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat $(MUTANT_BUILD)/shavano_mir/$(1)/verdict.txt $(MUTANT_BUILD)/shavano_mir_1k/$(1)/verdict.txt; \
	if [ $$status -ne 0 ]; then echo "mutant $(1): not proved at both levels"; exit 1; fi; \
	echo "mutant $(1): proved equal at both levels"
endef

mutant-proofs: mutant-proof-20 mutant-proof-23 mutant-proof-17

mutant-proof-17:
	$(call mutant_both_levels,17)

mutant-proof-20:
	$(call mutant_both_levels,20)

mutant-proof-23:
	$(call mutant_both_levels,23)

# ============================================================================
# Checks that must fail
# ============================================================================

# The proof of a mutant that changes ltx_valid must end in a difference.
mutant-proof-bad:
	@$(call mutant_proof,ltx_valid_inverted,shavano_mir) > /dev/null; status=$$?; \
	cat $(MUTANT_BUILD)/shavano_mir/ltx_valid_inverted/verdict.txt; \
	if [ $$status -ne 1 ]; then echo "mutant-proof-bad: exit $$status, not the difference expected"; exit 1; fi; \
	echo "mutant-proof-bad: the known killer differs"

# The copy must fail when its site is missing or doubled.
MUTANT_BAD_TREE := $(MUTANT_BUILD)/copy_bad/tree

mutant-copy-bad:
	rm -rf $(MUTANT_BUILD)/copy_bad && mkdir -p $(MUTANT_BAD_TREE)/rtl
	cp design.json $(MUTANT_BAD_TREE)/
	cp rtl/*.sv rtl/*.svh $(MUTANT_BAD_TREE)/rtl/
	sed -i 's/(skid_valid_q\[1\] || pipe_push_base) \&\& out_load_take/(pipe_push_base || skid_valid_q[1]) \&\& out_load_take/' \
	  $(MUTANT_BAD_TREE)/rtl/mir_sender.sv
	sed -i 's/\.we    (bus_qp_write),/& .we    (bus_qp_write),/' $(MUTANT_BAD_TREE)/rtl/mir_mirror.sv
	! scripts/mutant_copy 20 $(MUTANT_BUILD)/copy_bad/out --root $(MUTANT_BAD_TREE) 2> $(MUTANT_BUILD)/copy_bad/20.txt
	! scripts/mutant_copy 17 $(MUTANT_BUILD)/copy_bad/out --root $(MUTANT_BAD_TREE) 2> $(MUTANT_BUILD)/copy_bad/17.txt
	cat $(MUTANT_BUILD)/copy_bad/20.txt $(MUTANT_BUILD)/copy_bad/17.txt
	grep -q 'found 0 times' $(MUTANT_BUILD)/copy_bad/20.txt
	grep -q 'found 2 times' $(MUTANT_BUILD)/copy_bad/17.txt
	@echo "mutant-copy-bad: the missing and the doubled site failed"

# ============================================================================
# Log excerpt
# ============================================================================

# The earlier passes of mutant 17 are kept under earlier/.
mutant-log:
	mkdir -p $(dir $(MUTANT_LOG))
	{ echo "# Written by make mutant-log from $(MUTANT_BUILD)/*/*/verdict.txt"; \
	  for file in $(sort $(wildcard $(MUTANT_BUILD)/*/*/verdict.txt)); do echo "== $$file"; cat $$file; done; } > $(MUTANT_LOG)
