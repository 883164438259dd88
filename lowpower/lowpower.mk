# ============================================================================
# lowpower.mk   Low-power respin of version 3 (release 2.2)
# ============================================================================

# Version 3 with the clock-gate patch, laid out anew in the 2.0 outline by
# the Makefile's own stages. Each target runs them in a sub-make whose build
# folder, settings file, sources, sign-off configuration and views are the
# respin's. Every flow change of the respin is switched on by its settings
# file alone, so the earlier releases build as before.

.PHONY: lp-source lp-synth lp-place lp-flow lp-bench lp-equivalence test-lp-equivalence test-lp-gate-check \
        lp-check-pins lp-check-floorplan lp-check-final lp-handoff lp-release-views lp-checks lp-signoff lp-ci lp-power

LP          := build/lp
LP_SRC      := $(LP)/src
LP_FLOW     := $(LP)/flow
LP_SETTINGS := lowpower/settings.tcl
LP_SIGNOFF  := signoff/batten_sqm_compact_lp.toml
LP_HANDOFF  := $(LP)/handoff
LP_VIEWS    := views/2.2
LP_PATCHES  := $(ECO2_PATCHES) eco/patches/05_drain_bound_transform_bench.patch lowpower/patches/01_clock_gates.patch

# The unit gates ahead of SRAM clock pins, which the equivalence proof
# bypasses and the bench's assertions cover
LP_UNIT_GATES := u_gate_fold.u_cell u_gate_eye.u_cell u_gate_snapshot.u_cell u_gate_transform.u_cell u_gate_welch.u_cell

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

$(LP)/stamps/src: FORCE
	$(call stamp,$@,$(LP_PATCHES) eco/eco.mk lowpower/lowpower.mk $(shell find $(ECO_FROZEN) -type f | sort))

$(LP_SRC)/design.json: $(LP)/stamps/src
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cp -r $(ECO_FROZEN) $(LP_SRC)/
	$(call apply_patches,$(LP_SRC),$(LP_PATCHES))
	@python3 eco/design_paths.py design.json $(LP_SRC) > $(LP_SRC)/design.json.new
	@mv $(LP_SRC)/design.json.new $(LP_SRC)/design.json

lp-source: $(LP_SRC)/design.json

LP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LP_SRC)/design.json 2>/dev/null)

# $(call lp_make,TARGETS [VARIABLES]): the Makefile's targets on the respin
lp_make = $(MAKE) --no-print-directory FLOW=$(LP_FLOW) FLOW_SETTINGS=$(LP_SETTINGS) \
	RTL_FILES="$(LP_RTL)" SIGNOFF=$(LP_SIGNOFF) HANDOFF=$(LP_HANDOFF) SDC="$(SDC) constraints/test_mode.sdc" \
	EARLY_OUT=build/signoff/lp_early $(1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

lp-synth: $(LP_SRC)/design.json
	$(call lp_make,synth)

lp-place: $(LP_SRC)/design.json
	$(call lp_make,place timing)

lp-flow: $(LP_SRC)/design.json
	$(call lp_make,finish picture-final)

# The version 3 bench with the patched RTL, as CI runs it
lp-bench: $(LP_SRC)/design.json
	signoff run $(LP_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/lp_bench -j $(THREADS)

# ----------------------------------------------------------------------------
# Equivalence of the clock-gate patch with version 3
# ----------------------------------------------------------------------------

# The patched netlist against the version 3 netlist, with each clock gate
# standing for the enable of its registers. Each netlist is proved equal to
# its own RTL by the placed-netlist proof and by the sign-off run.
LP_PROOF = $(realpath $(dir $(LP)))/$(notdir $(LP))/proof

lp-equivalence: $(LP_SRC)/design.json $(ECO2)/synth/batten_sqm.v
	$(call lp_make,synth)
	@mkdir -p $(LP)
	python3 scripts/bypass_gates.py $(LP_FLOW)/synth/batten_sqm.v $(LP)/proof_candidate.v $(LP_UNIT_GATES)
	$(call prove_enables,$(LP_PROOF),$(ECO2)/synth/batten_sqm.v,$(LP)/proof_candidate.v)

# The same proof with the command decoder's gate shut on execute, which
# must fail
LP_BAD := $(LP)/bad

test-lp-equivalence: $(LP_SRC)/design.json $(ECO2)/synth/batten_sqm.v
	@rm -rf $(LP_BAD) && mkdir -p $(LP_BAD)/synth
	@cp -r $(LP_SRC)/rtl $(LP_BAD)/
	@sed -i 's/assign word_load = command_read | header_taken | data_taken | execute;/assign word_load = command_read | header_taken | data_taken;/' \
	    $(LP_BAD)/rtl/sqm_command_decoder.v
	@grep -q 'assign word_load = command_read | header_taken | data_taken;' $(LP_BAD)/rtl/sqm_command_decoder.v
	@printf '%s\n' $(patsubst $(LP_SRC)/%,$(LP_BAD)/%,$(LP_RTL)) > $(LP_BAD)/synth/sources.f
	$(call synthesize,$(LP_BAD)/synth,$(LP_BAD)/synth/sources.f)
	python3 scripts/bypass_gates.py $(LP_BAD)/synth/batten_sqm.v $(LP_BAD)/proof_candidate.v $(LP_UNIT_GATES)
	$(call refute_enables,$(realpath $(LP_BAD))/proof,$(ECO2)/synth/batten_sqm.v,$(LP_BAD)/proof_candidate.v)
	@echo "test-lp-equivalence: the proof finds the difference of the broken gate, as it must"

# The bench's unit-gate assertions on a copy whose fold unit gate opens
# for dumps alone, which must fail
test-lp-gate-check: $(LP_SRC)/design.json
	@rm -rf $(LP_BAD)/gate && mkdir -p $(LP_BAD)/gate
	@cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/tests $(LP_BAD)/gate/
	@sed -i "s/(unit_en | (mem_active & (mem_select == 3'd0)) | fold0_enable | fold1_enable)/(mem_active \& (mem_select == 3'd0))/" \
	    $(LP_BAD)/gate/rtl/batten_sqm.v
	@grep -q "\.enable    (mem_active & (mem_select == 3'd0))," $(LP_BAD)/gate/rtl/batten_sqm.v
	@{ sed 's|\$$PDK_ROOT|$(PDK_ROOT)|' tb/files.f; \
	  printf '%s\n' $(patsubst $(LP_SRC)/%,%,$(LP_RTL)) tb/sqm_axis_check.sv tb/sqm_tb.sv; } > $(LP_BAD)/gate/files.f
	@cd $(LP_BAD)/gate && if $(call simulate,sqm_tb,files.f,+test=saturation,saturation.log); then \
	    echo "the bench passed a fold gate that stays shut in the epoch"; exit 1; fi
	@grep -m 1 'a gate below u_gate_fold opens while it is shut' $(LP_BAD)/gate/saturation.log
	@echo "test-lp-gate-check: the bench fails as it must on the broken unit gate"

# ----------------------------------------------------------------------------
# Floorplan, spare and scan targets
# ----------------------------------------------------------------------------

LP_CHECK := $(LP_FLOW)/check
lp_floorplan = FLOW_BUILD=$(LP_FLOW) FLOW_SETTINGS=$(LP_SETTINGS) CHECK_STAGE=placed

# The check on the placed layout, then on a copy whose spare gate has its
# enable on a tie-high cell, which must fail
lp-check-floorplan: $(LP_SRC)/design.json
	$(call lp_make,check-floorplan)
	@echo "the same check with the spare flops' gate enable tied high, which must fail"
	@python3 scripts/untie_spare.py $(LP_FLOW)/detail_place/detail_place.def $(LP_CHECK)/gate_open.def \
	    spare_clock_gate GATE --to spare_0_tie_net_2
	@if $(lp_floorplan) CHECK_DEF=$(LP_CHECK)/gate_open.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(LP_CHECK)/gate_open.log); then \
	    echo "the check passed a spare gate whose enable is tied high"; exit 1; fi
	@grep 'FAIL spares/clock_gate (.*GATE not on test_mode' $(LP_CHECK)/gate_open.log
	@tail -1 $(LP_CHECK)/gate_open.log

lp-check-final: $(LP_SRC)/design.json
	@mkdir -p $(LP_CHECK)
	@echo "floorplan, spare and scan targets on the final 2.2 layout"
	@$(lp_floorplan) CHECK_DEF=$(LP_FLOW)/final/batten_sqm.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(LP_CHECK)/final.log) \
	    || { grep -E 'FAIL|Error' $(LP_CHECK)/final.log; exit 1; }
	@grep -E 'core_size|spares/|chain_count|chain_balance' $(LP_CHECK)/final.log
	@tail -1 $(LP_CHECK)/final.log

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

lp-handoff: $(LP_SRC)/design.json
	$(call lp_make,handoff)
	python3 scripts/spare_table.py $(LP_FLOW)/final/batten_sqm.def > $(LP_HANDOFF)/spares.txt
	@sed -n 3p $(LP_HANDOFF)/spares.txt

# The pins of the 2.2 abstract against 2.1's, then 1.1's against 2.1's,
# which must fail
lp-check-pins: lp-handoff
	python3 scripts/compare_lef_pins.py $(ECO2_VIEWS)/batten_sqm.lef $(LP_HANDOFF)/batten_sqm.lef
	@if python3 scripts/compare_lef_pins.py $(ECO2_VIEWS)/batten_sqm.lef $(ECO_VIEWS)/batten_sqm.lef > $(LP)/pins_bad.txt; then \
	    echo "the pin comparison passed 1.1's abstract against 2.1's"; exit 1; fi
	@tail -1 $(LP)/pins_bad.txt

lp-release-views: lp-handoff
	@mkdir -p $(LP_VIEWS)
	cp $(LP_HANDOFF)/batten_sqm.lef $(foreach corner,$(HANDOFF_CORNERS),$(LP_HANDOFF)/batten_sqm_$(corner).lib) \
	    $(LP_HANDOFF)/spares.txt $(LP_VIEWS)/
	FLOW_BUILD=$(LP_FLOW) FLOW_SETTINGS=$(LP_SETTINGS) PICTURE_DEF=$(LP_FLOW)/final/batten_sqm.def \
	    PICTURE_OUT=$(LP)/layout.png PICTURE_SMALL=doc/images/layout_2_2.png PICTURE_SMALL_WIDTH=800 \
	    $(call picture,flow/picture.tcl,$(LP)/picture_release.log)
	FLOW_BUILD=$(LP_FLOW) FLOW_SETTINGS=$(LP_SETTINGS) PICTURE_DEF=$(LP_FLOW)/final/batten_sqm.def \
	    PICTURE_OUT=doc/images/lp_fold_branch.png PICTURE_GATE=u_gate_fold.u_cell \
	    $(call picture,lowpower/branch_picture.tcl,$(LP)/picture_branch.log)
	@grep '^branch_picture' $(LP)/picture_branch.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

LP_CHECKS_ARGS = CHECKS=$(LP)/checks SRAM_LEAD="0.30 0.50" \
	BENCH_FILES="$(LP_SRC)/tb/sqm_axis_check.sv $(LP_SRC)/tb/sqm_tb.sv" \
	ONES_RTL="$(LP_RTL)" ONES_CONTROL=$(LP_SRC)/rtl/sqm_control.v

lp-checks: $(LP_SRC)/design.json
	@failed=0; \
	$(call lp_make,-k checks test-checks $(LP_CHECKS_ARGS)) || failed=1; \
	$(MAKE) --no-print-directory lp-check-floorplan || failed=1; \
	$(MAKE) --no-print-directory lp-check-final || failed=1; \
	$(call lp_make,equivalence) || failed=1; \
	$(MAKE) --no-print-directory lp-equivalence || failed=1; \
	$(MAKE) --no-print-directory test-lp-equivalence || failed=1; \
	$(MAKE) --no-print-directory test-lp-gate-check || failed=1; \
	$(MAKE) --no-print-directory formal-mutants-v3 || failed=1; \
	$(MAKE) --no-print-directory lp-check-pins || failed=1; \
	$(call lp_make,-k handoff-check test-handoff-check HANDOFF_VIEWS=$(LP_HANDOFF) \
	    HANDOFF_CHECK=$(LP)/handoff_check SIGNOFF_REPORT=build/signoff/lp/report.json) || failed=1; \
	test $$failed -eq 0

# The layout, its views, the whole sign-off run, which must end in
# SIGNOFF PASS, and every own check
lp-signoff: $(LP_SRC)/design.json
	$(call lp_make,finish picture-final)
	$(MAKE) --no-print-directory lp-handoff
	@mkdir -p build/signoff
	@failed=0; \
	$(call signoff_pass,$(LP_SIGNOFF),build/signoff/lp) || failed=1; \
	$(MAKE) --no-print-directory -k lp-checks || failed=1; \
	test $$failed -eq 0

# Continuous integration: the respin's floorplan check with its failing
# case, the proof of the clock-gate patch and the assertions' failing case
lp-ci: $(LP_SRC)/design.json
	@failed=0; \
	$(MAKE) --no-print-directory lp-check-floorplan || failed=1; \
	$(MAKE) --no-print-directory lp-equivalence || failed=1; \
	$(MAKE) --no-print-directory test-lp-gate-check || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Power by unit and group, 2.2 beside 2.1
# ----------------------------------------------------------------------------

# Both layouts' idle and workload runs, each with its own sources' bench,
# and the two side by side
LP_POWER := $(LP)/power

lp-power: $(LP_SRC)/design.json $(ECO2_SRC)/design.json
	@$(MAKE) --no-print-directory -j2 power-units POWER_UNITS_DIR=$(LP_POWER)/2.1 \
	    POWER_UNITS_LAYOUT=$(ECO2_FLOW)/final/batten_sqm \
	    POWER_UNITS_BENCH="$(ECO2_SRC)/tb/sqm_axis_check.sv $(ECO2_SRC)/tb/sqm_tb.sv" > /dev/null
	@$(MAKE) --no-print-directory -j2 power-units-table POWER_UNITS_DIR=$(LP_POWER)/2.2 \
	    POWER_UNITS_LAYOUT=$(LP_FLOW)/final/batten_sqm POWER_UNITS_BASE=$(LP_POWER)/2.1 \
	    POWER_UNITS_BENCH="$(LP_SRC)/tb/sqm_axis_check.sv $(LP_SRC)/tb/sqm_tb.sv"

