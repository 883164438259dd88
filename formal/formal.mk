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

# ----------------------------------------------------------------------------
# Mutant 97 by induction
# ----------------------------------------------------------------------------

.PHONY: formal-mutant97 formal-setups-mutant97

# The lemma proof and its false-lemma case on 1.0, the 2.2 sources and the
# version 4 sources. An induction check runs its base case and its step as
# two processes, so two checks at once hold four threads at most.
FORMAL_97_BUILD      ?= build/formal_mutant97
FORMAL_97_JOBS       ?= 2
FORMAL_97_LP_SOURCES ?= build/lp/src
FORMAL_97_V4_SOURCES ?= build/long/src
FORMAL_97_SETUPS     := mutant97_lemmas mutant97_lemmas_early
FORMAL_97_LP_SETUPS  := mutant97_lemmas_lp mutant97_lemmas_early_lp
FORMAL_97_V4_SETUPS  := mutant97_lemmas_v4 mutant97_lemmas_early_v4

formal-setups-mutant97: $(FORMAL_97_LP_SOURCES)/design.json $(FORMAL_97_V4_SOURCES)/design.json
	@rm -rf $(FORMAL_97_BUILD)
	python3 formal/mutants.py $(FORMAL_97_BUILD) $(FORMAL_97_SETUPS)
	python3 formal/mutants.py --rtl $(FORMAL_97_LP_SOURCES)/rtl $(FORMAL_97_BUILD) $(FORMAL_97_LP_SETUPS)
	python3 formal/mutants.py --rtl $(FORMAL_97_V4_SOURCES)/rtl $(FORMAL_97_BUILD) $(FORMAL_97_V4_SETUPS)

formal-mutant97: formal-setups-mutant97
	@printf '%s\n' $(FORMAL_97_SETUPS) $(FORMAL_97_LP_SETUPS) $(FORMAL_97_V4_SETUPS) | \
	    xargs -P $(FORMAL_97_JOBS) -I{} sh formal/prove.sh $(FORMAL_97_BUILD)/{} \
	    > $(FORMAL_97_BUILD)/summary.txt 2>&1; status=$$?; \
	    cat $(FORMAL_97_BUILD)/summary.txt; \
	    if [ $$status -ne 0 ]; then echo "formal-mutant97: FAIL"; exit 1; fi; \
	    echo "formal-mutant97: PASS"

# ----------------------------------------------------------------------------
# Mutant 94 by induction
# ----------------------------------------------------------------------------

.PHONY: formal-mutant94 formal-setups-mutant94

# The proof of both forms of the mutant and the copy that drains without
# loading the count, on 1.0, the 2.2 sources and the version 4 sources
FORMAL_94_BUILD      ?= build/formal_mutant94
FORMAL_94_JOBS       ?= 2
FORMAL_94_LP_SOURCES ?= build/lp/src
FORMAL_94_V4_SOURCES ?= build/long/src
FORMAL_94_SETUPS     := mutant94_lemmas mutant94_lemmas_running mutant94_lemmas_unloaded
FORMAL_94_LP_SETUPS  := mutant94_lemmas_lp mutant94_lemmas_running_lp mutant94_lemmas_unloaded_lp
FORMAL_94_V4_SETUPS  := mutant94_lemmas_v4 mutant94_lemmas_running_v4 mutant94_lemmas_unloaded_v4

formal-setups-mutant94: $(FORMAL_94_LP_SOURCES)/design.json $(FORMAL_94_V4_SOURCES)/design.json
	@rm -rf $(FORMAL_94_BUILD)
	python3 formal/mutants.py $(FORMAL_94_BUILD) $(FORMAL_94_SETUPS)
	python3 formal/mutants.py --rtl $(FORMAL_94_LP_SOURCES)/rtl $(FORMAL_94_BUILD) $(FORMAL_94_LP_SETUPS)
	python3 formal/mutants.py --rtl $(FORMAL_94_V4_SOURCES)/rtl $(FORMAL_94_BUILD) $(FORMAL_94_V4_SETUPS)

formal-mutant94: formal-setups-mutant94
	@printf '%s\n' $(FORMAL_94_SETUPS) $(FORMAL_94_LP_SETUPS) $(FORMAL_94_V4_SETUPS) | \
	    xargs -P $(FORMAL_94_JOBS) -I{} sh formal/prove.sh $(FORMAL_94_BUILD)/{} \
	    > $(FORMAL_94_BUILD)/summary.txt 2>&1; status=$$?; \
	    cat $(FORMAL_94_BUILD)/summary.txt; \
	    if [ $$status -ne 0 ]; then echo "formal-mutant94: FAIL"; exit 1; fi; \
	    echo "formal-mutant94: PASS"
