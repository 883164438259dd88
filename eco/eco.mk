# ============================================================================
# eco.mk   ECO 1 on the routed 1.0 database
# ============================================================================

.PHONY: test-eco-patches eco-apply-bad
.PHONY: eco-source eco-synth eco-diff eco-layout eco-handoff eco-signoff eco-bench eco-checks eco-check-floorplan \
        eco-release-views

ECO          := build/eco1
ECO_PREFIX   := eco1
ECO_SRC      := $(ECO)/src
ECO_FLOW     := $(ECO)/flow
ECO_HANDOFF  := $(ECO)/handoff
ECO_SIGNOFF  := signoff/batten_sqm_eco1.toml
# ECO 1 applies its own two patches by name: a later ECO's patches in the
# same folder must not reach 1.1 or the compact layout built from its copy
ECO_PATCHES  := eco/patches/01_stop_window.patch eco/patches/02_stop_window_bench.patch
ECO_VIEWS    := views/1.1

# The ECO starts from the final database of the 1.0 flow
ECO_START    := $(FLOW)/final/batten_sqm.odb
ECO_FROZEN   := rtl tb model tests design.json

# Layout scripts of the ECO write under its own build folder
eco_layout = $(subst FLOW_BUILD=$(FLOW) ,FLOW_BUILD=$(ECO_FLOW) ,$(layout))

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# A patch must apply exactly: an offset, fuzz or rejected hunk fails
$(ECO)/stamps/src: FORCE
	$(call stamp,$@,$(ECO_PATCHES) eco/eco.mk $(shell find $(ECO_FROZEN) -type f | sort))

# $(call apply_patches,FOLDER[,PATCHES]): the patches in order on a copy in
# FOLDER, ECO 1's unless others are given
define apply_patches
	@for patch in $(or $(2),$(ECO_PATCHES)); do \
	    echo "applying $$patch"; \
	    patch -p1 -F0 --forward --no-backup-if-mismatch -d $(1) < $$patch > $(1).patch.log 2>&1; \
	    status=$$?; cat $(1).patch.log; \
	    if [ $$status -ne 0 ] || grep -q -E 'Hunk|offset|fuzz|FAILED|reversed' $(1).patch.log; then \
	        echo "$$patch does not apply cleanly to the sources"; rm -rf $(1); exit 1; \
	    fi; \
	done
endef

$(ECO_SRC)/design.json: $(ECO)/stamps/src
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_FROZEN) $(ECO_SRC)/
	$(call apply_patches,$(ECO_SRC))
	@python3 eco/design_paths.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json.new
	@mv $(ECO_SRC)/design.json.new $(ECO_SRC)/design.json

eco-source: $(ECO_SRC)/design.json

# The same on sources where one line near a hunk differs, which must fail
ECO_BAD_SRC := $(ECO)/bad_src

test-eco-patches:
	@rm -rf $(ECO_BAD_SRC) && mkdir -p $(ECO_BAD_SRC)
	@cp -r $(ECO_FROZEN) $(ECO_BAD_SRC)/
	@sed -i 's/wire units_busy     =/wire units_busy =/' $(ECO_BAD_SRC)/rtl/sqm_control.v
	@if $(MAKE) --no-print-directory eco-apply-bad > $(ECO)/bad_patch.log 2>&1; then \
	    echo "test-eco-patches: the patches applied to changed sources"; exit 1; fi
	@grep -q 'does not apply cleanly' $(ECO)/bad_patch.log \
	    || { echo "test-eco-patches: failed for another reason"; tail -n 5 $(ECO)/bad_patch.log; exit 1; }
	@echo "test-eco-patches: fails as it must: $$(grep -m 1 'does not apply cleanly' $(ECO)/bad_patch.log)"

eco-apply-bad:
	$(call apply_patches,$(ECO_BAD_SRC))

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the equivalence checks
# ----------------------------------------------------------------------------

$(ECO)/synth/sources.f: $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/stamps/synth: FORCE $(ECO)/synth/sources.f $(ECO_SRC)/design.json
	$(call stamp,$@,tools/synth.tcl tools/tools.mk $(SDC) $(ECO)/synth/sources.f \
	    $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json 2>/dev/null))

$(ECO)/synth/batten_sqm.v: $(ECO)/stamps/synth
	@echo "synthesis of the patched RTL"
	$(call synthesize,$(ECO)/synth,$(ECO)/synth/sources.f)
	@grep -E '^(cells|registers|area|worst slack)' $(ECO)/synth/results.txt

eco-synth: $(ECO)/synth/batten_sqm.v

# ----------------------------------------------------------------------------
# Netlist difference against the 1.0 layout
# ----------------------------------------------------------------------------

ECO_LIBERTY := $(SLOW_LIBS)

$(ECO)/stamps/diff: FORCE $(ECO)/synth/batten_sqm.v $(FLOW)/final/batten_sqm.def
	$(call stamp,$@,eco/netlist_diff.py $(ECO)/synth/batten_sqm.v $(FLOW)/final/batten_sqm.v)

$(ECO)/diff/edits.tcl: $(ECO)/stamps/diff
	@mkdir -p $(@D)
	@echo "netlist difference of the patched RTL against the 1.0 layout"
	python3 eco/netlist_diff.py $(ECO)/synth/batten_sqm.v $(FLOW)/final/batten_sqm.v \
	    $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) --prefix $(ECO_PREFIX) --skip-port 'scan_out' \
	    --tcl $@.new --nets $(ECO)/diff/nets.tcl --report $(ECO)/diff/report.txt --json $(ECO)/diff/summary.json
	@mv $@.new $@

eco-diff: $(ECO)/diff/edits.tcl

# ----------------------------------------------------------------------------
# Layout stages on the 1.0 database
# ----------------------------------------------------------------------------

ECO_ENV = ECO_START=$(ECO_START) ECO_EDITS=$(ECO)/diff/edits.tcl ECO_NETS=$(ECO)/diff/nets.tcl ECO_PREFIX=$(ECO_PREFIX) \
	ECO_NEW_CELLS=$(ECO_FLOW)/eco_place/new_cells.txt

# $(call eco_stage,NAME,SCRIPT,CHECKPOINT,INPUTS,ENVIRONMENT)
define eco_stage
$(ECO)/stamps/$(1): FORCE $(4)
	$$(call stamp,$$@,$(CONFIG) $(SDC) $(2) $(4))

$(3): $(ECO)/stamps/$(1)
	@mkdir -p $(ECO_FLOW)/logs
	@echo "ECO stage $(1)"
	$(5) $$(call eco_layout,$(2),$(ECO_FLOW)/logs/$(1).log)
	@grep -E '^eco' $(ECO_FLOW)/logs/$(1).log || true
endef

# The views of the ECO layout are written by a sub-make whose FLOW is the
# ECO's, where the Makefile's stage rules stand for these files
ifneq ($(FLOW),$(ECO_FLOW))

$(eval $(call eco_stage,eco_place,eco/eco_place.tcl,$(ECO_FLOW)/eco_place/eco_place.odb,$(ECO_START) $(ECO)/diff/edits.tcl,$(ECO_ENV)))
$(eval $(call eco_stage,eco_hold,eco/eco_hold.tcl,$(ECO_FLOW)/eco_hold/routed.def,$(ECO_FLOW)/eco_place/eco_place.odb,$(ECO_ENV) \
    ECO_PATCHED_DEF=$(ECO_FLOW)/eco_place/eco_place.def ECO_HOLD_DIR=$(ECO_FLOW)/eco_hold))

$(ECO_FLOW)/eco_hold/spliced.def: $(ECO_FLOW)/eco_hold/routed.def eco/splice_def.py
	python3 eco/splice_def.py $(ECO_FLOW)/eco_place/eco_place.def $< $@.new
	@mv $@.new $@

$(eval $(call eco_stage,eco_route,eco/eco_route.tcl,$(ECO_FLOW)/route/route.odb,$(ECO_FLOW)/eco_hold/spliced.def,$(ECO_ENV) \
    ECO_SPLICED_DEF=$(ECO_FLOW)/eco_hold/spliced.def))
$(eval $(call eco_stage,eco_func,eco/eco_repair.tcl,$(ECO_FLOW)/eco_func/eco_func.odb,$(ECO_FLOW)/route/route.odb,ECO_MODE=func $(ECO_ENV)))
$(eval $(call eco_stage,eco_shift,eco/eco_repair.tcl,$(ECO_FLOW)/eco_shift/eco_shift.odb,$(ECO_FLOW)/eco_func/eco_func.odb,ECO_MODE=shift $(ECO_ENV)))
$(eval $(call eco_stage,eco_finish,flow/finish.tcl,$(ECO_FLOW)/final/batten_sqm.def,$(ECO_FLOW)/eco_shift/eco_shift.odb $(FINISH),))

$(ECO_FLOW)/final/batten_sqm.png: $(ECO_FLOW)/final/batten_sqm.def
	FLOW_BUILD=$(ECO_FLOW) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_SMALL=$(ECO_FLOW)/final/batten_sqm_small.png \
	    $(call picture,flow/picture.tcl,$(ECO_FLOW)/logs/picture_final.log)

endif

eco-layout: $(ECO_FLOW)/final/batten_sqm.def $(ECO_FLOW)/final/batten_sqm.png
	@cat $(ECO_FLOW)/final/timing.txt

# ----------------------------------------------------------------------------
# Hand-off views of the ECO layout
# ----------------------------------------------------------------------------

eco-handoff: $(ECO_FLOW)/final/batten_sqm.def
	@$(MAKE) --no-print-directory handoff-views FLOW=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF)

eco-release-views: eco-handoff
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_HANDOFF)/batten_sqm.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/batten_sqm_$(corner).lib) $(ECO_VIEWS)/

# ----------------------------------------------------------------------------
# Sign-off of the ECO layout
# ----------------------------------------------------------------------------

# The project's own checks run on the ECO layout, with the patched bench
# and RTL where a check simulates, and the 1.0 chain report, since the ECO
# keeps every chain as it was. RTL_FILES must stay the 1.0 list, because
# the 1.0 synthesis stage reads it.
ECO_CHECKS_ARGS = FINAL=$(ECO_FLOW)/final/batten_sqm CHECKS=$(ECO)/checks \
	BENCH_FILES="$(ECO_SRC)/tb/sqm_axis_check.sv $(ECO_SRC)/tb/sqm_tb.sv" \
	ONES_RTL="$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json 2>/dev/null)" \
	ONES_CONTROL=$(ECO_SRC)/rtl/sqm_control.v

eco-checks: $(ECO_FLOW)/final/batten_sqm.def
	@failed=0; \
	$(MAKE) --no-print-directory -k checks test-checks $(ECO_CHECKS_ARGS) || failed=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || failed=1; \
	$(MAKE) --no-print-directory test-eco-patches || failed=1; \
	test $$failed -eq 0

# Floorplan and scan targets on the ECO layout
eco-check-floorplan: $(ECO_FLOW)/final/batten_sqm.def
	@mkdir -p $(ECO)/check
	@echo "floorplan and scan targets on the ECO layout"
	@FLOW_BUILD=$(FLOW) CHECK_STAGE=placed CHECK_DEF=$(ECO_FLOW)/final/batten_sqm.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(ECO)/check/placed.log) \
	    || { grep -E 'FAIL|Error' $(ECO)/check/placed.log; exit 1; }
	@tail -1 $(ECO)/check/placed.log
	@echo "the same check on a copy with u_welch_ram turned, which must fail"
	@sed -e '/u_welch_ram[^ ]* RM_IHPSG13/ s/ ) N / ) S /' \
	    $(ECO_FLOW)/final/batten_sqm.def > $(ECO)/check/turned.def
	@if FLOW_BUILD=$(FLOW) CHECK_STAGE=placed CHECK_DEF=$(ECO)/check/turned.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(ECO)/check/turned.log); then \
	    echo "the check passed a turned macro"; exit 1; fi
	@grep 'FAIL' $(ECO)/check/turned.log
	@tail -1 $(ECO)/check/turned.log
	@echo "the same check with one inverter of a pair on scan_in[1] bypassed, which must fail"
	@python3 scripts/drop_inverter.py $(ECO_FLOW)/final/batten_sqm.def $(ECO)/check/inverted.def 1
	@if FLOW_BUILD=$(FLOW) CHECK_STAGE=placed CHECK_DEF=$(ECO)/check/inverted.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(ECO)/check/inverted.log); then \
	    echo "the check passed an inverted scan link"; exit 1; fi
	@grep 'FAIL chain/1 .* 1 inverted links' $(ECO)/check/inverted.log

eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_bench -j $(THREADS)

eco-signoff: $(ECO_FLOW)/final/batten_sqm.def $(ECO_FLOW)/final/batten_sqm.png $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory eco-handoff
	@failed=0; \
	mkdir -p build/signoff; \
	$(call signoff_pass,$(ECO_SIGNOFF),build/signoff/eco1) || failed=1; \
	$(MAKE) --no-print-directory -k eco-checks || failed=1; \
	$(MAKE) --no-print-directory -k handoff-check test-handoff-check HANDOFF_VIEWS=$(ECO_HANDOFF) \
	    HANDOFF_CHECK=$(ECO)/handoff_check SIGNOFF_REPORT=build/signoff/eco1/report.json || failed=1; \
	test $$failed -eq 0
