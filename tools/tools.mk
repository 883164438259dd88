# ============================================================================
# tools.mk   Command lines of the synthesis, layout and proof tools
# ============================================================================

THREADS  ?= 8
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS   := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
            RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(SRAM_KIT)/lib/$(macro)_slow_1p08V_125C.lib)

# ----------------------------------------------------------------------------
# Synthesis: $(call synthesize,OUT_DIR,SOURCE_LIST)
# ----------------------------------------------------------------------------

synthesize = timeout 1800 gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout: $(call layout,SCRIPT,LOG)
# ----------------------------------------------------------------------------

# The layout comes out a little different for another thread count, so the
# layout tool keeps a count of its own
LAYOUT_THREADS ?= 4

# Layout scripts find the tool's own commands behind the procedures of its hooks
LAYOUT_HOOKS := tools/layout_hooks.tcl

layout = FLOW_BUILD=$(FLOW) LAYOUT_HOOKS=$(LAYOUT_HOOKS) timeout 3600 laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { grep -E 'ERROR|Error' $(2) | tail -20; exit 1; }

# A check script that reads layouts: $(call layout_check,SCRIPT,LOG)
layout_check = LAYOUT_HOOKS=$(LAYOUT_HOOKS) timeout 900 laypnr -threads 4 -no_splash -exit $(1) > $(2) 2>&1

# Picture of a DEF: $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen timeout 900 openroad -threads 4 -no_splash -exit $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Equivalence: $(call prove,FOLDER,SOURCE_LIST,NETLIST,STAGES)
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
define prove
	@rm -rf $(1) && mkdir -p $(1)/in
	@timeout 600 gatesyn ref --top batten_sqm $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v \
		$$(cat $(2)) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@cp $(3) $(1)/in/net.v
	@cp -r $(4) $(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'batten_sqm'"; \
	  echo "verilog_design2_top: 'batten_sqm'"; \
	  echo "liberty_files: [$(LIBERTY_LIST)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'fabric_clk']"; \
	  echo "reset: {core_rst_n: 0, fabric_rst_n: 0}"; \
	  echo "reset_cycles: 16"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	@cd $(1) && timeout 1800 eqcheck --config job.yaml > run.log 2>&1 \
		|| { tail -15 run.log; exit 1; }
	@grep -i 'verdict' $(1)/run.log | tail -1
endef

# ----------------------------------------------------------------------------
# Clock gates as enables: $(call prove_enables,FOLDER,GOLDEN,CANDIDATE)
# ----------------------------------------------------------------------------

# Two synthesized netlists, registers paired by name, and each library clock
# gate standing for the enable of the registers behind it
define enables_job
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(2) $(1)/in/golden.v
	@cp $(3) $(1)/in/candidate.v
	@{ echo "input_paths:"; \
	  echo "  - 'in/golden.v'"; \
	  echo "  - 'in/candidate.v'"; \
	  echo "verilog_design1_top: 'batten_sqm'"; \
	  echo "verilog_design2_top: 'batten_sqm'"; \
	  echo "liberty_files: [$(LIBERTY_LIST)]"; \
	  echo "registers: paired"; \
	  echo "clock_gates: as_enables"; \
	  echo "clock: ['core_clk', 'fabric_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef

define prove_enables
	$(call enables_job,$(1),$(2),$(3))
	@cd $(1) && timeout 1500 eqcheck --config job.yaml > run.log 2>&1 \
		|| { tail -4 run.log; exit 1; }
	@grep -i 'verdict' $(1)/run.log | tail -1
endef

# The same job on a candidate that must differ: it passes only when the
# checker finds a difference (exit 1), not on a pass or on no answer
define refute_enables
	$(call enables_job,$(1),$(2),$(3))
	@cd $(1) && timeout 1500 eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
		test $$status -eq 1 || { tail -4 run.log; echo "exit $$status where a difference was expected"; exit 1; }
	@grep -i 'verdict' $(1)/run.log | tail -1
endef

empty :=
space := $(empty) $(empty)
comma := ,
LIBERTY_LIST = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))

# Gate-level netlists run from X with the cells' functional models
simulate = timeout 1800 poppy sim --threads 4 -nospecify --top $(1) -f $(2) $(3) > $(4) 2>&1

# RTL from an all-ones start of one module, assertions enabled:
# $(call simulate_ones,TOP,FILE_LIST,PLUSARGS,LOG,MODULE)
simulate_ones = timeout 1800 poppy sim --threads 2 --top $(1) -f $(2) --two-state=1 --two-state-module $(5) $(3) > $(4) 2>&1

# The same with every signal dumped: $(call simulate_dump,TOP,FILE_LIST,PLUSARGS,LOG,VCD)
simulate_dump = timeout 1800 poppy sim --threads 4 -nospecify --top $(1) -f $(2) -vcd $(5) $(3) > $(4) 2>&1

# A check script that reads a large dump: $(call layout_check_long,SCRIPT,LOG)
layout_check_long = LAYOUT_HOOKS=$(LAYOUT_HOOKS) timeout 2700 laypnr -threads 4 -no_splash -exit $(1) > $(2) 2>&1
