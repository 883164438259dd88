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
