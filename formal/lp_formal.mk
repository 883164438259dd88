# ============================================================================
# lp_formal.mk   Proofs of the low-power respin
# ============================================================================

.PHONY: formal-lp-gates formal-survivor103

FORMAL_LP_BUILD := build/formal_lp
FORMAL_LP_JOBS  ?= 3

# The five unit gates, then the fold gate of test-lp-gate-check
FORMAL_LP_GATES := gate_fold gate_eye gate_snapshot gate_transform gate_welch gate_fold_broken

# The decoder alone and u_packet's raw write data differ, the core side of
# u_packet is equal, and the stuck-at-0 mutant differs in both setups
FORMAL_LP_SURVIVOR := survivor103_decoder survivor103_dump survivor103_packet survivor103_stuck_low \
                      survivor103_stuck_low_outputs

# $(call lp_prove,TARGET,SETUPS): each setup judged against its expect
# file. Every setup runs even when one fails.
lp_prove = printf '%s\n' $(2) | xargs -P $(FORMAL_LP_JOBS) -I{} sh formal/prove.sh $(FORMAL_LP_BUILD)/{} \
	    > $(FORMAL_LP_BUILD)/$(1).txt 2>&1; status=$$?; \
	    cat $(FORMAL_LP_BUILD)/$(1).txt; \
	    if [ $$status -ne 0 ]; then echo "$(1): FAIL"; exit 1; fi; \
	    echo "$(1): PASS"

formal-lp-gates: $(LP_SRC)/design.json
	python3 formal/lp_formal.py --rtl $(LP_SRC)/rtl $(FORMAL_LP_BUILD) $(FORMAL_LP_GATES)
	@$(call lp_prove,formal-lp-gates,$(FORMAL_LP_GATES))

formal-survivor103: $(LP_SRC)/design.json
	python3 formal/lp_formal.py --rtl $(LP_SRC)/rtl $(FORMAL_LP_BUILD) $(FORMAL_LP_SURVIVOR)
	@$(call lp_prove,formal-survivor103,$(FORMAL_LP_SURVIVOR))
