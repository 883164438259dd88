# ============================================================================
# compact.mk   The compact derivative (release 2.0), laid out anew
# ============================================================================

# The derivative is the 1.1 function, the 1.0 sources with ECO 1's RTL
# patch as eco/eco.mk makes them, laid out by the same stage scripts in an
# outline of its own. Each target runs the Makefile's own target again in a
# sub-make whose build folder, settings file, sources, sign-off
# configuration and views are the derivative's, so that the 1.0 and 1.1
# builds are never touched.

.PHONY: compact-flow compact-place compact-probe compact-ci compact-early compact-equivalence compact-check-floorplan compact-handoff \
        compact-release-views compact-checks compact-check-final compact-signoff compact-plan compact-root-power

# A derivative's flow takes its sources from the command line; without
# them a target of the Makefile would rebuild the derivative from the 1.0
# sources
ifneq ($(FLOW_SETTINGS),)
ifneq ($(origin RTL_FILES),command line)
$(error the flow of $(FLOW_SETTINGS) needs its sources in RTL_FILES: use the compact- targets)
endif
endif

COMPACT          := build/compact
COMPACT_FLOW     := $(COMPACT)/flow
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_SIGNOFF  := signoff/batten_sqm_compact.toml
COMPACT_HANDOFF  := $(COMPACT)/handoff
COMPACT_VIEWS    := views/2.0

# The patched sources' list, read once they are made
COMPACT_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)

# $(call compact_make,TARGETS [VARIABLES]): the Makefile's targets on the derivative
compact_make = $(MAKE) --no-print-directory FLOW=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
	RTL_FILES="$(COMPACT_RTL)" SIGNOFF=$(COMPACT_SIGNOFF) HANDOFF=$(COMPACT_HANDOFF) \
	EARLY_OUT=build/signoff/compact_early $(1)

# The floorplan's figures, derived before any layout run
compact-plan:
	python3 compact/plan.py

# Layout through global placement, scan and legal placement
compact-place: $(ECO_SRC)/design.json
	$(call compact_make,place timing)

# The whole layout, its picture and its views
compact-flow: $(ECO_SRC)/design.json
	$(call compact_make,finish picture-final)

# Comparison of floorplans before any detailed route: global route of the
# placed layout, its routing-demand map, and the units' places and channel
# densities. A trial arrangement runs as
# make compact-place compact-probe COMPACT_FLOW=build/trial/flow COMPACT_SETTINGS=compact/arrangement_b.tcl
compact-probe: $(ECO_SRC)/design.json
	@mkdir -p $(COMPACT_FLOW)/probe
	@FLOW_BUILD=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
	    $(call layout_check,compact/probe.tcl,$(COMPACT_FLOW)/probe/probe.log) \
	    || { grep -E 'Error' $(COMPACT_FLOW)/probe/probe.log; exit 1; }
	@grep -E '^probe|worst slack|^Total ' $(COMPACT_FLOW)/probe/probe.log
	@FLOW_BUILD=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
	    $(call picture,compact/congestion.tcl,$(COMPACT_FLOW)/probe/congestion.log)
	@echo "wrote $(COMPACT_FLOW)/probe/congestion.png"
	$(call compact_make,units)

compact-early: $(ECO_SRC)/design.json
	$(call compact_make,early)

compact-equivalence: $(ECO_SRC)/design.json
	$(call compact_make,equivalence)

# The floorplan check, as for 1.0, then on a copy with one spare cell moved
# into the pin-side strip of u_eye_ram0, and on the compact floorplan with
# 1.0's settings, each of which must fail
COMPACT_CHECK := $(COMPACT_FLOW)/check

compact-check-floorplan: $(ECO_SRC)/design.json
	$(call compact_make,check-floorplan)
	@echo "the same check with a spare cell in the pin-side strip of u_eye_ram0, which must fail"
	@python3 scripts/move_spare.py $(COMPACT_FLOW)/detail_place/detail_place.def $(COMPACT_CHECK)/spare_moved.def \
	    spare_0_inv_1_0 u_eye_ram0 35 $(SRAM_KIT)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
	@if FLOW_BUILD=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) CHECK_STAGE=placed \
	    CHECK_DEF=$(COMPACT_CHECK)/spare_moved.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(COMPACT_CHECK)/spare_moved.log); then \
	    echo "the check passed a spare cell in a pin-side strip"; exit 1; fi
	@grep 'FAIL spares/clear (1 spare cells .*spare_0_inv_1_0 in u_eye_ram0 pin side' $(COMPACT_CHECK)/spare_moved.log
	@tail -1 $(COMPACT_CHECK)/spare_moved.log
	@echo "the check of the compact floorplan with 1.0's settings, which must fail on the utilization"
	@if FLOW_BUILD=$(COMPACT_FLOW) FLOW_SETTINGS= CHECK_STAGE=floorplan CHECK_DEF=$(COMPACT_FLOW)/floorplan/floorplan.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(COMPACT_CHECK)/settings_1_0.log); then \
	    echo "the check passed the compact floorplan against 1.0's settings"; exit 1; fi
	@grep 'FAIL utilization (6[45].[0-9]*% against 53%' $(COMPACT_CHECK)/settings_1_0.log
	@tail -1 $(COMPACT_CHECK)/settings_1_0.log

# The views, with the table of the spare cells for a later metal-only change
compact-handoff: $(ECO_SRC)/design.json
	$(call compact_make,handoff)
	python3 scripts/spare_table.py $(COMPACT_FLOW)/final/batten_sqm.def > $(COMPACT_HANDOFF)/spares.txt
	@sed -n 3p $(COMPACT_HANDOFF)/spares.txt

# The committed views, and the README's picture of the compact layout
compact-release-views: compact-handoff
	@mkdir -p $(COMPACT_VIEWS)
	cp $(COMPACT_HANDOFF)/batten_sqm.lef $(foreach corner,$(HANDOFF_CORNERS),$(COMPACT_HANDOFF)/batten_sqm_$(corner).lib) \
	    $(COMPACT_HANDOFF)/spares.txt $(COMPACT_VIEWS)/
	FLOW_BUILD=$(COMPACT_FLOW) PICTURE_DEF=$(COMPACT_FLOW)/final/batten_sqm.def PICTURE_OUT=$(COMPACT)/layout.png \
	    PICTURE_SMALL=doc/images/layout_2_0.png PICTURE_SMALL_WIDTH=800 \
	    $(call picture,flow/picture.tcl,$(COMPACT)/picture_release.log)

# ----------------------------------------------------------------------------
# Sign-off of the compact layout
# ----------------------------------------------------------------------------

# The project's own checks on the compact layout, with the patched bench and
# RTL where a check simulates, as for ECO 1, and the derivative's own chain
# report. RTL_FILES is the patched list there, since the derivative's
# synthesis reads it.
COMPACT_CHECKS_ARGS = CHECKS=$(COMPACT)/checks \
	BENCH_FILES="$(ECO_SRC)/tb/sqm_axis_check.sv $(ECO_SRC)/tb/sqm_tb.sv" \
	ONES_RTL="$(COMPACT_RTL)" ONES_CONTROL=$(ECO_SRC)/rtl/sqm_control.v

compact-checks: $(ECO_SRC)/design.json
	@failed=0; \
	$(call compact_make,-k checks test-checks $(COMPACT_CHECKS_ARGS)) || failed=1; \
	$(MAKE) --no-print-directory compact-check-floorplan || failed=1; \
	$(MAKE) --no-print-directory compact-check-final || failed=1; \
	$(call compact_make,-k handoff-check test-handoff-check HANDOFF_VIEWS=$(COMPACT_HANDOFF) \
	    HANDOFF_CHECK=$(COMPACT)/handoff_check SIGNOFF_REPORT=build/signoff/compact/report.json) || failed=1; \
	test $$failed -eq 0

# Floorplan, spare and scan targets on the final compact layout
compact-check-final: $(ECO_SRC)/design.json
	@mkdir -p $(COMPACT_CHECK)
	@echo "floorplan, spare and scan targets on the final compact layout"
	@FLOW_BUILD=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) CHECK_STAGE=placed \
	    CHECK_DEF=$(COMPACT_FLOW)/final/batten_sqm.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(COMPACT_CHECK)/final.log) \
	    || { grep -E 'FAIL|Error' $(COMPACT_CHECK)/final.log; exit 1; }
	@grep -E 'spares/|chain_count|chain_balance' $(COMPACT_CHECK)/final.log
	@tail -1 $(COMPACT_CHECK)/final.log

# The ungated core_clk tree of the 1.1 and the compact layout, which
# toggles in the idle run, with its power and the part that feeds the spare
# flops alone
compact-root-power:
	@mkdir -p $(COMPACT)/root_power
	@for layout in $(ECO_FLOW)/final/batten_sqm $(COMPACT_FLOW)/final/batten_sqm; do \
	    echo "ungated core_clk tree of $$layout"; \
	    CHECK_LAYOUT=$$layout $(call layout_check,scripts/root_tree_power.tcl,$(COMPACT)/root_power/$$(echo $$layout | tr / _).log) \
	        || { tail -n 5 $(COMPACT)/root_power/$$(echo $$layout | tr / _).log; exit 1; }; \
	    grep '^root_tree_power' $(COMPACT)/root_power/$$(echo $$layout | tr / _).log; \
	done

# The layout, its views, the whole sign-off run, which must end in
# SIGNOFF PASS, and every own check
compact-signoff: $(ECO_SRC)/design.json
	$(call compact_make,finish picture-final)
	$(MAKE) --no-print-directory compact-handoff
	@mkdir -p build/signoff
	@failed=0; \
	$(call signoff_pass,$(COMPACT_SIGNOFF),build/signoff/compact) || failed=1; \
	$(MAKE) --no-print-directory -k compact-checks || failed=1; \
	test $$failed -eq 0

# Continuous integration: the derivative through placement, its floorplan
# check with the failing cases, and the early sign-off of its constraints
compact-ci: $(ECO_SRC)/design.json
	@failed=0; \
	$(MAKE) --no-print-directory compact-check-floorplan || failed=1; \
	$(call compact_make,early) || failed=1; \
	test $$failed -eq 0
