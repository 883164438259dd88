# ============================================================================
# Makefile   Batten-SQM synthesis, layout and checks
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth synth-units floorplan place timing cts route eco finish equivalence early check-floorplan bench picture \
        picture-final congestion handoff signoff ci FORCE

FLOW    ?= build/flow
SIGNOFF ?= signoff/batten_sqm.toml
CONFIG  := flow/settings.tcl flow/libraries.tcl flow/corners.tcl flow/netlist.tcl tools/tools.mk $(FLOW_SETTINGS)
SDC     := constraints/clocks_func.sdc constraints/ports.sdc constraints/clocks_shift.sdc constraints/mode_shift.sdc
FINISH  := flow/gds_merge.py

# The function-mode clock and port files that synthesis times with, and the
# port file that the hand-off views' timing copies
SYNTH_SDC     ?= constraints/clocks_func.sdc constraints/ports.sdc
HANDOFF_PORTS ?= constraints/ports.sdc
export SYNTH_SDC

# Python with the klayout module, for the GDS
export PYTHON_EXE ?= python3

# A derivative's own settings file, which every layout stage reads after
# flow/settings.tcl (none for 1.0)
FLOW_SETTINGS ?=
export FLOW_SETTINGS

# RTL sources as the design description lists them
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
               || ls rtl/*.v)

include tools/tools.mk
-include scripts/checks.mk
include scripts/masks.mk
include scripts/power.mk
include formal/formal.mk
include eco/eco.mk
include compact/compact.mk
include eco/eco2.mk
include lowpower/lowpower.mk
include formal/lp_formal.mk
include fast/fast.mk
include long/long.mk
include long/b1i.mk
include formal/long_formal.mk

all: timing

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of one of its inputs changes: the stamp
# file is rewritten only when the inputs' checksums differ from the last run.
# Releases built side by side read the same stamps, so each writes its own
# copy and renames it into place.
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new.$$$$ && if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi
endef

$(FLOW)/synth/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW)/stamps/synth: FORCE $(FLOW)/synth/sources.f
	$(call stamp,$@,tools/synth.tcl tools/tools.mk $(SDC) $(RTL_FILES) $(FLOW)/synth/sources.f)

$(FLOW)/synth/batten_sqm.v: $(FLOW)/stamps/synth
	@echo "synthesis"
	$(call synthesize,$(FLOW)/synth,$(FLOW)/synth/sources.f)
	@grep -E '^(cells|registers|area|worst slack)' $(FLOW)/synth/results.txt

synth: $(FLOW)/synth/batten_sqm.v

# Cells by unit, from a second build that keeps the units apart
synth-units: $(FLOW)/synth/sources.f
	@mkdir -p $(FLOW)/synth_units
	$(call synthesize,$(FLOW)/synth_units,$(FLOW)/synth/sources.f,units)
	@awk '/^===/ { module = $$2 } /cells$$/ { print module, $$1 }' $(FLOW)/synth_units/cells_by_module.txt

# ----------------------------------------------------------------------------
# Layout stages: name, checkpoint, inputs
# ----------------------------------------------------------------------------

define stage
$(FLOW)/stamps/$(1): FORCE $(3)
	$$(call stamp,$$@,$(CONFIG) $(SDC) flow/$(1).tcl $(3))

$(2): $(FLOW)/stamps/$(1)
	@mkdir -p $(FLOW)/logs
	@echo "layout stage $(1)"
	$$(call layout,flow/$(1).tcl,$(FLOW)/logs/$(1).log)
endef

$(eval $(call stage,floorplan,$(FLOW)/floorplan/floorplan.odb,$(FLOW)/synth/batten_sqm.v))
$(eval $(call stage,scan_swap,$(FLOW)/scan_swap/scan_swap.odb,$(FLOW)/floorplan/floorplan.odb))
$(eval $(call stage,pdn,$(FLOW)/pdn/pdn.odb,$(FLOW)/scan_swap/scan_swap.odb))
$(eval $(call stage,place,$(FLOW)/place/place.odb,$(FLOW)/pdn/pdn.odb flow/spares.tcl))
$(eval $(call stage,scan_stitch,$(FLOW)/scan_stitch/scan_stitch.odb,$(FLOW)/place/place.odb $(FLOW)/synth/sources.f))
$(eval $(call stage,detail_place,$(FLOW)/detail_place/detail_place.odb,$(FLOW)/scan_stitch/scan_stitch.odb))
$(eval $(call stage,timing,$(FLOW)/timing/summary.txt,$(FLOW)/detail_place/detail_place.odb))
$(eval $(call stage,cts,$(FLOW)/cts/cts.odb,$(FLOW)/detail_place/detail_place.odb))
$(eval $(call stage,shift_hold,$(FLOW)/shift_hold/shift_hold.odb,$(FLOW)/cts/cts.odb))
$(eval $(call stage,route,$(FLOW)/route/route.odb,$(FLOW)/shift_hold/shift_hold.odb))
$(eval $(call stage,eco,$(FLOW)/eco_func/eco_func.odb,$(FLOW)/route/route.odb))
$(eval $(call stage,eco_shift,$(FLOW)/eco_shift/eco_shift.odb,$(FLOW)/eco_func/eco_func.odb flow/eco.tcl))
$(eval $(call stage,finish,$(FLOW)/final/batten_sqm.def,$(FLOW)/eco_shift/eco_shift.odb $(FINISH)))

floorplan: $(FLOW)/floorplan/floorplan.odb
place: $(FLOW)/detail_place/detail_place.odb
timing: $(FLOW)/timing/summary.txt
	@cat $<
cts: $(FLOW)/cts/cts.odb
route: $(FLOW)/route/route.odb
eco: $(FLOW)/eco_shift/eco_shift.odb
finish: $(FLOW)/final/batten_sqm.def

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

EQ_DIR = $(realpath $(dir $(FLOW)))/$(notdir $(FLOW))/equivalence

equivalence: $(FLOW)/detail_place/detail_place.odb $(FLOW)/synth/batten_sqm.v
	@echo "equivalence of the placed netlist with the RTL"
	$(call prove,$(EQ_DIR),$(abspath $(FLOW)/synth/sources.f),$(FLOW)/detail_place/batten_sqm_function.v,$(FLOW)/synth/stages)

EARLY_OUT ?= build/signoff/early

early: $(FLOW)/detail_place/detail_place.odb
	signoff run $(SIGNOFF) --early $(FLOW)/detail_place/detail_place.def --out $(EARLY_OUT) -j $(THREADS)

# The floorplan is held to its targets at the floorplan checkpoint, the rest
# on the placed design, and a copy with one macro turned must fail.
check-floorplan: $(FLOW)/detail_place/detail_place.odb
	@mkdir -p $(FLOW)/check
	@echo "floorplan targets at the floorplan"
	@FLOW_BUILD=$(FLOW) CHECK_STAGE=floorplan CHECK_DEF=$(FLOW)/floorplan/floorplan.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(FLOW)/check/floorplan.log) \
	    || { grep -E 'FAIL|Error' $(FLOW)/check/floorplan.log; exit 1; }
	@tail -1 $(FLOW)/check/floorplan.log
	@echo "floorplan and scan targets on the placed design"
	@FLOW_BUILD=$(FLOW) CHECK_STAGE=placed CHECK_DEF=$(FLOW)/detail_place/detail_place.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(FLOW)/check/placed.log) \
	    || { grep -E 'FAIL|Error' $(FLOW)/check/placed.log; exit 1; }
	@tail -1 $(FLOW)/check/placed.log
	@echo "the same check on a copy with u_welch_ram turned, which must fail"
	@sed -e '/u_welch_ram[^ ]* RM_IHPSG13/ s/ ) N / ) S /' \
	    $(FLOW)/detail_place/detail_place.def > $(FLOW)/check/turned.def
	@if FLOW_BUILD=$(FLOW) CHECK_STAGE=placed CHECK_DEF=$(FLOW)/check/turned.def \
	    $(call layout_check,scripts/check_floorplan.tcl,$(FLOW)/check/turned.log); then \
	    echo "the check passed a turned macro"; exit 1; fi
	@grep 'FAIL' $(FLOW)/check/turned.log
	@tail -1 $(FLOW)/check/turned.log

bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

picture: $(FLOW)/detail_place/detail_place.odb
	FLOW_BUILD=$(FLOW) $(call picture,flow/picture.tcl,$(FLOW)/logs/picture.log)
	@echo "wrote $(FLOW)/detail_place/batten_sqm.png"

picture-final: $(FLOW)/final/batten_sqm.png

$(FLOW)/final/batten_sqm.png: $(FLOW)/final/batten_sqm.def
	FLOW_BUILD=$(FLOW) PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_SMALL=$(FLOW)/final/batten_sqm_small.png \
	    $(call picture,flow/picture.tcl,$(FLOW)/logs/picture_final.log)
	@echo "wrote $@ and $(FLOW)/final/batten_sqm_small.png"

# Picture of a global route that overflowed, with its crowded places
congestion:
	FLOW_BUILD=$(FLOW) PICTURE_DEF=$(FLOW)/route/overflow.def PICTURE_OUT=$(FLOW)/route/overflow.png \
	    PICTURE_MARKERS=$(FLOW)/route/congestion.rpt \
	    $(call picture,flow/picture.tcl,$(FLOW)/logs/picture_congestion.log)
	@echo "wrote $(FLOW)/route/overflow_congestion.png"

# Placed cells coloured by unit, with the density of each channel
units: $(FLOW)/detail_place/detail_place.odb
	FLOW_BUILD=$(FLOW) $(call picture,flow/units.tcl,$(FLOW)/logs/units.log)
	@cat $(FLOW)/detail_place/units.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF         ?= build/handoff
HANDOFF_CORNERS := slow typ fast

# The LEF and the Liberty views are also committed as release views
RELEASE_VIEWS := views

handoff: $(FLOW)/final/batten_sqm.def
	@$(MAKE) --no-print-directory handoff-views

# The views of the layout in $(FLOW), which must be built
handoff-views:
	@test -f $(FLOW)/final/batten_sqm.def || { echo "no layout in $(FLOW)"; exit 1; }
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@sed '/set_driving_cell/d' $(HANDOFF_PORTS) > $(HANDOFF)/ports_view.sdc
	@{ sed '/scan_en/d' constraints/mode_func.sdc; echo 'set_false_path -from [get_ports scan_en]'; } > $(HANDOFF)/mode_view.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "hand-off views at $$corner"; \
	    HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) \
	        $(call layout,flow/handoff.tcl,$(FLOW)/logs/handoff_$$corner.log); \
	done
	@rm $(HANDOFF)/ports_view.sdc $(HANDOFF)/mode_view.sdc
	$(PYTHON_EXE) flow/gds_view.py $(FLOW)/final/batten_sqm.gds batten_sqm $(HANDOFF)/batten_sqm.gds
	@ls $(HANDOFF)

# Copies the views that are committed, after a change of the layout
release-views: handoff
	@mkdir -p $(RELEASE_VIEWS)
	cp $(HANDOFF)/batten_sqm.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/batten_sqm_$(corner).lib) $(RELEASE_VIEWS)/

# ----------------------------------------------------------------------------
# Read-in of the views
# ----------------------------------------------------------------------------

.PHONY: release-views handoff-views handoff-check test-handoff-check test-signoff-verdict

HANDOFF_VIEWS   ?= $(HANDOFF)
HANDOFF_CHECK   ?= build/handoff_check
SIGNOFF_REPORT  ?= build/signoff/full/report.json
HANDOFF_LAYERS  := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# Tolerances of doc/integration.rst, in ns
HANDOFF_SLACK_TOLERANCE := 0.100
HANDOFF_PORT_TOLERANCE  := 0.250

# A fresh session on the views that must also print no warning:
# $(call handoff_session,VIEWS,FOLDER,PART,CORNER,MODE,NAME)
handoff_session = HANDOFF_VIEWS=$(1) CHECK_PART=$(3) CHECK_CORNER=$(4) CHECK_MODE=$(5) \
	CHECK_FLAT=$(HANDOFF_CHECK)/block_$(4)_func.txt CHECK_RESULT=$(2)/$(6).txt \
	$(call layout_check,scripts/handoff_check.tcl,$(2)/$(6).log) \
	&& ! grep -E '^\[WARNING|^Warning' $(2)/$(6).log

handoff-check:
	@$(call require_tool,layout_check)
	@test -f $(HANDOFF_VIEWS)/batten_sqm.lef || { echo "no views in $(HANDOFF_VIEWS): run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    echo "block views at $$corner, function and shift mode"; \
	    for mode in func shift; do \
	        ( $(call handoff_session,$(HANDOFF_VIEWS),$(HANDOFF_CHECK),block,$${corner},$${mode},block_$${corner}_$${mode}); \
	          echo $$? > $(HANDOFF_CHECK)/block_$${corner}_$$mode.status ) & \
	    done; \
	    wait; \
	    for mode in func shift; do \
	        grep -E '^handoff_check|^\[WARNING|^Warning|Error' $(HANDOFF_CHECK)/block_$${corner}_$$mode.log; \
	        test "$$(cat $(HANDOFF_CHECK)/block_$${corner}_$$mode.status)" = 0 || failed=1; \
	    done; \
	    echo "test top of two blocks at $$corner"; \
	    $(call handoff_session,$(HANDOFF_VIEWS),$(HANDOFF_CHECK),top,$${corner},func,top_$${corner}) || failed=1; \
	    grep -E '^handoff_check|^\[WARNING|^Warning|Error' $(HANDOFF_CHECK)/top_$$corner.log; \
	done; \
	echo "timing of the views against $(SIGNOFF_REPORT) and the flat STA"; \
	python3 scripts/handoff_timing.py $(HANDOFF_CHECK) --report $(SIGNOFF_REPORT) --corners $(HANDOFF_CORNERS) \
	    --slack-tolerance $(HANDOFF_SLACK_TOLERANCE) --port-tolerance $(HANDOFF_PORT_TOLERANCE) \
	    > $(HANDOFF_CHECK)/timing.txt || failed=1; \
	cat $(HANDOFF_CHECK)/timing.txt; \
	echo "GDS against the LEF"; \
	$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_VIEWS)/batten_sqm.gds $(HANDOFF_VIEWS)/batten_sqm.lef \
	    --layer-map $(HANDOFF_LAYERS) > $(HANDOFF_CHECK)/gds.txt 2>&1 || failed=1; \
	cat $(HANDOFF_CHECK)/gds.txt; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Failing cases of the read-in
# ----------------------------------------------------------------------------

# Each part runs again on a broken copy of one view and must fail for the
# stated reason. The copies link to the good views but for that one file.
HANDOFF_BAD = $(HANDOFF_CHECK)/bad

# $(call handoff_copy,CASE,BROKEN_FILE)
handoff_copy = rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1)/views && \
	for file in $(abspath $(HANDOFF_VIEWS))/*; do ln -s $$file $(HANDOFF_BAD)/$(1)/views/; done && \
	rm $(HANDOFF_BAD)/$(1)/views/$(2)

# $(call handoff_must_fail,CASE,COMMAND,EXPECTED)
define handoff_must_fail
	@if $(2) > $(HANDOFF_BAD)/$(1)/run.log 2>&1; then echo "test-handoff-check: $(1) passed a broken view"; exit 1; fi
	@cat $(HANDOFF_BAD)/$(1)/*.log $(HANDOFF_BAD)/$(1)/*.txt 2>/dev/null | grep -q -E '$(3)' \
	    || { echo "test-handoff-check: $(1) failed for another reason"; tail -n 8 $(HANDOFF_BAD)/$(1)/run.log; exit 1; }
	@echo "test-handoff-check: $(1) fails as it must: $$(cat $(HANDOFF_BAD)/$(1)/*.log $(HANDOFF_BAD)/$(1)/*.txt 2>/dev/null | grep -m 1 -E '$(3)')"
endef

test-handoff-check:
	@test -f $(HANDOFF_CHECK)/block_slow_func.txt || { echo "run make handoff-check first"; exit 1; }
	@$(call handoff_copy,lef_pin,batten_sqm.lef)
	@sed -E 's/^(  PIN|  END) smp_valid$$/\1 smp_valid_renamed/' $(HANDOFF_VIEWS)/batten_sqm.lef > $(HANDOFF_BAD)/lef_pin/views/batten_sqm.lef
	$(call handoff_must_fail,lef_pin,$(call handoff_session,$(HANDOFF_BAD)/lef_pin/views,$(HANDOFF_BAD)/lef_pin,top,slow,func,top_slow),FAIL 1 LEF pins are missing from the Liberty view: smp_valid_renamed)
	@$(call handoff_copy,liberty_arc,batten_sqm_slow.lib)
	@awk '/pin\("smp_valid"\)/ { inside = 1 } \
	      inside && /^ *timing\(\) *\{/ { held = $$0 "\n"; depth = 1; next } \
	      depth > 0 { held = held $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
	                  if (depth == 0) { if (held !~ /setup_rising/) printf "%s", held; else inside = 0 } next } \
	      { print }' $(HANDOFF_VIEWS)/batten_sqm_slow.lib > $(HANDOFF_BAD)/liberty_arc/views/batten_sqm_slow.lib
	$(call handoff_must_fail,liberty_arc,$(call handoff_session,$(HANDOFF_BAD)/liberty_arc/views,$(HANDOFF_BAD)/liberty_arc,top,slow,func,top_slow),FAIL no path at the top through u_antenna0/smp_valid)
	@$(call handoff_copy,sdc_port,batten_sqm_func.sdc)
	@sed 's/get_ports {smp_valid}/get_ports {smp_valid_renamed}/' $(HANDOFF_VIEWS)/batten_sqm_func.sdc > $(HANDOFF_BAD)/sdc_port/views/batten_sqm_func.sdc
	$(call handoff_must_fail,sdc_port,$(call handoff_session,$(HANDOFF_BAD)/sdc_port/views,$(HANDOFF_BAD)/sdc_port,block,slow,func,block_slow_func),FAIL func constraints: .*smp_valid_renamed matches nothing)
	@$(call handoff_copy,gds_label,batten_sqm.gds)
	@$(PYTHON_EXE) scripts/handoff_gds_fault.py $(HANDOFF_VIEWS)/batten_sqm.gds $(HANDOFF_BAD)/gds_label/views/batten_sqm.gds --label 'smp_i0[3]'
	$(call handoff_must_fail,gds_label,$(PYTHON_EXE) scripts/handoff_gds.py $(HANDOFF_BAD)/gds_label/views/batten_sqm.gds $(HANDOFF_VIEWS)/batten_sqm.lef --layer-map $(HANDOFF_LAYERS),FAIL 1 of 127 LEF pins have no labelled shape on their layer: ..smp_i0.3.)
	@echo "test-handoff-check: every part fails on its broken view"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every stage is rebuilt as needed up to the GDS and the hand-off views, then
# the sign-off command (SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv) and the project's own checks run: those on the layout,
# the floorplan's utilization, the read-in of the views, and each check
# again on a bad input, where it must fail. All of them run even when one
# fails.
# A sign-off run counts only when its verdict line is SIGNOFF PASS: an OPEN
# verdict exits 0 too. $(call signoff_pass,CONFIGURATION,FOLDER) keeps the
# run's output in FOLDER.log, beside the folder that the run empties.
# The sign-off runs of releases built side by side take turns, since each
# may write the run record.
signoff_pass = flock build/signoff/.turn timeout 18000 signoff run $(1) --out $(2) -j $(THREADS) $(SIGNOFF_FLAGS) > $(2).log 2>&1; \
	status=$$?; cat $(2).log; python3 scripts/signoff_verdict.py $(2).log $$status

# Releases 1.0, 1.1, 2.0, 2.1, 2.2, 2.3 and 3.0; each must end in SIGNOFF
# PASS.
# The sources that several releases read are written first. Three lines of
# releases are then built side by side, each release after the one that it
# is made from, and each line's output is kept in its own log and printed
# when all three have ended.
SIGNOFF_LINES := signoff-line-1.0 signoff-line-2.0 signoff-line-2.2

signoff:
	@mkdir -p build/signoff
	@failed=0; \
	$(MAKE) --no-print-directory test-signoff-verdict || failed=1; \
	$(MAKE) --no-print-directory signoff-sources || failed=1; \
	$(MAKE) --no-print-directory -k -j3 $(SIGNOFF_LINES) || failed=1; \
	for line in $(SIGNOFF_LINES); do \
	    echo "=== $$line"; cat build/signoff/$$line.log; \
	    test "$$(cat build/signoff/$$line.status)" = 0 || { echo "=== $$line FAILED"; failed=1; }; \
	done; \
	test $$failed -eq 0

signoff-sources: $(ECO_SRC)/design.json $(ECO2_SRC)/design.json $(ECO2)/synth/batten_sqm.v $(LP_SRC)/design.json $(FAST_DESIGN) \
                 $(LONG_DESIGN)

# $(call signoff_line,NAME,TARGETS): the releases of one line in turn.
# Each release runs serially, as it would alone: some of its checks only
# look for the files of the check before them.
signoff_line = @failed=0; for target in $(2); do \
	    $(MAKE) --no-print-directory -j1 $$target || failed=1; \
	done > build/signoff/$(1).log 2>&1; echo $$failed > build/signoff/$(1).status; \
	echo "$(1) ended with status $$failed"

.PHONY: signoff-sources signoff-first $(SIGNOFF_LINES)

signoff-line-1.0:
	$(call signoff_line,$@,signoff-first eco-signoff)

signoff-line-2.0:
	$(call signoff_line,$@,compact-signoff eco2-signoff)

signoff-line-2.2:
	$(call signoff_line,$@,lp-signoff fast-signoff long-signoff)

# Release 1.0: layout, views, the sign-off run, every own check
signoff-first: $(FLOW)/final/batten_sqm.def $(FLOW)/final/batten_sqm.png
	$(MAKE) --no-print-directory handoff
	@mkdir -p build/signoff
	@failed=0; \
	$(call signoff_pass,$(SIGNOFF),build/signoff/full) || failed=1; \
	$(MAKE) --no-print-directory -k checks check-floorplan test-checks || failed=1; \
	$(MAKE) --no-print-directory -k handoff-check test-handoff-check || failed=1; \
	test $$failed -eq 0

# The verdict reader on stand-in runs: an OPEN and a PARTIAL verdict with
# exit 0 and a PASS verdict with exit 1 must fail, a PASS with exit 0 pass
VERDICT_TEST := build/signoff/verdict_test

test-signoff-verdict:
	@mkdir -p $(VERDICT_TEST)
	@for case in "OPEN 0" "PARTIAL 0" "PASS 1" "PASS 0"; do \
	    set -- $$case; \
	    printf '%s\n' "PASS  lock         3 of 3 items passed" "SIGNOFF $$1 batten_sqm (stand-in)" > $(VERDICT_TEST)/$$1_$$2.log; \
	    if python3 scripts/signoff_verdict.py $(VERDICT_TEST)/$$1_$$2.log $$2 > $(VERDICT_TEST)/$$1_$$2.txt; then result=passed; else result=failed; fi; \
	    expected=$$( [ "$$1 $$2" = "PASS 0" ] && echo passed || echo failed ); \
	    echo "test-signoff-verdict: SIGNOFF $$1 with exit $$2 $$result: $$(cat $(VERDICT_TEST)/$$1_$$2.txt)"; \
	    test $$result = $$expected || { echo "test-signoff-verdict: expected it to be $$expected"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each check runs even when an earlier one fails; the last line counts them.
# The sources that several checks read are written first, then the sign-off
# bench checks (in three lines) and the layout checks run side by side, each
# check serially and into a log of its own, and the logs are printed in
# order.
CI_BENCH    := bench eco-bench eco2-bench
CI_BENCH_V3 := lp-bench fast-bench survivor103-probe
CI_BENCH_V4 := long-bench formal-long survivor104-probe stop-window-probe ready-pulse-probe formal-mutant94 formal-mutant97
CI_LAYOUT   := timing equivalence early check-floorplan compact-ci lp-ci fast-ci long-ci
CI_CHECKS   := $(CI_BENCH) $(CI_BENCH_V3) $(CI_BENCH_V4) $(CI_LAYOUT)
CI_LOGS     := build/ci

.PHONY: ci-line-bench ci-line-bench-v3 ci-line-bench-v4 ci-line-layout

ci:
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -j1 signoff-sources > $(CI_LOGS)/sources.log 2>&1 \
	    || { cat $(CI_LOGS)/sources.log; echo "the shared sources could not be written"; exit 1; }
	@$(MAKE) --no-print-directory -j4 ci-line-bench ci-line-bench-v3 ci-line-bench-v4 ci-line-layout
	@passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
	    echo "=== $$check"; \
	    cat $(CI_LOGS)/$$check.log; \
	    if [ "$$(cat $(CI_LOGS)/$$check.status 2>/dev/null)" = 0 ]; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "=== $$check FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# $(call ci_line,CHECKS): each check in turn, with its log and exit status
ci_line = @for check in $(1); do \
	    rm -f $(CI_LOGS)/$$check.status; \
	    $(MAKE) --no-print-directory -j1 $$check > $(CI_LOGS)/$$check.log 2>&1; \
	    echo $$? > $(CI_LOGS)/$$check.status; \
	done

ci-line-bench:
	$(call ci_line,$(CI_BENCH))

ci-line-bench-v3:
	$(call ci_line,$(CI_BENCH_V3))

ci-line-bench-v4:
	$(call ci_line,$(CI_BENCH_V4))

ci-line-layout:
	$(call ci_line,$(CI_LAYOUT))
