# ============================================================================
# long_formal.mk   Proofs of the version 4 survivors
# ============================================================================

.PHONY: formal-long formal-setups-long survivor104-probe

FORMAL_LONG_BUILD := build/formal_long

# An induction check runs its base case and its step as two processes, so
# two checks at once hold four threads at most
FORMAL_LONG_JOBS ?= 2

# Survivor 104: the five setups of survivor 103 on the version 4 groups
FORMAL_LONG_PACKET := survivor104_decoder survivor104_dump survivor104_packet survivor104_stuck_low \
                      survivor104_stuck_low_outputs

# Survivor 110: the drain guard and the shadow that assumes it, then the
# guard with a drain of one cycle and the shadow without the guard
FORMAL_LONG_DRAIN := drain_guard_v4 mutant110_v4 drain_guard_v4_short mutant110_v4_unguarded

# Survivor 5: the command group differs only in the first cycle of a reset
FORMAL_LONG_COMMAND := mutant5_v4 mutant5_v4_after_reset

FORMAL_LONG_SETUPS := $(FORMAL_LONG_COMMAND) $(FORMAL_LONG_DRAIN) $(FORMAL_LONG_PACKET)

formal-setups-long: $(LONG_SRC)/design.json
	@rm -rf $(FORMAL_LONG_BUILD)
	python3 formal/long_formal.py --rtl $(LONG_SRC)/rtl $(FORMAL_LONG_BUILD) $(FORMAL_LONG_PACKET)
	python3 formal/mutants.py --rtl $(LONG_SRC)/rtl $(FORMAL_LONG_BUILD) $(FORMAL_LONG_DRAIN) $(FORMAL_LONG_COMMAND)

# Every setup runs even when one fails, and the summary is printed before the verdict
formal-long: formal-setups-long
	@printf '%s\n' $(FORMAL_LONG_SETUPS) | xargs -P $(FORMAL_LONG_JOBS) -I{} sh formal/prove.sh $(FORMAL_LONG_BUILD)/{} \
	    > $(FORMAL_LONG_BUILD)/summary.txt 2>&1; status=$$?; \
	    cat $(FORMAL_LONG_BUILD)/summary.txt; \
	    if [ $$status -ne 0 ]; then echo "formal-long: FAIL"; exit 1; fi; \
	    echo "formal-long: PASS"

# The step of survivor 104 that the proof leaves, as survivor103-probe
# checks it for 2.2, on the version 4 runs and case files
survivor104-probe: $(LONG_DESIGN)
	$(call dump_write_probe,survivor104-probe,$(LONG_SRC),$(LONG_RTL),$(PROBE_RUNS) long_code start_chip \
	    period_signs long_registers long_dump at_count_lead,+cases=$(LONG_SRC)/tests/cases,build/survivor104_probe)
