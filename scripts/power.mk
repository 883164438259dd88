# ============================================================================
# power.mk   Standard-cell power of a layout by unit and group
# ============================================================================

.PHONY: power-units power-units-table

# A final layout and the bench that runs on its netlist, the main flow's
# by default
POWER_UNITS_DIR     ?= build/power_units
POWER_UNITS_LAYOUT  ?= $(FLOW)/final/batten_sqm
POWER_UNITS_DEF     ?= $(POWER_UNITS_LAYOUT).def
POWER_UNITS_NETLIST ?= $(POWER_UNITS_LAYOUT).v
POWER_UNITS_SPEF    ?= $(POWER_UNITS_LAYOUT).spef
POWER_UNITS_BENCH   ?= tb/sqm_axis_check.sv tb/sqm_tb.sv
POWER_UNITS_SCOPE   ?= sqm_tb/dut

# The layout to compare with in power-units-table
POWER_UNITS_BASE    ?=

# ----------------------------------------------------------------------------
# Gate-level runs and the power of their windows
# ----------------------------------------------------------------------------

# Same runs, window and corner as the idle-power check. A workload dump takes
# about 5 GB, so it is removed once read, and the two runs can go side by
# side under make -j2.
$(POWER_UNITS_DIR)/idle_units.txt $(POWER_UNITS_DIR)/workload_units.txt: $(POWER_UNITS_DIR)/%_units.txt: \
        $(POWER_UNITS_NETLIST) $(POWER_UNITS_DEF) $(POWER_UNITS_SPEF) $(POWER_UNITS_BENCH) \
        scripts/power_units.tcl scripts/layout_views.tcl
	@$(if $(value simulate_dump),:,echo "tools/tools.mk defines no simulate_dump"; exit 1)
	@$(if $(value layout_check_long),:,echo "tools/tools.mk defines no layout_check_long"; exit 1)
	@$(if $(SIM_MODELS),:,echo "no cell models: scripts/checks.mk is not read"; exit 1)
	@mkdir -p $(@D)
	@echo "gate-level $* run of $(POWER_UNITS_NETLIST) with its activity dumped"
	@printf '%s\n' +define+FUNCTIONAL $(SIM_MODELS) $(POWER_UNITS_NETLIST) $(POWER_UNITS_BENCH) > $(@D)/$*.f
	@$(call simulate_dump,sqm_tb,$(@D)/$*.f,+test=$* $(BENCH_PLUSARGS),$(@D)/$*.log,$(@D)/$*.vcd) \
	    || { rm -f $(@D)/$*.vcd; grep -E 'BENCH' $(@D)/$*.log | tail -n 6; tail -n 3 $(@D)/$*.log; exit 1; }
	@grep -q '^BENCH PASS' $(@D)/$*.log || { rm -f $(@D)/$*.vcd; echo "the $* run did not pass"; exit 1; }
	@echo "power of the $* window by unit at the typical corner"
	@CHECK_DEF=$(POWER_UNITS_DEF) CHECK_PARASITICS=$(POWER_UNITS_SPEF) \
	    POWER_VCD=$(@D)/$*.vcd POWER_LOG=$(@D)/$*.log POWER_SCOPE=$(POWER_UNITS_SCOPE) POWER_UNITS_REPORT=$@.new \
	    $(call layout_check_long,scripts/power_units.tcl,$(@D)/$*_units.log) \
	    || { rm -f $(@D)/$*.vcd $@.new; grep -E 'Error' $(@D)/$*_units.log; exit 1; }
	@rm -f $(@D)/$*.vcd
	@mv $@.new $@
	@grep -E '^power_units' $(@D)/$*_units.log

power-units: $(POWER_UNITS_DIR)/idle_units.txt $(POWER_UNITS_DIR)/workload_units.txt
	@for report in $^; do echo "$$report"; python3 scripts/power_table.py $$report || exit 1; done

# Two layouts side by side, the base first
power-units-table: $(POWER_UNITS_DIR)/idle_units.txt $(POWER_UNITS_DIR)/workload_units.txt
	@test -n "$(POWER_UNITS_BASE)" || { echo "POWER_UNITS_BASE names no folder of a base layout"; exit 1; }
	@for run in idle workload; do \
	    python3 scripts/power_table.py $(POWER_UNITS_BASE)/$${run}_units.txt $(POWER_UNITS_DIR)/$${run}_units.txt || exit 1; \
	done
