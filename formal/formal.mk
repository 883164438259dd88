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
