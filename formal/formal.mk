# ============================================================================
# formal.mk   Proofs of the surviving mutants
# ============================================================================

.PHONY: formal-mutants formal-setups

FORMAL_BUILD  ?= build/formal
FORMAL_JOBS   ?= 3
FORMAL_SETUPS := mutant97 mutant28_shadow mutant4 mutant4_after_reset mutant4_fold mutant101 \
                 mutant101_loads killed102 killed107_shadow killed110 killed110_induction \
                 killed110_loads killed113_banks

formal-setups:
	python3 formal/mutants.py $(FORMAL_BUILD) $(FORMAL_SETUPS)

# Every setup runs even when one fails, and the summary is printed before the verdict
formal-mutants: formal-setups
	@printf '%s\n' $(FORMAL_SETUPS) | xargs -P $(FORMAL_JOBS) -I{} sh formal/prove.sh $(FORMAL_BUILD)/{} \
	    > $(FORMAL_BUILD)/summary.txt 2>&1; status=$$?; \
	    cat $(FORMAL_BUILD)/summary.txt; \
	    if [ $$status -ne 0 ]; then echo "formal-mutants: FAIL"; exit 1; fi; \
	    echo "formal-mutants: PASS"

# ----------------------------------------------------------------------------
# Version 3
# ----------------------------------------------------------------------------

.PHONY: formal-mutants-v3 formal-setups-v3

# The version 3 sources as eco2-source writes them, or any copy of them
FORMAL_V3_SOURCES ?= build/eco2/src
FORMAL_V3_BUILD   ?= build/formal_v3
FORMAL_V3_SETUPS  := drain_guard_v3 mutant28_v3 mutant107_v3 drain_guard_v3_short mutant107_v3_unguarded

formal-setups-v3: $(FORMAL_V3_SOURCES)/design.json
	python3 formal/mutants.py --rtl $(FORMAL_V3_SOURCES)/rtl $(FORMAL_V3_BUILD) $(FORMAL_V3_SETUPS)

formal-mutants-v3: formal-setups-v3
	@printf '%s\n' $(FORMAL_V3_SETUPS) | xargs -P $(FORMAL_JOBS) -I{} sh formal/prove.sh $(FORMAL_V3_BUILD)/{} \
	    > $(FORMAL_V3_BUILD)/summary.txt 2>&1; status=$$?; \
	    cat $(FORMAL_V3_BUILD)/summary.txt; \
	    if [ $$status -ne 0 ]; then echo "formal-mutants-v3: FAIL"; exit 1; fi; \
	    echo "formal-mutants-v3: PASS"
