# ============================================================================
# long.mk   Long-code derivative with 1,024-word fold banks (release 3.0)
# ============================================================================

# Version 4, the 2.2 sources with the version 4 patch and its bench patch,
# laid out in an outline of its own by the Makefile's own stages. Each
# target runs them in a sub-make whose build folder, settings file,
# sources, macros, sign-off configuration and views are the derivative's.
# Every flow change of 3.0 is switched on by its settings file alone.

.PHONY: long-source long-plan long-synth long-place long-flow long-tree long-probe long-bench long-check-floorplan \
        long-check-final long-check-floor test-long-check-floor long-handoff long-release-views long-checks \
        long-signoff long-ci long-power long-timing-classes long-read-paths long-read-paths-final long-sample-ports

LONG          := build/long
LONG_SRC      := $(LONG)/src
LONG_FLOW     := $(LONG)/flow
LONG_SETTINGS := long/settings.tcl
LONG_SIGNOFF  := signoff/batten_sqm_long.toml
LONG_HANDOFF  := $(LONG)/handoff
LONG_VIEWS    := views/3.0
LONG_DESIGN   := $(LONG)/design.json
LONG_PATCHES  := $(LP_PATCHES) long/patches/01_version4.patch long/patches/02_version4_bench.patch

# The fold banks' macro, beside the four of the earlier releases
LONG_MACRO    := RM_IHPSG13_1P_1024x64_c2_bm_bist

# Bench runs of version 4. A design description holds at most twelve
# entries, so they run after clipped in its entry, each from a power-on.
# The workload entry stays alone, because power takes its activity.
LONG_TESTS    := clipped,long_code,start_chip,period_signs,long_registers,long_dump,at_count_lead

# Macro arrangement of the settings file, for a trial in a folder of its
# own (empty: the chosen one)
LONG_ARRANGEMENT ?=

# ----------------------------------------------------------------------------
# Patched copy of the sources and its design description
# ----------------------------------------------------------------------------

$(LONG)/stamps/src: FORCE
	$(call stamp,$@,$(LONG_PATCHES) eco/eco.mk lowpower/lowpower.mk long/long.mk $(shell find $(ECO_FROZEN) -type f | sort))

$(LONG_SRC)/design.json: $(LONG)/stamps/src
	@rm -rf $(LONG_SRC) && mkdir -p $(LONG_SRC)
	@cp -r $(ECO_FROZEN) $(LONG_SRC)/
	$(call apply_patches,$(LONG_SRC),$(LONG_PATCHES))
	@python3 eco/design_paths.py design.json $(LONG_SRC) > $(LONG_SRC)/design.json.new
	@mv $(LONG_SRC)/design.json.new $(LONG_SRC)/design.json

$(LONG_DESIGN): $(LONG_SRC)/design.json long/design_long.py long/long.mk
	python3 long/design_long.py $(LONG_SRC)/design.json $(LONG_SRC) $(LONG_TESTS) > $@.new
	@mv $@.new $@

long-source: $(LONG_DESIGN)

# The probes of formal/lp_formal.mk also read the version 4 sources, and
# that file is included before LONG_DESIGN is set
stop-window-probe ready-pulse-probe: $(LONG_DESIGN)

LONG_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LONG_DESIGN) 2>/dev/null)

# $(call long_make,TARGETS [VARIABLES]): the Makefile's targets on the
# derivative. Synthesis reads the fold banks' macro from SYNTH_EXTRA_MACROS,
# which the sub-make's command line exports, and the simulations and proofs
# read it from MACROS.
long_make = $(MAKE) --no-print-directory FLOW=$(LONG_FLOW) FLOW_SETTINGS=$(LONG_SETTINGS) \
	RTL_FILES="$(LONG_RTL)" SIGNOFF=$(LONG_SIGNOFF) HANDOFF=$(LONG_HANDOFF) SDC="$(SDC) constraints/test_mode.sdc" \
	MACROS="$(MACROS) $(LONG_MACRO)" SYNTH_EXTRA_MACROS=$(LONG_MACRO) LONG_ARRANGEMENT=$(LONG_ARRANGEMENT) \
	EARLY_OUT=build/signoff/long_early $(1)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The outline, channel rows and channel loads of each arrangement
long-plan:
	python3 long/plan.py

long-synth: $(LONG_DESIGN)
	$(call long_make,synth)

long-place: $(LONG_DESIGN)
	$(call long_make,place timing)

long-flow: $(LONG_DESIGN)
	$(call long_make,finish picture-final)

# Layout through the clock tree, for the SRAM leads and the skew before
# any route
long-tree: $(LONG_DESIGN)
	$(call long_make,cts)
	@cat $(LONG_FLOW)/cts/sram_lead.txt $(LONG_FLOW)/cts/clock_spread.txt

# Comparison of floorplans before any detailed route: global route of the
# legal placement, its routing-demand map, the units' places and channel
# densities, the wire from each SRAM output pin to its first register, and
# the distance of each SRAM wrapper's gate from its macro's clock pin.
# A trial arrangement runs as
# make long-place long-probe LONG_FLOW=build/long/trial_e/flow LONG_ARRANGEMENT=E
LONG_PROBE = $(LONG_FLOW)/probe
long_check = FLOW_BUILD=$(LONG_FLOW) FLOW_SETTINGS=$(LONG_SETTINGS) LONG_ARRANGEMENT=$(LONG_ARRANGEMENT)

long-probe: $(LONG_DESIGN)
	@mkdir -p $(LONG_PROBE)
	@$(long_check) $(call layout_check,compact/probe.tcl,$(LONG_PROBE)/probe.log) \
	    || { grep -E 'Error' $(LONG_PROBE)/probe.log; exit 1; }
	@grep -E '^probe|worst slack|^Total ' $(LONG_PROBE)/probe.log
	@$(long_check) $(call picture,compact/congestion.tcl,$(LONG_PROBE)/congestion.log)
	@echo "wrote $(LONG_PROBE)/congestion.png"
	$(call long_make,units)
	@$(long_check) CHECK_DEF=$(LONG_FLOW)/detail_place/detail_place.def CHECK_REPORT=$(LONG_PROBE)/read_wires.txt \
	    $(call layout_check,scripts/sram_read_wires.tcl,$(LONG_PROBE)/read_wires.log) \
	    || { grep -E 'Error' $(LONG_PROBE)/read_wires.log; exit 1; }
	@cat $(LONG_PROBE)/read_wires.txt
	@$(long_check) CHECK_STAGE=placed CHECK_DEF=$(LONG_FLOW)/detail_place/detail_place.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(LONG_PROBE)/floorplan.log); \
	    grep -E 'gate_distance|read_registers' $(LONG_PROBE)/floorplan.log; tail -1 $(LONG_PROBE)/floorplan.log

# Every fold read path with its wire, lead and slack: on the legal
# placement with ideal clocks, and on the tree with propagated clocks, both
# with wires estimated from the placement
LONG_READS = $(LONG)/read_paths

long-read-paths: $(LONG_DESIGN)
	@mkdir -p $(LONG_READS)
	@$(long_check) CHECK_DEF=$(LONG_FLOW)/detail_place/detail_place.def CHECK_PARASITICS=placement \
	    CHECK_WRAPPERS="u_fold_ram0 u_fold_ram1" CHECK_REPORT=$(LONG_READS)/placed.txt \
	    $(call layout_check,scripts/sram_read_paths.tcl,$(LONG_READS)/placed.log) \
	    || { grep -E 'Error' $(LONG_READS)/placed.log; exit 1; }
	@$(long_check) CHECK_DEF=$(LONG_FLOW)/cts/cts.def CHECK_PARASITICS=placement CHECK_PROPAGATED=1 \
	    CHECK_WRAPPERS="u_fold_ram0 u_fold_ram1" CHECK_REPORT=$(LONG_READS)/tree.txt \
	    $(call layout_check,scripts/sram_read_paths.tcl,$(LONG_READS)/tree.log) \
	    || { grep -E 'Error' $(LONG_READS)/tree.log; exit 1; }
	@grep '^sram_read_paths' $(LONG_READS)/placed.log $(LONG_READS)/tree.log

# The same on the final layout, with the parasitics of its sign-off run
long-read-paths-final: $(LONG_DESIGN)
	@mkdir -p $(LONG_READS)
	@$(long_check) CHECK_DEF=$(LONG_FLOW)/final/batten_sqm.def \
	    CHECK_PARASITICS=$(call SIGNOFF_SLOW_SPEF,$(LONG_SIGNOFF_OUT)) CHECK_PROPAGATED=1 \
	    CHECK_WRAPPERS="u_fold_ram0 u_fold_ram1" CHECK_REPORT=$(LONG_READS)/final.txt \
	    $(call layout_check,scripts/sram_read_paths.tcl,$(LONG_READS)/final.log) \
	    || { grep -E 'Error' $(LONG_READS)/final.log; exit 1; }
	@grep '^sram_read_paths' $(LONG_READS)/final.log

# The sample ports' paths to their registers in the final layouts of 2.2
# and 3.0: port buffer, hold buffers on the way, distance and places
LONG_PORTS := $(LONG)/sample_ports
long-sample-ports: $(LONG_DESIGN)
	@test -f $(LP_FLOW)/final/batten_sqm.def || { echo "no final 2.2 layout in $(LP_FLOW): run make lp-flow"; exit 1; }
	@test -f $(LONG_FLOW)/final/batten_sqm.def || { echo "no final 3.0 layout in $(LONG_FLOW): run make long-flow"; exit 1; }
	@mkdir -p $(LONG_PORTS)
	@FLOW_BUILD=$(LP_FLOW) FLOW_SETTINGS=$(LP_SETTINGS) CHECK_DEF=$(LP_FLOW)/final/batten_sqm.def \
	    CHECK_REPORT=$(LONG_PORTS)/2.2.txt $(call layout_check,scripts/sample_port_paths.tcl,$(LONG_PORTS)/2.2.log) \
	    || { grep -E 'Error' $(LONG_PORTS)/2.2.log; exit 1; }
	@$(long_check) CHECK_DEF=$(LONG_FLOW)/final/batten_sqm.def \
	    CHECK_REPORT=$(LONG_PORTS)/3.0.txt $(call layout_check,scripts/sample_port_paths.tcl,$(LONG_PORTS)/3.0.log) \
	    || { grep -E 'Error' $(LONG_PORTS)/3.0.log; exit 1; }
	@for release in 2.2 3.0; do echo "== $$release"; sed -n '/^ports:/,$$p' $(LONG_PORTS)/$$release.txt; done

# The version 4 bench with the patched RTL, as CI runs it
long-bench: $(LONG_DESIGN)
	signoff run $(LONG_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/long_bench -j $(THREADS)

# ----------------------------------------------------------------------------
# Floorplan, spare and scan targets
# ----------------------------------------------------------------------------

LONG_CHECK := $(LONG_FLOW)/check
long_floorplan = $(long_check) CHECK_STAGE=placed

# The check on the placed layout, then on a copy whose gate of u_fold_ram0
# stands 200 um further east along the fold row, which must fail
long-check-floorplan: $(LONG_DESIGN)
	$(call long_make,check-floorplan)
	@echo "the same check with the gate of u_fold_ram0 moved 200 um from its place, which must fail"
	@awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	      $$2 == "u_fold_ram0.u_gate.u_cell" && $$5 ~ /^(PLACED|FIXED)$$/ { $$7 += 200 * units } { print }' \
	    $(LONG_FLOW)/detail_place/detail_place.def > $(LONG_CHECK)/gate_moved.def
	@if $(long_floorplan) CHECK_DEF=$(LONG_CHECK)/gate_moved.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(LONG_CHECK)/gate_moved.log); then \
	    echo "the check passed a wrapper gate 200 um from its macro"; exit 1; fi
	@grep 'FAIL gate_distance/u_fold_ram0 ' $(LONG_CHECK)/gate_moved.log
	@tail -1 $(LONG_CHECK)/gate_moved.log

long-check-final: $(LONG_DESIGN)
	@mkdir -p $(LONG_CHECK)
	@echo "floorplan, spare and scan targets on the final 3.0 layout"
	@$(long_floorplan) CHECK_DEF=$(LONG_FLOW)/final/batten_sqm.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(LONG_CHECK)/final.log) \
	    || { grep -E 'FAIL|Error' $(LONG_CHECK)/final.log; exit 1; }
	@grep -E 'utilization|gate_distance|spares/|chain_count|chain_balance' $(LONG_CHECK)/final.log
	@tail -1 $(LONG_CHECK)/final.log
	@echo "the same check with chain 1 cut ahead of its scan output gate, which must fail"
	@python3 scripts/untie_spare.py $(LONG_FLOW)/final/batten_sqm.def $(LONG_CHECK)/chain_cut.def scan_out_gate_1 A
	@if $(long_floorplan) CHECK_DEF=$(LONG_CHECK)/chain_cut.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(LONG_CHECK)/chain_cut.log); then \
	    echo "the check passed a chain with no way to its scan output"; exit 1; fi
	@grep 'FAIL chain/1 (.*to no scan output' $(LONG_CHECK)/chain_cut.log
	@tail -1 $(LONG_CHECK)/chain_cut.log

# ----------------------------------------------------------------------------
# Setup floor for a later metal-only change
# ----------------------------------------------------------------------------

# Every function-mode path at the slow corner that does not start at an SRAM
# output pin keeps at least LONG_FLOOR of setup slack in the sign-off run's
# timing; a read of a macro into its first register needs only 0
LONG_FLOOR        := 0.15
LONG_FLOOR_REPORT ?= build/signoff/long

long-check-floor:
	@mkdir -p $(LONG)
	python3 scripts/check_setup_floor.py $(LONG_FLOOR_REPORT) --mode func --corner slow --floor $(LONG_FLOOR) \
	    > $(LONG)/setup_floor.txt; status=$$?; cat $(LONG)/setup_floor.txt; exit $$status

# The same check with a floor above the worst path that does not start at
# an SRAM, which must fail
test-long-check-floor:
	@mkdir -p $(LONG)/bad
	@if python3 scripts/check_setup_floor.py $(LONG_FLOOR_REPORT) --mode func --corner slow --floor 5.0 \
	    > $(LONG)/bad/setup_floor.txt; then \
	    echo "test-long-check-floor: a floor of 5.0 ns passed"; exit 1; fi
	@grep -m 1 '^check_setup_floor: FAIL' $(LONG)/bad/setup_floor.txt
	@echo "test-long-check-floor: the check fails as it must"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

long-handoff: $(LONG_DESIGN)
	$(call long_make,handoff)
	python3 scripts/spare_table.py $(LONG_FLOW)/final/batten_sqm.def > $(LONG_HANDOFF)/spares.txt
	@sed -n 3p $(LONG_HANDOFF)/spares.txt

long-release-views: long-handoff
	@mkdir -p $(LONG_VIEWS)
	cp $(LONG_HANDOFF)/batten_sqm.lef $(foreach corner,$(HANDOFF_CORNERS),$(LONG_HANDOFF)/batten_sqm_$(corner).lib) \
	    $(LONG_HANDOFF)/spares.txt $(LONG_VIEWS)/
	$(long_check) PICTURE_DEF=$(LONG_FLOW)/final/batten_sqm.def \
	    PICTURE_OUT=$(LONG)/layout.png PICTURE_SMALL=doc/images/layout_3_0.png PICTURE_SMALL_WIDTH=800 \
	    $(call picture,flow/picture.tcl,$(LONG)/picture_release.log)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

LONG_CHECKS_ARGS = CHECKS=$(LONG)/checks SRAM_LEAD="0.30 0.50" \
	BENCH_FILES="$(LONG_SRC)/tb/sqm_axis_check.sv $(LONG_SRC)/tb/sqm_tb.sv" \
	ONES_RTL="$(LONG_RTL)" ONES_CONTROL=$(LONG_SRC)/rtl/sqm_control.v

long-checks: $(LONG_DESIGN)
	@failed=0; \
	$(call long_make,-k checks test-checks $(LONG_CHECKS_ARGS)) || failed=1; \
	$(MAKE) --no-print-directory long-check-floor || failed=1; \
	$(MAKE) --no-print-directory test-long-check-floor || failed=1; \
	$(MAKE) --no-print-directory long-check-floorplan || failed=1; \
	$(MAKE) --no-print-directory long-check-final || failed=1; \
	$(call long_make,equivalence) || failed=1; \
	$(MAKE) --no-print-directory formal-long || failed=1; \
	$(MAKE) --no-print-directory survivor104-probe || failed=1; \
	$(call long_make,-k handoff-check test-handoff-check HANDOFF_VIEWS=$(LONG_HANDOFF) \
	    HANDOFF_CHECK=$(LONG)/handoff_check SIGNOFF_REPORT=build/signoff/long/report.json) || failed=1; \
	test $$failed -eq 0

# The layout, its views, the whole sign-off run, which must end in
# SIGNOFF PASS, and every own check
long-signoff: $(LONG_DESIGN)
	$(call long_make,finish picture-final)
	$(MAKE) --no-print-directory long-handoff
	@mkdir -p build/signoff
	@failed=0; \
	$(call signoff_pass,$(LONG_SIGNOFF),build/signoff/long) || failed=1; \
	$(MAKE) --no-print-directory -k long-checks || failed=1; \
	test $$failed -eq 0

# The final layout by class, on the parasitics of its sign-off run
LONG_SIGNOFF_OUT ?= long

long-timing-classes: $(LONG_DESIGN)
	@test -f $(LONG_FLOW)/final/batten_sqm.def || { echo "no final 3.0 layout in $(LONG_FLOW): run make long-flow"; exit 1; }
	$(call timing_classes,$(LONG_FLOW)/final/batten_sqm.def,$(call SIGNOFF_SLOW_SPEF,$(LONG_SIGNOFF_OUT)),$(LONG)/classes,$(LONG_FLOW),$(LONG_SETTINGS))

# Continuous integration: the derivative through placement, its floorplan
# check with the failing cases, the equivalence of the placed netlist
# with the RTL and the early sign-off run
long-ci: $(LONG_DESIGN)
	@failed=0; \
	$(MAKE) --no-print-directory long-check-floorplan || failed=1; \
	$(call long_make,equivalence) || failed=1; \
	$(call long_make,early) || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Power by unit and group, 3.0 beside 2.2
# ----------------------------------------------------------------------------

LONG_POWER := $(LONG)/power

long-power: $(LONG_DESIGN) $(LP_SRC)/design.json
	@$(MAKE) --no-print-directory -j2 power-units POWER_UNITS_DIR=$(LONG_POWER)/2.2 \
	    POWER_UNITS_LAYOUT=$(LP_FLOW)/final/batten_sqm \
	    POWER_UNITS_BENCH="$(LP_SRC)/tb/sqm_axis_check.sv $(LP_SRC)/tb/sqm_tb.sv" > /dev/null
	@$(call long_make,-j2 power-units-table POWER_UNITS_DIR=$(LONG_POWER)/3.0 \
	    POWER_UNITS_LAYOUT=$(LONG_FLOW)/final/batten_sqm POWER_UNITS_BASE=$(LONG_POWER)/2.2 \
	    POWER_UNITS_BENCH="$(LONG_SRC)/tb/sqm_axis_check.sv $(LONG_SRC)/tb/sqm_tb.sv")
