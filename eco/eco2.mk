# ============================================================================
# eco2.mk   ECO 2, metal-only, on the routed compact database (release 2.1)
# ============================================================================

# Version 3 of the function is made from the spare cells of release 2.0
# and new metal alone. The sources are the 1.0 sources with all four
# patches, in a copy of their own; the change itself is the hand-written
# list in eco/eco2_changes.tcl, proved equal to the synthesis of the
# patched RTL.

.PHONY: eco2-source eco2-synth eco2-layout eco2-bench eco2-handoff eco2-release-views eco2-checks eco2-signoff \
        eco2-estimate eco2-check-floorplan eco2-masks test-eco2-masks eco2-ci

ECO2          := build/eco2
ECO2_PREFIX   := eco2
ECO2_SRC      := $(ECO2)/src
ECO2_FLOW     := $(ECO2)/flow
ECO2_HANDOFF  := $(ECO2)/handoff
ECO2_SIGNOFF  := signoff/batten_sqm_compact_eco2.toml
ECO2_VIEWS    := views/2.1
ECO2_CHANGES  := eco/eco2_changes.tcl
ECO2_PATCHES  := $(ECO_PATCHES) eco/patches/03_drain_without_valid.patch eco/patches/04_drain_without_valid_bench.patch

# The ECO starts from the final database of the compact layout
ECO2_START_DIR := $(COMPACT_FLOW)/final
ECO2_START     := $(ECO2_START_DIR)/batten_sqm.odb

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

$(ECO2)/stamps/src: FORCE
	$(call stamp,$@,$(ECO2_PATCHES) eco/eco.mk eco/eco2.mk $(shell find $(ECO_FROZEN) -type f | sort))

$(ECO2_SRC)/design.json: $(ECO2)/stamps/src
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r $(ECO_FROZEN) $(ECO2_SRC)/
	$(call apply_patches,$(ECO2_SRC),$(ECO2_PATCHES))
	@python3 eco/design_paths.py design.json $(ECO2_SRC) > $(ECO2_SRC)/design.json.new
	@mv $(ECO2_SRC)/design.json.new $(ECO2_SRC)/design.json

eco2-source: $(ECO2_SRC)/design.json

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the equivalence checks
# ----------------------------------------------------------------------------

$(ECO2)/synth/sources.f: $(ECO2_SRC)/design.json
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2)/stamps/synth: FORCE $(ECO2)/synth/sources.f $(ECO2_SRC)/design.json
	$(call stamp,$@,tools/synth.tcl tools/tools.mk $(SDC) $(ECO2)/synth/sources.f \
	    $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_SRC)/design.json 2>/dev/null))

$(ECO2)/synth/batten_sqm.v: $(ECO2)/stamps/synth
	@echo "synthesis of the version 3 RTL"
	$(call synthesize,$(ECO2)/synth,$(ECO2)/synth/sources.f)
	@grep -E '^(cells|registers|area|worst slack)' $(ECO2)/synth/results.txt

eco2-synth: $(ECO2)/synth/batten_sqm.v

# The version 3 bench on the version 3 RTL, as CI runs it
eco2-bench: $(ECO2_SRC)/design.json
	signoff run $(ECO2_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/eco2_bench -j $(THREADS)

# ----------------------------------------------------------------------------
# Layout stages on the compact database
# ----------------------------------------------------------------------------

# Every stage reads the compact settings, and writes under the ECO's folder
eco2_layout = $(subst FLOW_BUILD=$(FLOW) ,FLOW_BUILD=$(ECO2_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) ,$(layout))

ECO2_CONFIG := flow/settings.tcl flow/libraries.tcl flow/corners.tcl flow/netlist.tcl tools/tools.mk $(COMPACT_SETTINGS)

ECO2_ENV = ECO_START=$(ECO2_START) ECO_CHANGES=$(ECO2_CHANGES) ECO_NETS=$(ECO2_FLOW)/eco_edit/nets.tcl \
	ECO_NEW_CELLS=$(ECO2_FLOW)/eco_edit/access_cells.txt ECO_PREFIX=$(ECO2_PREFIX) ECO_METAL_ONLY=1

# $(call eco2_stage,NAME,SCRIPT,CHECKPOINT,INPUTS,ENVIRONMENT)
define eco2_stage
$(ECO2)/stamps/$(1): FORCE $(4)
	$$(call stamp,$$@,$(ECO2_CONFIG) $(SDC) $(2) $(4))

$(3): $(ECO2)/stamps/$(1)
	@mkdir -p $(ECO2_FLOW)/logs
	@echo "ECO 2 stage $(1)"
	$(5) $$(call eco2_layout,$(2),$(ECO2_FLOW)/logs/$(1).log)
	@grep -E '^eco' $(ECO2_FLOW)/logs/$(1).log || true
endef

# The compact layout that the ECO starts from, when no target built it yet
ifneq ($(FLOW),$(COMPACT_FLOW))
$(ECO2_START): | $(ECO_SRC)/design.json
	$(call compact_make,finish)
endif

# The views of the ECO layout are written by a sub-make whose FLOW is the
# ECO's, where the Makefile's stage rules stand for these files
ifneq ($(FLOW),$(ECO2_FLOW))

$(eval $(call eco2_stage,eco_edit,eco/eco2_edit.tcl,$(ECO2_FLOW)/eco_edit/eco_edit.def,$(ECO2_START) $(ECO2_CHANGES),$(ECO2_ENV)))
$(eval $(call eco2_stage,eco_hold,eco/eco_hold.tcl,$(ECO2_FLOW)/eco_hold/routed.def,$(ECO2_FLOW)/eco_edit/eco_edit.def,$(ECO2_ENV) \
    ECO_PATCHED_DEF=$(ECO2_FLOW)/eco_edit/eco_edit.def ECO_HOLD_DIR=$(ECO2_FLOW)/eco_hold))

$(ECO2_FLOW)/eco_hold/spliced.def: $(ECO2_FLOW)/eco_hold/routed.def eco/splice_def.py
	python3 eco/splice_def.py $(ECO2_FLOW)/eco_edit/eco_edit.def $< $@.new
	@mv $@.new $@

$(eval $(call eco2_stage,eco_route,eco/eco_route.tcl,$(ECO2_FLOW)/route/route.odb,$(ECO2_FLOW)/eco_hold/spliced.def,$(ECO2_ENV) \
    ECO_SPLICED_DEF=$(ECO2_FLOW)/eco_hold/spliced.def))
$(eval $(call eco2_stage,eco_func,eco/eco2_timing.tcl,$(ECO2_FLOW)/eco_func/eco_func.odb,$(ECO2_FLOW)/route/route.odb,ECO_MODE=func $(ECO2_ENV)))
$(eval $(call eco2_stage,eco_shift,eco/eco2_timing.tcl,$(ECO2_FLOW)/eco_shift/eco_shift.odb,$(ECO2_FLOW)/eco_func/eco_func.odb,ECO_MODE=shift $(ECO2_ENV)))
$(eval $(call eco2_stage,eco_finish,flow/finish.tcl,$(ECO2_FLOW)/final/batten_sqm.def,$(ECO2_FLOW)/eco_shift/eco_shift.odb $(FINISH),))

$(ECO2_FLOW)/final/batten_sqm.png: $(ECO2_FLOW)/final/batten_sqm.def
	FLOW_BUILD=$(ECO2_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) PICTURE_DEF=$< PICTURE_OUT=$@ \
	    PICTURE_SMALL=$(ECO2_FLOW)/final/batten_sqm_small.png \
	    $(call picture,flow/picture.tcl,$(ECO2_FLOW)/logs/picture_final.log)

endif

# The change list applied, with its nets and the neighbours freed for pin
# access counted before any route
eco2-edit: $(ECO2_FLOW)/eco_edit/eco_edit.def
	@cat $(ECO2_FLOW)/eco_edit/changes.txt

eco2-layout: $(ECO2_FLOW)/final/batten_sqm.def $(ECO2_FLOW)/final/batten_sqm.png
	@cat $(ECO2_FLOW)/final/timing.txt

# ----------------------------------------------------------------------------
# Floorplan, spare and scan targets on the ECO layout
# ----------------------------------------------------------------------------

# The spare rules read the change list, so the used spares pass and every
# other spare pin must still be tied or open. Three copies must fail: one
# unused spare input taken off its tie net, one used pin moved to another
# net, and the layout checked without the change list.
ECO2_CHECK := $(ECO2)/check
eco2_floorplan = FLOW_BUILD=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) CHECK_STAGE=placed

eco2-check-floorplan: $(ECO2_FLOW)/final/batten_sqm.def
	@mkdir -p $(ECO2_CHECK)
	@echo "floorplan, spare and scan targets on the ECO 2 layout"
	@$(eco2_floorplan) CHECK_DEF=$(ECO2_FLOW)/final/batten_sqm.def CHECK_CHANGES=$(ECO2_CHANGES) \
	    $(call layout_check,scripts/check_floorplan.tcl,$(ECO2_CHECK)/final.log) \
	    || { grep -E 'FAIL|Error' $(ECO2_CHECK)/final.log; exit 1; }
	@grep -E 'spares/|chain_count|chain_balance' $(ECO2_CHECK)/final.log
	@tail -1 $(ECO2_CHECK)/final.log
	@echo "the same check with spare_7_nand2_1_0 A off its tie net, which must fail"
	@python3 scripts/untie_spare.py $(ECO2_FLOW)/final/batten_sqm.def $(ECO2_CHECK)/untied.def spare_7_nand2_1_0 A
	@if $(eco2_floorplan) CHECK_DEF=$(ECO2_CHECK)/untied.def CHECK_CHANGES=$(ECO2_CHANGES) \
	    $(call layout_check,scripts/check_floorplan.tcl,$(ECO2_CHECK)/untied.log); then \
	    echo "the check passed an unused spare that is not tied"; exit 1; fi
	@grep 'FAIL spares/tied (1 gate pins .*spare_7_nand2_1_0/A not tied' $(ECO2_CHECK)/untied.log
	@echo "the same check with spare_13_mux2_1_0 S moved to its tie net, which must fail"
	@python3 scripts/untie_spare.py $(ECO2_FLOW)/final/batten_sqm.def $(ECO2_CHECK)/moved.def spare_13_mux2_1_0 S \
	    --to spare_13_tie_net_2
	@if $(eco2_floorplan) CHECK_DEF=$(ECO2_CHECK)/moved.def CHECK_CHANGES=$(ECO2_CHANGES) \
	    $(call layout_check,scripts/check_floorplan.tcl,$(ECO2_CHECK)/moved.log); then \
	    echo "the check passed a used spare pin on another net"; exit 1; fi
	@grep 'FAIL spares/changes (26 of 27 pins .*spare_13_mux2_1_0/S not on eco2_address_zero' $(ECO2_CHECK)/moved.log
	@echo "the same check without the change list, which must fail on the used spares"
	@if $(eco2_floorplan) CHECK_DEF=$(ECO2_FLOW)/final/batten_sqm.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(ECO2_CHECK)/no_changes.log); then \
	    echo "the check passed the used spares as unused ones"; exit 1; fi
	@grep 'FAIL spares/tied' $(ECO2_CHECK)/no_changes.log

# ----------------------------------------------------------------------------
# Hand-off views of the ECO layout
# ----------------------------------------------------------------------------

ECO2_MASKS := $(ECO2_HANDOFF)/masks.txt

eco2-handoff: $(ECO2_FLOW)/final/batten_sqm.def $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory handoff-views FLOW=$(ECO2_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
	    RTL_FILES="$(COMPACT_RTL)" HANDOFF=$(ECO2_HANDOFF)
	python3 scripts/spare_table.py $(ECO2_FLOW)/final/batten_sqm.def $(ECO2_CHANGES) > $(ECO2_HANDOFF)/spares.txt
	@sed -n 5p $(ECO2_HANDOFF)/spares.txt
	@$(MAKE) --no-print-directory masks MASKS_OLD=$(COMPACT_FLOW)/final/batten_sqm.gds \
	    MASKS_NEW=$(ECO2_FLOW)/final/batten_sqm.gds MASKS_DIR=$(ECO2)/masks MASKS_REPORT=$(ECO2_MASKS)

# The committed views, and the README's picture of the ECO layout
eco2-release-views: eco2-handoff
	@mkdir -p $(ECO2_VIEWS)
	cp $(ECO2_HANDOFF)/batten_sqm.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF)/batten_sqm_$(corner).lib) \
	    $(ECO2_HANDOFF)/spares.txt $(ECO2_MASKS) $(ECO2_VIEWS)/
	FLOW_BUILD=$(ECO2_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) PICTURE_DEF=$(ECO2_FLOW)/final/batten_sqm.def \
	    PICTURE_OUT=$(ECO2)/layout.png PICTURE_SMALL=doc/images/layout_2_1.png PICTURE_SMALL_WIDTH=800 \
	    $(call picture,flow/picture.tcl,$(ECO2)/picture_release.log)
	FLOW_BUILD=$(ECO2_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS) PICTURE_DEF=$(ECO2_FLOW)/final/batten_sqm.def \
	    PICTURE_OUT=doc/images/eco2_change.png ECO_NETS=$(ECO2_FLOW)/eco_edit/nets.tcl \
	    $(call picture,eco/eco2_picture.tcl,$(ECO2)/picture_change.log)

# ----------------------------------------------------------------------------
# Sign-off of the ECO layout
# ----------------------------------------------------------------------------

# The project's own checks on the ECO layout, with the version 3 bench and
# RTL where a check simulates, and the compact chain report, since the ECO
# keeps every chain as it was
ECO2_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_SRC)/design.json 2>/dev/null)

ECO2_CHECKS_ARGS = FINAL=$(ECO2_FLOW)/final/batten_sqm CHECKS=$(ECO2)/checks \
	BENCH_FILES="$(ECO2_SRC)/tb/sqm_axis_check.sv $(ECO2_SRC)/tb/sqm_tb.sv" \
	ONES_RTL="$(ECO2_RTL)" ONES_CONTROL=$(ECO2_SRC)/rtl/sqm_control.v

eco2-checks: $(ECO2_FLOW)/final/batten_sqm.def $(ECO2_SRC)/design.json
	@failed=0; \
	$(call compact_make,-k checks test-checks $(ECO2_CHECKS_ARGS)) || failed=1; \
	$(MAKE) --no-print-directory eco2-check-floorplan || failed=1; \
	$(MAKE) --no-print-directory test-masks MASKS_OLD=$(COMPACT_FLOW)/final/batten_sqm.gds \
	    MASKS_NEW=$(ECO2_FLOW)/final/batten_sqm.gds MASKS_DIR=$(ECO2)/masks || failed=1; \
	$(call compact_make,-k handoff-check test-handoff-check HANDOFF_VIEWS=$(ECO2_HANDOFF) \
	    HANDOFF_CHECK=$(ECO2)/handoff_check SIGNOFF_REPORT=build/signoff/eco2/report.json) || failed=1; \
	$(MAKE) --no-print-directory test-eco-patches || failed=1; \
	test $$failed -eq 0

# The layout, its views, the whole sign-off run, which must end in
# SIGNOFF PASS, and every own check
eco2-signoff: $(ECO2_FLOW)/final/batten_sqm.def $(ECO2_FLOW)/final/batten_sqm.png $(ECO2)/synth/batten_sqm.v
	$(MAKE) --no-print-directory eco2-handoff
	@mkdir -p build/signoff
	@failed=0; \
	$(call signoff_pass,$(ECO2_SIGNOFF),build/signoff/eco2) || failed=1; \
	$(MAKE) --no-print-directory -k eco2-checks || failed=1; \
	test $$failed -eq 0
