# ============================================================================
# checks.mk   Own sign-off checks of Batten-SQM and their failing cases
# ============================================================================

.PHONY: checks timing-groups check-scan check-ones check-xstate check-clock-tree check-idle-ratio check-clock-slew \
        check-topmetal2 test-checks

FLOW   ?= build/flow
CHECKS ?= build/checks

# ----------------------------------------------------------------------------
# Inputs, the final layout by default
# ----------------------------------------------------------------------------

FINAL          ?= $(FLOW)/final/batten_sqm
FINAL_NETLIST  ?= $(FINAL).v
FINAL_DEF      ?= $(FINAL).def
FINAL_SPEF     ?= $(FINAL).spef
FINAL_GDS      ?= $(FINAL).gds

SCAN_NETLIST   ?= $(FINAL_NETLIST)
SCAN_REPORT    ?= $(FLOW)/scan_stitch/chains.txt
XCHECK_NETLIST ?= $(FINAL_NETLIST)
POWER_NETLIST  ?= $(FINAL_NETLIST)
LAYOUT_DEF     ?= $(FINAL_DEF)
LAYOUT_GDS     ?= $(FINAL_GDS)

# A SPEF of the layout, or "placement" for an estimate on a stand-in layout
PARASITICS     ?= $(FINAL_SPEF)

# "ideal" only for a stand-in layout that has no clock tree yet
POWER_CLOCKS   ?= propagated

# The final stage writes these beside its DEF, and stitching its chain report
$(FINAL_NETLIST) $(FINAL_GDS) $(FINAL_SPEF): $(FINAL_DEF) ;
$(FLOW)/scan_stitch/chains.txt: $(FLOW)/scan_stitch/scan_stitch.odb ;

FUNC_SDC       ?= constraints/mode_func.sdc constraints/clocks_func.sdc constraints/ports.sdc
SHIFT_SDC      ?= constraints/mode_shift.sdc constraints/clocks_shift.sdc constraints/ports.sdc
CLOCK_SLEW_RUNS ?= func:slow func:typ func:fast shift:slow shift:typ shift:fast
CLOCK_SLEW_EXTRA_SDC ?=

BENCH_FILES    := tb/sqm_axis_check.sv tb/sqm_tb.sv

# Arguments that every gate-level power run and all-ones run passes to the
# bench beside its test, such as a core period other than the bench's own
BENCH_PLUSARGS ?=
POWER_SCOPE    := sqm_tb/dut
PYTHON_EXE     ?= python3

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

CLOCK_SKEW_MAX      = 0.6
CLOCK_INSERTION_MAX = 2.7

# SRAM clock lead window at the slow corner, judged where a layout asks for
# it (reported only when empty)
SRAM_LEAD          ?=
IDLE_RATIO_MAX      = 0.15

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

SIM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(SRAM_KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SRAM_KIT)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(foreach macro,$(MACROS),$(SRAM_KIT)/verilog/$(macro).v)

# $(call file_list,LIST,FILES): cell and SRAM models, then the files
file_list = printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(2) > $(1)

# A command line that tools/tools.mk does not define fails the check
require_tool = $(if $(value $(1)),:,echo "tools/tools.mk defines no $(1)"; exit 1)

# The sub-make of a failing case reads the same makefiles
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

checks: check-scan check-ones check-xstate check-clock-tree check-idle-ratio check-clock-slew check-topmetal2

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

check-scan: $(SCAN_NETLIST) $(SCAN_REPORT)
	@$(call require_tool,simulate)
	@mkdir -p $(CHECKS)/scan
	@echo "scan shift through every chain of $(SCAN_NETLIST)"
	@python3 scripts/scan_chains.py $(SCAN_REPORT) > $(CHECKS)/scan/lengths.args
	@$(call file_list,$(CHECKS)/scan/files.f,$(SCAN_NETLIST) scripts/scan_shift_tb.sv)
	@$(call simulate,scan_shift_tb,$(CHECKS)/scan/files.f,$$(cat $(CHECKS)/scan/lengths.args),$(CHECKS)/scan/shift.log) \
	    || { grep -E '^SCAN' $(CHECKS)/scan/shift.log | tail -n 8; tail -n 3 $(CHECKS)/scan/shift.log; exit 1; }
	@grep -E '^chain [0-9]+: [0-9]+ of' $(CHECKS)/scan/shift.log
	@grep '^SCAN PASS' $(CHECKS)/scan/shift.log

# ----------------------------------------------------------------------------
# Worst setup paths by group, for the run records
# ----------------------------------------------------------------------------

timing-groups: $(LAYOUT_DEF) $(FINAL_SPEF)
	@mkdir -p $(CHECKS)/timing_groups
	@CHECK_DEF=$(LAYOUT_DEF) CHECK_PARASITICS=$(FINAL_SPEF) CHECK_REPORT=$(CHECKS)/timing_groups/groups.txt \
	    $(call layout_check,scripts/timing_groups.tcl,$(CHECKS)/timing_groups/groups.log) \
	    || { grep -E 'Error|error' $(CHECKS)/timing_groups/groups.log; exit 1; }
	@cat $(CHECKS)/timing_groups/groups.txt

# ----------------------------------------------------------------------------
# Bench from an all-ones start, RTL assertions enabled
# ----------------------------------------------------------------------------

ONES_RTL     ?= $(RTL_FILES)
ONES_CONTROL ?= rtl/sqm_control.v
ONES_TESTS ?= $(shell python3 -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("design.json"))["bench"]["plusargs"]))')

check-ones:
	@$(call require_tool,simulate_ones)
	@mkdir -p $(CHECKS)/ones
	@echo "testbench runs from an all-ones start of batten_sqm: $(ONES_TESTS)"
	@$(call file_list,$(CHECKS)/ones/files.f,$(ONES_RTL) $(BENCH_FILES))
	@printf '%s\n' $(ONES_TESTS) | xargs -P 4 -I {} sh -c \
	    '$(call simulate_ones,sqm_tb,$(CHECKS)/ones/files.f,+test={} $(BENCH_PLUSARGS),$(CHECKS)/ones/{}.log,batten_sqm); \
	     grep -q "^BENCH PASS" $(CHECKS)/ones/{}.log && ! grep -q "^ERROR" $(CHECKS)/ones/{}.log \
	     && echo "check_ones: PASS {}" || { echo "check_ones: FAIL {}"; grep -m 3 "^ERROR" $(CHECKS)/ones/{}.log; exit 1; }'

# ----------------------------------------------------------------------------
# Outputs after reset, from X
# ----------------------------------------------------------------------------

check-xstate: $(XCHECK_NETLIST)
	@$(call require_tool,simulate)
	@mkdir -p $(CHECKS)/xstate
	@echo "every output after reset, from X, on $(XCHECK_NETLIST)"
	@$(call file_list,$(CHECKS)/xstate/files.f,$(XCHECK_NETLIST) scripts/xcheck_tb.sv)
	@$(call simulate,xcheck_tb,$(CHECKS)/xstate/files.f,,$(CHECKS)/xstate/xcheck.log) \
	    || { grep -E '^XCHECK' $(CHECKS)/xstate/xcheck.log | tail -n 6; tail -n 3 $(CHECKS)/xstate/xcheck.log; exit 1; }
	@grep '^XCHECK PASS' $(CHECKS)/xstate/xcheck.log

# ----------------------------------------------------------------------------
# Clock tree of the layout
# ----------------------------------------------------------------------------

check-clock-tree: $(LAYOUT_DEF) $(filter-out placement,$(PARASITICS))
	@$(call require_tool,layout_check)
	@mkdir -p $(CHECKS)/clock_tree
	@echo "clock skew and insertion delay of $(LAYOUT_DEF) at the slow corner"
	@CHECK_DEF=$(LAYOUT_DEF) CHECK_PARASITICS=$(PARASITICS) CHECK_SKEW_MAX=$(CLOCK_SKEW_MAX) CHECK_LEAD="$(SRAM_LEAD)" \
	    CHECK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CHECK_REPORT=$(CHECKS)/clock_tree/clock_tree.txt \
	    $(call layout_check,scripts/check_clock_tree.tcl,$(CHECKS)/clock_tree/clock_tree.log) \
	    || { grep -E '^check_clock_tree|Error' $(CHECKS)/clock_tree/clock_tree.log; exit 1; }
	@grep '^check_clock_tree' $(CHECKS)/clock_tree/clock_tree.log

# ----------------------------------------------------------------------------
# Clock-path slew at every corner and mode
# ----------------------------------------------------------------------------

check-clock-slew: $(FUNC_SDC) $(SHIFT_SDC)
	@$(call require_tool,layout_check)
	@mkdir -p $(CHECKS)/clock_slew
	@failed=0; \
	for run in $(CLOCK_SLEW_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    case $$mode in func) sdc="$(FUNC_SDC)" ;; shift) sdc="$(SHIFT_SDC)" ;; *) echo "unknown mode $$mode"; exit 1 ;; esac; \
	    log=$(CHECKS)/clock_slew/$${mode}_$${corner}.log; \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC="$$sdc $(CLOCK_SLEW_EXTRA_SDC)" \
	        CHECK_DEF=$(LAYOUT_DEF) CHECK_PARASITICS=$(PARASITICS) \
	        CHECK_REPORT=$(CHECKS)/clock_slew/$${mode}_$${corner}.txt \
	        $(call layout_check,scripts/check_clock_slew.tcl,$$log) || failed=1; \
	    grep -E '^check_clock_slew|Error' $$log | tail -n 4; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Idle power ratio from gate-level activity
# ----------------------------------------------------------------------------

# The dump covers the whole run and the power window comes from the bench's
# figures. A workload dump takes about 5 GB, so it is removed once read.
$(CHECKS)/power/idle.txt $(CHECKS)/power/workload.txt: $(CHECKS)/power/%.txt: \
        $(POWER_NETLIST) $(LAYOUT_DEF) $(filter-out placement,$(PARASITICS)) $(BENCH_FILES) \
        scripts/idle_ratio_power.tcl scripts/layout_views.tcl
	@$(call require_tool,simulate_dump)
	@$(call require_tool,layout_check_long)
	@mkdir -p $(@D)
	@echo "gate-level $* run with its activity dumped"
	@$(call file_list,$(@D)/$*.f,$(POWER_NETLIST) $(BENCH_FILES))
	@$(call simulate_dump,sqm_tb,$(@D)/$*.f,+test=$* $(BENCH_PLUSARGS),$(@D)/$*.log,$(@D)/$*.vcd) \
	    || { rm -f $(@D)/$*.vcd; grep -E 'BENCH' $(@D)/$*.log | tail -n 6; tail -n 3 $(@D)/$*.log; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/$*.log || { rm -f $(@D)/$*.vcd; echo "the $* run did not pass"; exit 1; }
	@echo "power of the $* window at the typical corner"
	@CHECK_DEF=$(LAYOUT_DEF) CHECK_PARASITICS=$(PARASITICS) CHECK_CLOCKS=$(POWER_CLOCKS) \
	    POWER_VCD=$(@D)/$*.vcd POWER_LOG=$(@D)/$*.log POWER_SCOPE=$(POWER_SCOPE) POWER_RESULT=$@.new \
	    $(call layout_check_long,scripts/idle_ratio_power.tcl,$(@D)/$*_power.log) \
	    || { rm -f $(@D)/$*.vcd $@.new; grep -E 'Error|note' $(@D)/$*_power.log; exit 1; }
	@rm -f $(@D)/$*.vcd
	@mv $@.new $@
	@grep -E '^(note|idle_ratio_power)' $(@D)/$*_power.log

check-idle-ratio: $(CHECKS)/power/idle.txt $(CHECKS)/power/workload.txt
	@python3 scripts/idle_ratio.py $^ --limit $(IDLE_RATIO_MAX) > $(CHECKS)/power/idle_ratio.txt; \
	status=$$?; cat $(CHECKS)/power/idle_ratio.txt; exit $$status

# ----------------------------------------------------------------------------
# Nothing on TopMetal2
# ----------------------------------------------------------------------------

check-topmetal2: $(LAYOUT_GDS)
	@mkdir -p $(CHECKS)/topmetal2
	@echo "shapes on TopMetal2 in $(LAYOUT_GDS)"
	@$(PYTHON_EXE) scripts/check_topmetal2.py $(LAYOUT_GDS) $(foreach macro,$(MACROS),--macro $(macro)) \
	    > $(CHECKS)/topmetal2/topmetal2.txt 2>&1; \
	status=$$?; cat $(CHECKS)/topmetal2/topmetal2.txt; exit $$status

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# Each check is run again on a bad input and must fail for the stated reason
BAD = $(CHECKS)/bad
SCAN_CUT_CHAIN = 3

# $(call must_fail,NAME,MAKE_ARGUMENTS,LOG,EXPECTED)
define must_fail
	@mkdir -p $(BAD)/$(1)
	@if $(CHECKS_MAKE) $(2) CHECKS=$(BAD)/$(1) > $(BAD)/$(1).log 2>&1; then \
	    echo "test-checks: $(1) passed a bad input"; exit 1; fi
	@grep -q -E '$(4)' $(3) || { echo "test-checks: $(1) failed for another reason"; tail -n 8 $(BAD)/$(1).log; exit 1; }
	@echo "test-checks: $(1) fails as it must: $$(grep -m 1 -E '$(4)' $(3))"
endef

test-checks: $(SCAN_NETLIST) $(SCAN_REPORT) $(XCHECK_NETLIST) $(LAYOUT_GDS) $(CHECKS)/power/idle.txt
	@mkdir -p $(BAD)
	@python3 scripts/tie_pin.py $(SCAN_NETLIST) $(BAD)/scan_cut.v --pin SCD --value 0 \
	    --instance "$$(python3 scripts/scan_chains.py $(SCAN_REPORT) --last $(SCAN_CUT_CHAIN))"
	$(call must_fail,scan,check-scan SCAN_NETLIST=$(BAD)/scan_cut.v,$(BAD)/scan/scan/shift.log,^SCAN FAIL chain $(SCAN_CUT_CHAIN) )
	@python3 scripts/tie_pin.py $(XCHECK_NETLIST) $(BAD)/xstate_cut.v --driver Q m_axis_tvalid --pin RESET_B --value 1
	$(call must_fail,xstate,check-xstate XCHECK_NETLIST=$(BAD)/xstate_cut.v,$(BAD)/xstate/xstate/xcheck.log,^XCHECK FAIL .*m_axis_tvalid)
	$(call must_fail,clock-tree,check-clock-tree CLOCK_SKEW_MAX=0.01 CLOCK_INSERTION_MAX=0.01,$(BAD)/clock-tree/clock_tree/clock_tree.txt,^check_clock_tree: FAIL core_clk/skew)
	@printf '%s\n' 'set_max_transition 0.01 -clock_path [all_clocks]' > $(BAD)/clock_slew_limit.sdc
	$(call must_fail,clock-slew,check-clock-slew CLOCK_SLEW_RUNS=func:slow CLOCK_SLEW_EXTRA_SDC=$(BAD)/clock_slew_limit.sdc,$(BAD)/clock-slew/clock_slew/func_slow.txt,FAIL.*over their limit)
	@mkdir -p $(BAD)/idle-ratio
	@if python3 scripts/idle_ratio.py $(CHECKS)/power/idle.txt $(CHECKS)/power/idle.txt --limit $(IDLE_RATIO_MAX) \
	    > $(BAD)/idle-ratio/same_run.txt; then echo "test-checks: idle-ratio passed the idle run as workload"; exit 1; fi
	@grep -q '^idle_ratio: FAIL 1.0000' $(BAD)/idle-ratio/same_run.txt \
	    || { echo "test-checks: idle-ratio failed for another reason"; cat $(BAD)/idle-ratio/same_run.txt; exit 1; }
	@echo "test-checks: idle-ratio fails as it must: $$(tail -n 1 $(BAD)/idle-ratio/same_run.txt)"
	@mkdir -p $(BAD)/ones_rtl
	@sed 's/reset_seen && //' $(ONES_CONTROL) > $(BAD)/ones_rtl/sqm_control.v
	$(call must_fail,ones,check-ones ONES_TESTS=dump_start ONES_RTL="$(patsubst $(ONES_CONTROL),$(BAD)/ones_rtl/sqm_control.v,$(ONES_RTL))",$(BAD)/ones/ones/dump_start.log,sqm_control.v:[0-9]+: (dump during an epoch|START outside idle))
	@$(PYTHON_EXE) scripts/topmetal2_fault.py $(LAYOUT_GDS) $(BAD)/topmetal2.gds
	$(call must_fail,topmetal2,check-topmetal2 LAYOUT_GDS=$(BAD)/topmetal2.gds,$(BAD)/topmetal2/topmetal2/topmetal2.txt,^check_topmetal2: FAIL.+2 shapes on TopMetal2)
	@echo "test-checks: every check fails on its bad input"
