# ============================================================================
# mutants_pdr.mk : model-checked miters of the surviving mutants
# ============================================================================

MUTANT_PDR_BUILD   := build/formal
MUTANT_PDR_ENGINES ?= pdr
MUTANT_PDR_BUDGET  ?= 1800

MUTANT_PDR_DESIGN_shavano_mir    := design.json
MUTANT_PDR_DESIGN_shavano_mir_1k := designs/shavano_mir_1k.json

# One core for each level, beside a sign-off run on the others
MUTANT_PDR_CPUS_shavano_mir    ?= 9
MUTANT_PDR_CPUS_shavano_mir_1k ?= 10

.PHONY: mutant-pdr-20 mutant-pdr-23 mutant-pdr-bad

mutant_pdr = formal/mutants/mutant_pdr $(1) --design $(MUTANT_PDR_DESIGN_$(2)) \
             --out $(MUTANT_PDR_BUILD)/$(2)/$(1) --engines $(MUTANT_PDR_ENGINES) \
             --budget $(MUTANT_PDR_BUDGET) --cpus $(MUTANT_PDR_CPUS_$(2))

# ============================================================================
# Survivors at both levels
# ============================================================================

# Each level passes on PASS of an unbounded engine alone.
define mutant_pdr_levels
	@status=0; \
	( $(call mutant_pdr,$(1),shavano_mir) > /dev/null ) & first=$$!; \
	( $(call mutant_pdr,$(1),shavano_mir_1k) > /dev/null ) & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat $(MUTANT_PDR_BUILD)/shavano_mir/$(1)/verdict.txt $(MUTANT_PDR_BUILD)/shavano_mir_1k/$(1)/verdict.txt; \
	if [ $$status -ne 0 ]; then echo "mutant $(1): not proved at both levels"; exit 1; fi; \
	echo "mutant $(1): proved equal at both levels"
endef

mutant-pdr-20:
	$(call mutant_pdr_levels,20)

mutant-pdr-23:
	$(call mutant_pdr_levels,23)

# ============================================================================
# Checks that must fail
# ============================================================================

# ltx_valid inverted differs at once; the lost reset of bus_ctx_write
# differs only after a write, a core reset and the edge that follows it.
mutant-pdr-bad:
	@status=0; \
	( $(call mutant_pdr,ltx_valid_inverted,shavano_mir) --expect fail > /dev/null ) & first=$$!; \
	( $(call mutant_pdr,ctx_write_reset_removed,shavano_mir_1k) --expect fail > /dev/null ) & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	cat $(MUTANT_PDR_BUILD)/shavano_mir/ltx_valid_inverted/verdict.txt \
	  $(MUTANT_PDR_BUILD)/shavano_mir_1k/ctx_write_reset_removed/verdict.txt; \
	if [ $$status -ne 0 ]; then echo "mutant-pdr-bad: a known killer was not found to differ"; exit 1; fi; \
	echo "mutant-pdr-bad: both known killers differ"
