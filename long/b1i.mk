# ============================================================================
# b1i.mk   Version 4 epoch at the B1I rate
# ============================================================================

# The version 4 sources with the B1I bench patch, in a copy of their own.
# The case generator writes the run's stream and case into the copy, and
# the simulator runs the bench's b1i_epoch on the version 4 RTL.

.PHONY: long-b1i-epoch test-long-b1i-epoch

B1I       := build/long_b1i
B1I_SRC   := $(B1I)/src
B1I_PATCH := long/patches/03_b1i_epoch_bench.patch
B1I_CASE  := $(B1I_SRC)/tests/cases/b1i_epoch.hex

# ----------------------------------------------------------------------------
# Patched copy, file list, stream and case
# ----------------------------------------------------------------------------

$(B1I_SRC)/files.f: $(LONG_DESIGN) $(B1I_PATCH) long/b1i.mk
	@rm -rf $(B1I_SRC) && mkdir -p $(B1I_SRC)
	@cp -r $(LONG_SRC)/rtl $(LONG_SRC)/tb $(LONG_SRC)/model $(LONG_SRC)/tests $(B1I_SRC)/
	$(call apply_patches,$(B1I_SRC),$(B1I_PATCH))
	@{ sed 's|\$$PDK_ROOT|$(PDK_ROOT)|' $(B1I_SRC)/tb/files.f; \
	  printf '%s\n' $(patsubst $(LONG_SRC)/%,%,$(LONG_RTL)) tb/sqm_axis_check.sv tb/sqm_tb.sv; } > $@.new
	@mv $@.new $@

# The generator forks four processes for the stream and four for the model
$(B1I_CASE): $(B1I_SRC)/files.f
	@echo "stream and case of b1i_epoch"
	@start=$$SECONDS; cd $(B1I_SRC) && timeout 900 python3 tests/gen_cases.py b1i_epoch > ../generate.log 2>&1 \
	    || { tail -n 20 ../generate.log; exit 1; }; \
	    echo "generated in $$((SECONDS - start)) s" >> ../generate.log
	@test -s $(B1I_SRC)/tests/cases/stream_b1i.hex || { echo "no stream file"; exit 1; }

# ----------------------------------------------------------------------------
# Run and its failing case
# ----------------------------------------------------------------------------

long-b1i-epoch: $(B1I_CASE)
	@cat $(B1I)/generate.log
	@echo "b1i_epoch on the version 4 RTL"
	@start=$$SECONDS; cd $(B1I_SRC) && $(call simulate,sqm_tb,files.f,+test=b1i_epoch +cases=tests/cases,b1i_epoch.log); \
	    status=$$?; cat b1i_epoch.log; \
	    echo "simulated in $$((SECONDS - start)) s, exit $$status"; \
	    test $$status -eq 0 && test "$$(tail -n 1 b1i_epoch.log)" = "BENCH PASS" \
	    || { echo "long-b1i-epoch: the run did not end with BENCH PASS"; exit 1; }

# The same run on a copy whose register file stores SIGN_PATTERN as 0,
# while the case keeps the Neumann-Hoffman pattern. It must fail at the
# fold dump.
B1I_BAD := $(B1I)/bad

test-long-b1i-epoch: $(B1I_CASE)
	@rm -rf $(B1I_BAD) && mkdir -p $(B1I_BAD)
	@cp -r $(B1I_SRC)/rtl $(B1I_SRC)/tb $(B1I_SRC)/files.f $(B1I_BAD)/
	@sed -i "s/sign_pattern    <= write_data\[19:0\];/sign_pattern    <= 20'd0;/" $(B1I_BAD)/rtl/sqm_register_file.v
	@grep -q "sign_pattern    <= 20'd0;" $(B1I_BAD)/rtl/sqm_register_file.v
	@cd $(B1I_BAD) && if $(call simulate,sqm_tb,files.f,+test=b1i_epoch +cases=$(abspath $(B1I_SRC))/tests/cases,b1i_epoch.log); then \
	    echo "test-long-b1i-epoch: the run passed with SIGN_PATTERN stored as 0"; exit 1; fi
	@grep -m 1 -E '^BENCH FAIL DUMP fold: [0-9]+ of 4096 words differ' $(B1I_BAD)/b1i_epoch.log \
	    || { echo "test-long-b1i-epoch: the run failed for another reason"; tail -n 8 $(B1I_BAD)/b1i_epoch.log; exit 1; }
	@echo "test-long-b1i-epoch: the run fails as it must with SIGN_PATTERN stored as 0"
