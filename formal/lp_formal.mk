# ============================================================================
# lp_formal.mk   Proofs of the low-power respin
# ============================================================================

.PHONY: formal-lp-gates formal-survivor103 survivor103-probe stop-window-probe ready-pulse-probe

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

# ----------------------------------------------------------------------------
# Survivors 103 and 104: the step that the proof leaves
# ----------------------------------------------------------------------------

# No unit that the dump port selects for a read writes its memory. The
# bench's runs with formal/dump_write_probe.sv as top, then stop_cases on a
# copy whose decoder takes a DUMP while an epoch runs, which must fail.
# survivor103-probe runs the 2.2 sources and survivor104-probe those of
# version 4, with its own runs and case files.
PROBE_RUNS := workload same_counter idle fold_nco stop_cases reset_core reset_fabric resets_together \
              dump_start saturation packets clipped

# $(call probe_files,SOURCES,RTL): the simulator's file list of a copy
probe_files = { sed 's|\$$PDK_ROOT|$(PDK_ROOT)|' $(1)/tb/files.f; printf '%s\n' $(2) \
	$(1)/tb/sqm_axis_check.sv $(1)/tb/sqm_tb.sv formal/dump_write_probe.sv; }

# $(call dump_write_probe,NAME,SOURCES,RTL,RUNS,PLUSARGS,FOLDER)
define dump_write_probe
	@rm -rf $(6) && mkdir -p $(6)/broken
	@$(call probe_files,$(2),$(3)) > $(6)/files.f
	@printf '%s\n' $(4) | xargs -P 3 -I{} sh -c \
	    '$(call simulate,dump_write_probe,$(6)/files.f,+test={} $(5),$(6)/{}.log)'; \
	failed=0; \
	for run in $(4); do \
	    line=$$(grep -h '^PROBE' $(6)/$$run.log); \
	    if grep -q 'BENCH PASS' $(6)/$$run.log && echo "$$line" | grep -q 'violations 0$$'; then \
	        echo "$$run: $$line"; \
	    else \
	        echo "$$run: FAIL $$line"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0
	@cp -r $(2)/rtl $(2)/tb $(6)/broken/
	@sed -i '/OPCODE_DUMP:/,/OPCODE_LOAD:/{/else if (running)/{N;d}}' $(6)/broken/rtl/sqm_command_decoder.v
	@test $$(grep -c 'execute_status = STATUS_BUSY' $(6)/broken/rtl/sqm_command_decoder.v) -eq 3
	@$(call probe_files,$(6)/broken,$(patsubst $(2)/%,$(6)/broken/%,$(3))) > $(6)/broken/files.f
	@$(call simulate,dump_write_probe,$(6)/broken/files.f,+test=stop_cases $(5),$(6)/broken/stop_cases.log) || true
	@if grep -q 'violations 0$$' $(6)/broken/stop_cases.log || ! grep -q '^PROBE' $(6)/broken/stop_cases.log; then \
	    echo "the probe passed a decoder that takes a DUMP during an epoch"; exit 1; fi
	@grep -h '^PROBE' $(6)/broken/stop_cases.log
	@echo "$(1): PASS, and the copy that takes a DUMP during an epoch fails"
endef

survivor103-probe: $(LP_SRC)/design.json
	$(call dump_write_probe,survivor103-probe,$(LP_SRC),$(LP_RTL),$(PROBE_RUNS),,build/survivor103_probe)

# ----------------------------------------------------------------------------
# STOP decode edges against the transfer time
# ----------------------------------------------------------------------------

# stop_cases with formal/stop_window_probe.sv as top, on the 2.2 sources and
# on those of version 4. Every STOP that the bench places against E without
# a DUMP ahead must be decoded on the 8th core edge after its transfer, or
# on the 9th when the transfer falls within 1.67 ns before a core edge,
# since the simulator resolves the synchronizer at its first edge. A copy
# whose decoder raises cmd_stop one cycle late must fail.
STOP_PROBE := build/stop_window_probe

# $(call stop_probe_files,SOURCES,RTL)
stop_probe_files = { sed 's|\$$PDK_ROOT|$(PDK_ROOT)|' $(1)/tb/files.f; printf '%s\n' $(2) \
	$(1)/tb/sqm_axis_check.sv $(1)/tb/sqm_tb.sv formal/stop_window_probe.sv; }

stop-window-probe: $(LP_SRC)/design.json
	@rm -rf $(STOP_PROBE) && mkdir -p $(STOP_PROBE)/2.2 $(STOP_PROBE)/3.0 $(STOP_PROBE)/broken
	@$(call stop_probe_files,$(LP_SRC),$(LP_RTL)) > $(STOP_PROBE)/2.2/files.f
	@$(call stop_probe_files,$(LONG_SRC),$(LONG_RTL)) > $(STOP_PROBE)/3.0/files.f
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(STOP_PROBE)/broken/
	@perl -0pi -e 's/    \/\/ Actions\n/    reg stop_late = 1\x27b0;\n\n    \/\/ Actions\n/; s/cmd_stop  <= execute & \(opcode == OPCODE_STOP\);/stop_late <= execute & (opcode == OPCODE_STOP);\n            cmd_stop  <= stop_late;/' \
	    $(STOP_PROBE)/broken/rtl/sqm_command_decoder.v
	@test $$(grep -c 'stop_late' $(STOP_PROBE)/broken/rtl/sqm_command_decoder.v) -eq 3
	@$(call stop_probe_files,$(STOP_PROBE)/broken,$(patsubst $(LP_SRC)/%,$(STOP_PROBE)/broken/%,$(LP_RTL))) \
	    > $(STOP_PROBE)/broken/files.f
	@{ $(call simulate,stop_window_probe,$(STOP_PROBE)/2.2/files.f,+test=stop_cases,$(STOP_PROBE)/2.2/stop_cases.log) & \
	   $(call simulate,stop_window_probe,$(STOP_PROBE)/3.0/files.f,+test=stop_cases +cases=$(LONG_SRC)/tests/cases,$(STOP_PROBE)/3.0/stop_cases.log) & \
	   $(call simulate,stop_window_probe,$(STOP_PROBE)/broken/files.f,+test=stop_cases,$(STOP_PROBE)/broken/stop_cases.log) & \
	   wait; } || true
	@failed=0; \
	for release in 2.2 3.0; do \
	    line=$$(grep -h '^PROBE' $(STOP_PROBE)/$$release/stop_cases.log); \
	    if grep -q 'BENCH PASS' $(STOP_PROBE)/$$release/stop_cases.log && echo "$$line" | grep -q 'violations 0$$'; then \
	        echo "$$release: $$line"; \
	    else \
	        echo "$$release: FAIL $$line"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0
	@if grep -q 'violations 0$$' $(STOP_PROBE)/broken/stop_cases.log || ! grep -q '^PROBE' $(STOP_PROBE)/broken/stop_cases.log; then \
	    echo "the probe passed a decoder that raises cmd_stop one cycle late"; exit 1; fi
	@grep -h '^PROBE' $(STOP_PROBE)/broken/stop_cases.log
	@echo "stop-window-probe: PASS, and the copy with a late cmd_stop fails"

# stop_cases with formal/ready_pulse_probe.sv as top, on the 2.2 sources and
# on those of version 4. Each snapshot's ready pulse must be set at the 5th
# core edge after the edge that took the snapshot's last pair at the ports
# (found by its word), and idle after a snapshot must come no later than
# 5 + 10,998 + 9 edges after that edge (doc/interface.rst, section 7.1). A
# copy whose ready pulse is one cycle late must fail.
READY_PROBE := build/ready_pulse_probe

# $(call ready_probe_files,SOURCES,RTL)
ready_probe_files = { sed 's|\$$PDK_ROOT|$(PDK_ROOT)|' $(1)/tb/files.f; printf '%s\n' $(2) \
	$(1)/tb/sqm_axis_check.sv $(1)/tb/sqm_tb.sv formal/ready_pulse_probe.sv; }

ready-pulse-probe: $(LP_SRC)/design.json
	@rm -rf $(READY_PROBE) && mkdir -p $(READY_PROBE)/2.2 $(READY_PROBE)/3.0 $(READY_PROBE)/broken
	@$(call ready_probe_files,$(LP_SRC),$(LP_RTL)) > $(READY_PROBE)/2.2/files.f
	@$(call ready_probe_files,$(LONG_SRC),$(LONG_RTL)) > $(READY_PROBE)/3.0/files.f
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(READY_PROBE)/broken/
	@perl -0pi -e 's/            snapshot_ready <= capture & \(position\[8:0\] == 9\x27d511\);/            ready_early    <= capture & (position[8:0] == 9\x27d511);\n            snapshot_ready <= ready_early;/; s/(    always \@\(posedge gated_clk or negedge rst_n\) begin\n        if \(!rst_n\)\n            snapshot_ready)/    reg ready_early = 1\x27b0;\n\n$$1/' \
	    $(READY_PROBE)/broken/rtl/sqm_snapshot.v
	@test $$(grep -c 'ready_early' $(READY_PROBE)/broken/rtl/sqm_snapshot.v) -eq 3
	@$(call ready_probe_files,$(READY_PROBE)/broken,$(patsubst $(LP_SRC)/%,$(READY_PROBE)/broken/%,$(LP_RTL))) \
	    > $(READY_PROBE)/broken/files.f
	@{ $(call simulate,ready_pulse_probe,$(READY_PROBE)/2.2/files.f,+test=stop_cases,$(READY_PROBE)/2.2/stop_cases.log) & \
	   $(call simulate,ready_pulse_probe,$(READY_PROBE)/3.0/files.f,+test=stop_cases +cases=$(LONG_SRC)/tests/cases,$(READY_PROBE)/3.0/stop_cases.log) & \
	   $(call simulate,ready_pulse_probe,$(READY_PROBE)/broken/files.f,+test=stop_cases,$(READY_PROBE)/broken/stop_cases.log) & \
	   wait; } || true
	@failed=0; \
	for release in 2.2 3.0; do \
	    line=$$(grep -h '^PROBE snapshots' $(READY_PROBE)/$$release/stop_cases.log); \
	    if grep -q 'BENCH PASS' $(READY_PROBE)/$$release/stop_cases.log && echo "$$line" | grep -q 'violations 0$$'; then \
	        echo "$$release: $$line"; \
	    else \
	        echo "$$release: FAIL $$line"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0
	@if grep -q 'violations 0$$' $(READY_PROBE)/broken/stop_cases.log || ! grep -q '^PROBE snapshots' $(READY_PROBE)/broken/stop_cases.log; then \
	    echo "the probe passed a snapshot whose ready pulse is one cycle late"; exit 1; fi
	@grep -h '^PROBE snapshots' $(READY_PROBE)/broken/stop_cases.log
	@echo "ready-pulse-probe: PASS, and the copy with a late ready pulse fails"
