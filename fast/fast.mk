# ============================================================================
# fast.mk   135 MHz speed grade of release 2.2 (release 2.3)
# ============================================================================

# The 2.2 sources, laid out anew in the 2.0 outline with 2.1's pins and
# closed at a 135 MHz core clock by the Makefile's own stages. Each target
# runs them in a sub-make whose build folder, settings file, constraints,
# sign-off configuration and views are the grade's. Every flow change of the
# grade is switched on by its settings file alone, and the shared constraint
# files stay as the 120 MHz releases read them.

.PHONY: fast-design fast-synth fast-place fast-flow fast-bench fast-timing-before fast-timing-classes \
        fast-check-constraints test-fast-check-constraints fast-check-floor test-fast-check-floor \
        fast-check-pins fast-check-min-period fast-check-floorplan fast-check-final fast-handoff fast-release-views \
        fast-checks fast-signoff fast-ci fast-power

FAST          := build/fast
FAST_FLOW     := $(FAST)/flow
FAST_SETTINGS := fast/settings.tcl
FAST_SIGNOFF  := signoff/batten_sqm_fast.toml
FAST_HANDOFF  := $(FAST)/handoff
FAST_VIEWS    := views/2.3
FAST_DESIGN   := $(FAST)/design.json

# The grade's core period, which its clock file, design description and
# power runs give
FAST_PERIOD   := 7.407

# The grade's function-mode clock and port files and the shared ones that
# they stand in for
FAST_CLOCKS   := constraints/clocks_func_fast.sdc
FAST_PORTS    := constraints/ports_fast.sdc
FAST_SDC      := $(FAST_CLOCKS) $(FAST_PORTS) constraints/clocks_shift.sdc constraints/mode_shift.sdc constraints/test_mode.sdc
FAST_FUNC_SDC := constraints/mode_func.sdc $(FAST_CLOCKS) $(FAST_PORTS)

# ----------------------------------------------------------------------------
# Design description: the 2.2 copy of the sources at 7.407 ns
# ----------------------------------------------------------------------------

$(FAST_DESIGN): $(LP_SRC)/design.json fast/design_fast.py
	@mkdir -p $(@D)
	python3 fast/design_fast.py $(LP_SRC)/design.json $(FAST_PERIOD) $(FAST_CLOCKS) $(FAST_PORTS) > $@.new
	@mv $@.new $@

fast-design: $(FAST_DESIGN)

# $(call fast_make,TARGETS [VARIABLES]): the Makefile's targets on the grade
fast_make = $(MAKE) --no-print-directory FLOW=$(FAST_FLOW) FLOW_SETTINGS=$(FAST_SETTINGS) \
	RTL_FILES="$(LP_RTL)" SIGNOFF=$(FAST_SIGNOFF) HANDOFF=$(FAST_HANDOFF) SDC="$(FAST_SDC)" \
	SYNTH_SDC="$(FAST_CLOCKS) $(FAST_PORTS)" HANDOFF_PORTS=$(FAST_PORTS) FUNC_SDC="$(FAST_FUNC_SDC)" \
	SHIFT_SDC="constraints/mode_shift.sdc constraints/clocks_shift.sdc $(FAST_PORTS)" \
	BENCH_PLUSARGS=+period_ns=$(FAST_PERIOD) EARLY_OUT=build/signoff/fast_early $(1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

fast-synth: $(FAST_DESIGN)
	$(call fast_make,synth)

fast-place: $(FAST_DESIGN)
	$(call fast_make,place timing)

fast-flow: $(FAST_DESIGN)
	$(call fast_make,finish picture-final)

# The 2.2 bench with the 2.2 sources at 7.407 ns, as CI runs it
fast-bench: $(FAST_DESIGN)
	signoff run $(FAST_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/fast_bench -j $(THREADS)

# ----------------------------------------------------------------------------
# Timing by class
# ----------------------------------------------------------------------------

# $(call timing_classes,DEF,SPEF,FOLDER[,FLOW,SETTINGS]): failing and near
# setup endpoints by class, with the constraints of the settings (the
# grade's by default). The slow corner's parasitics are those that the
# sign-off run extracts, since the flow's own file has nominal wire
# capacitance and reads wire-heavy paths up to 0.5 ns early.
timing_classes = @test -f $(2) || { echo "no parasitics $(2): run the sign-off run of the layout first"; exit 1; }; \
	mkdir -p $(3) && FLOW_BUILD=$(or $(4),$(FAST_FLOW)) FLOW_SETTINGS=$(or $(5),$(FAST_SETTINGS)) \
	CHECK_DEF=$(1) CHECK_PARASITICS=$(2) CHECK_REPORT=$(3)/classes.txt \
	$(call layout_check,scripts/timing_classes.tcl,$(3)/classes.log) \
	|| { grep -E 'Error|error' $(3)/classes.log; exit 1; }; cat $(3)/classes.txt

SIGNOFF_SLOW_SPEF = build/signoff/$(1)/parasitics/slow_1p08V_125C.spef

# The final 2.2 layout (the one in build/lp) timed at 7.407 ns, before any
# change
fast-timing-before: $(LP_SRC)/design.json
	@test -f $(LP_FLOW)/final/batten_sqm.def || { echo "no final 2.2 layout in $(LP_FLOW): run make lp-flow"; exit 1; }
	$(call timing_classes,$(LP_FLOW)/final/batten_sqm.def,$(call SIGNOFF_SLOW_SPEF,lp),$(FAST)/before)

# The grade's final layout by class
fast-timing-classes: $(FAST_DESIGN)
	@test -f $(FAST_FLOW)/final/batten_sqm.def || { echo "no final 2.3 layout in $(FAST_FLOW): run make fast-flow"; exit 1; }
	$(call timing_classes,$(FAST_FLOW)/final/batten_sqm.def,$(call SIGNOFF_SLOW_SPEF,fast),$(FAST)/classes)

# ----------------------------------------------------------------------------
# The grade's constraint files against the shared ones
# ----------------------------------------------------------------------------

# Each file of the grade differs from the shared file that it stands in for
# only in the lines listed: the core period and the bounds, at most 7.0 ns
FAST_CONSTRAINT_PAIRS := \
	constraints/clocks_func.sdc:$(FAST_CLOCKS) \
	constraints/ports.sdc:$(FAST_PORTS) \
	scripts/handoff_top.sdc:scripts/handoff_top_fast.sdc

fast-check-constraints:
	python3 scripts/compare_constraints.py --period $(FAST_PERIOD) --max-delay 7.0 $(FAST_CONSTRAINT_PAIRS)

# The comparison on a copy of the grade's port file whose reset bound is
# left at 8.0 ns, and on one with a changed budget, which must both fail
test-fast-check-constraints:
	@mkdir -p $(FAST)/bad/constraints
	@sed 's/^set_max_delay 7.0 -ignore_clock_latency -from \[get_ports {core_rst_n fabric_rst_n}\]/set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]/' \
	    $(FAST_PORTS) > $(FAST)/bad/constraints/reset_bound.sdc
	@if python3 scripts/compare_constraints.py --period $(FAST_PERIOD) --max-delay 7.0 \
	    constraints/ports.sdc:$(FAST)/bad/constraints/reset_bound.sdc > $(FAST)/bad/constraints/reset_bound.txt; then \
	    echo "test-fast-check-constraints: a reset bound of 8.0 ns passed"; exit 1; fi
	@grep 'FAIL.*set_max_delay 8.0' $(FAST)/bad/constraints/reset_bound.txt
	@sed 's/-max 3.3 \$$sample_inputs/-max 3.0 $$sample_inputs/' $(FAST_PORTS) > $(FAST)/bad/constraints/budget.sdc
	@if python3 scripts/compare_constraints.py --period $(FAST_PERIOD) --max-delay 7.0 \
	    constraints/ports.sdc:$(FAST)/bad/constraints/budget.sdc > $(FAST)/bad/constraints/budget.txt; then \
	    echo "test-fast-check-constraints: a changed sample budget passed"; exit 1; fi
	@grep 'FAIL.*-max 3.0' $(FAST)/bad/constraints/budget.txt
	@echo "test-fast-check-constraints: both broken copies fail as they must"

# ----------------------------------------------------------------------------
# Floorplan, spare and scan targets
# ----------------------------------------------------------------------------

FAST_CHECK := $(FAST_FLOW)/check
fast_floorplan = FLOW_BUILD=$(FAST_FLOW) FLOW_SETTINGS=$(FAST_SETTINGS) CHECK_STAGE=placed

# The check on the placed layout, then on a copy whose spare gate has its
# enable on a tie-high cell, which must fail
fast-check-floorplan: $(FAST_DESIGN)
	$(call fast_make,check-floorplan)
	@echo "the same check with the spare flops' gate enable tied high, which must fail"
	@python3 scripts/untie_spare.py $(FAST_FLOW)/detail_place/detail_place.def $(FAST_CHECK)/gate_open.def \
	    spare_clock_gate GATE --to spare_0_tie_net_2
	@if $(fast_floorplan) CHECK_DEF=$(FAST_CHECK)/gate_open.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(FAST_CHECK)/gate_open.log); then \
	    echo "the check passed a spare gate whose enable is tied high"; exit 1; fi
	@grep 'FAIL spares/clock_gate (.*GATE not on test_mode' $(FAST_CHECK)/gate_open.log
	@tail -1 $(FAST_CHECK)/gate_open.log

fast-check-final: $(FAST_DESIGN)
	@mkdir -p $(FAST_CHECK)
	@echo "floorplan, spare and scan targets on the final 2.3 layout"
	@$(fast_floorplan) CHECK_DEF=$(FAST_FLOW)/final/batten_sqm.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(FAST_CHECK)/final.log) \
	    || { grep -E 'FAIL|Error' $(FAST_CHECK)/final.log; exit 1; }
	@grep -E 'core_size|spares/|chain_count|chain_balance' $(FAST_CHECK)/final.log
	@tail -1 $(FAST_CHECK)/final.log
	@echo "the same check with chain 1 cut ahead of its scan output gate, which must fail"
	@python3 scripts/untie_spare.py $(FAST_FLOW)/final/batten_sqm.def $(FAST_CHECK)/chain_cut.def scan_out_gate_1 A
	@if $(fast_floorplan) CHECK_DEF=$(FAST_CHECK)/chain_cut.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(FAST_CHECK)/chain_cut.log); then \
	    echo "the check passed a chain with no way to its scan output"; exit 1; fi
	@grep 'FAIL chain/1 (.*to no scan output' $(FAST_CHECK)/chain_cut.log
	@tail -1 $(FAST_CHECK)/chain_cut.log

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

fast-handoff: $(FAST_DESIGN)
	$(call fast_make,handoff)
	python3 scripts/spare_table.py $(FAST_FLOW)/final/batten_sqm.def > $(FAST_HANDOFF)/spares.txt
	@sed -n 3p $(FAST_HANDOFF)/spares.txt

# The pins of the 2.3 abstract against 2.2's, then 1.1's against 2.2's,
# which must fail
fast-check-pins: fast-handoff
	python3 scripts/compare_lef_pins.py $(LP_VIEWS)/batten_sqm.lef $(FAST_HANDOFF)/batten_sqm.lef
	@if python3 scripts/compare_lef_pins.py $(LP_VIEWS)/batten_sqm.lef $(ECO_VIEWS)/batten_sqm.lef > $(FAST)/pins_bad.txt; then \
	    echo "the pin comparison passed 1.1's abstract against 2.2's"; exit 1; fi
	@tail -1 $(FAST)/pins_bad.txt

fast-release-views: fast-handoff
	@mkdir -p $(FAST_VIEWS)
	cp $(FAST_HANDOFF)/batten_sqm.lef $(foreach corner,$(HANDOFF_CORNERS),$(FAST_HANDOFF)/batten_sqm_$(corner).lib) \
	    $(FAST_HANDOFF)/spares.txt $(FAST_VIEWS)/
	FLOW_BUILD=$(FAST_FLOW) FLOW_SETTINGS=$(FAST_SETTINGS) PICTURE_DEF=$(FAST_FLOW)/final/batten_sqm.def \
	    PICTURE_OUT=$(FAST)/layout.png PICTURE_SMALL=doc/images/layout_2_3.png PICTURE_SMALL_WIDTH=800 \
	    $(call picture,flow/picture.tcl,$(FAST)/picture_release.log)

# The core clock's minimum period in every Liberty view of the grade, then
# the same views held to 7.0 ns, which must fail
fast-check-min-period:
	python3 scripts/check_min_period.py --clock core_clk --max $(FAST_PERIOD) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(FAST_HANDOFF)/batten_sqm_$(corner).lib)
	@if python3 scripts/check_min_period.py --clock core_clk --max 7.0 $(FAST_HANDOFF)/batten_sqm_slow.lib \
	    > $(FAST)/min_period_bad.txt; then echo "the period check passed the slow view at 7.0 ns"; exit 1; fi
	@grep -m 1 FAIL $(FAST)/min_period_bad.txt

# ----------------------------------------------------------------------------
# Setup floor for a later metal-only change
# ----------------------------------------------------------------------------

# Every function-mode path at the slow corner that does not start at an SRAM
# output pin keeps at least FAST_FLOOR of setup slack in the sign-off run's
# timing; a read of a macro into its first register needs only 0
FAST_FLOOR        := 0.15
FAST_FLOOR_REPORT ?= build/signoff/fast

fast-check-floor:
	python3 scripts/check_setup_floor.py $(FAST_FLOOR_REPORT) --mode func --corner slow --floor $(FAST_FLOOR) \
	    > $(FAST)/setup_floor.txt; status=$$?; cat $(FAST)/setup_floor.txt; exit $$status

# The same check with a floor above the worst path that does not start at
# an SRAM, which must fail
test-fast-check-floor:
	@mkdir -p $(FAST)/bad
	@if python3 scripts/check_setup_floor.py $(FAST_FLOOR_REPORT) --mode func --corner slow --floor 5.0 \
	    > $(FAST)/bad/setup_floor.txt; then \
	    echo "test-fast-check-floor: a floor of 5.0 ns passed"; exit 1; fi
	@grep -m 1 '^check_setup_floor: FAIL' $(FAST)/bad/setup_floor.txt
	@echo "test-fast-check-floor: the check fails as it must"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

FAST_CHECKS_ARGS = CHECKS=$(FAST)/checks SRAM_LEAD="0.30 0.50" \
	BENCH_FILES="$(LP_SRC)/tb/sqm_axis_check.sv $(LP_SRC)/tb/sqm_tb.sv" \
	ONES_RTL="$(LP_RTL)" ONES_CONTROL=$(LP_SRC)/rtl/sqm_control.v

fast-checks: $(FAST_DESIGN)
	@failed=0; \
	$(call fast_make,-k checks test-checks $(FAST_CHECKS_ARGS)) || failed=1; \
	$(MAKE) --no-print-directory fast-check-constraints || failed=1; \
	$(MAKE) --no-print-directory test-fast-check-constraints || failed=1; \
	$(MAKE) --no-print-directory fast-check-floor || failed=1; \
	$(MAKE) --no-print-directory test-fast-check-floor || failed=1; \
	$(MAKE) --no-print-directory fast-check-floorplan || failed=1; \
	$(MAKE) --no-print-directory fast-check-final || failed=1; \
	$(call fast_make,equivalence) || failed=1; \
	$(MAKE) --no-print-directory formal-lp-gates || failed=1; \
	$(MAKE) --no-print-directory formal-survivor103 || failed=1; \
	$(MAKE) --no-print-directory survivor103-probe || failed=1; \
	$(MAKE) --no-print-directory fast-check-pins || failed=1; \
	$(MAKE) --no-print-directory fast-check-min-period || failed=1; \
	$(call fast_make,-k handoff-check test-handoff-check HANDOFF_VIEWS=$(FAST_HANDOFF) \
	    HANDOFF_CHECK=$(FAST)/handoff_check SIGNOFF_REPORT=build/signoff/fast/report.json) || failed=1; \
	test $$failed -eq 0

# The layout, its views, the whole sign-off run, which must end in
# SIGNOFF PASS, and every own check
fast-signoff: $(FAST_DESIGN)
	$(call fast_make,finish picture-final)
	$(MAKE) --no-print-directory fast-handoff
	@mkdir -p build/signoff
	@failed=0; \
	$(call signoff_pass,$(FAST_SIGNOFF),build/signoff/fast) || failed=1; \
	$(MAKE) --no-print-directory -k fast-checks || failed=1; \
	test $$failed -eq 0

# Continuous integration: the grade's constraint files with their failing
# cases, its flow through placement with the floorplan check and the early
# sign-off run
fast-ci: $(FAST_DESIGN)
	@failed=0; \
	$(MAKE) --no-print-directory fast-check-constraints || failed=1; \
	$(MAKE) --no-print-directory test-fast-check-constraints || failed=1; \
	$(MAKE) --no-print-directory fast-check-floorplan || failed=1; \
	$(call fast_make,early) || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Power by unit and group at 135 MHz, 2.3 beside 2.2
# ----------------------------------------------------------------------------

# 2.2's runs time its final layout at its own 120 MHz with the shared clock
# file; 2.3's pass the grade's period to the bench and time with the grade's
# clock file
FAST_POWER := $(FAST)/power

fast-power: $(FAST_DESIGN)
	@$(MAKE) --no-print-directory -j2 power-units POWER_UNITS_DIR=$(FAST_POWER)/2.2 \
	    POWER_UNITS_LAYOUT=$(LP_FLOW)/final/batten_sqm \
	    POWER_UNITS_BENCH="$(LP_SRC)/tb/sqm_axis_check.sv $(LP_SRC)/tb/sqm_tb.sv" > /dev/null
	@$(call fast_make,-j2 power-units-table POWER_UNITS_DIR=$(FAST_POWER)/2.3 \
	    POWER_UNITS_LAYOUT=$(FAST_FLOW)/final/batten_sqm POWER_UNITS_BASE=$(FAST_POWER)/2.2 \
	    POWER_UNITS_BENCH="$(LP_SRC)/tb/sqm_axis_check.sv $(LP_SRC)/tb/sqm_tb.sv")
	@grep -H '^run ' $(FAST_POWER)/2.2/idle.log $(FAST_POWER)/2.2/workload.log $(FAST_POWER)/2.3/idle.log $(FAST_POWER)/2.3/workload.log
