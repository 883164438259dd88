# ============================================================================
# masks.mk   Mask layers changed between two releases
# ============================================================================

.PHONY: masks test-masks

PYTHON_EXE   ?= python3

# ----------------------------------------------------------------------------
# Inputs, release 2.0 against the metal-only ECO by default
# ----------------------------------------------------------------------------

MASKS_OLD    ?= build/compact/flow/final/batten_sqm.gds
MASKS_NEW    ?= build/eco2/flow/final/batten_sqm.gds
MASKS_DIR    ?= build/masks
MASKS_REPORT ?= $(MASKS_DIR)/layers.txt
MASKS_TOP    ?= batten_sqm
MASKS_MAP    ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# Base layers as names or layer/datatype pairs, separated by commas. Left
# empty, every layer but the metals, the vias and their datatypes is one.
MASKS_BASE   ?=

# $(call compare_masks,OLD,NEW,REPORT)
compare_masks = $(PYTHON_EXE) scripts/compare_gds_layers.py $(1) $(2) --top $(MASKS_TOP) \
	--map $(MASKS_MAP) --report $(3) $(if $(MASKS_BASE),--base '$(MASKS_BASE)') > /dev/null

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

masks:
	@echo "mask layers of $(MASKS_NEW) against $(MASKS_OLD)"
	@rm -f $(MASKS_REPORT)
	@$(call compare_masks,$(MASKS_OLD),$(MASKS_NEW),$(MASKS_REPORT)); \
	status=$$?; cat $(MASKS_REPORT); exit $$status

# ----------------------------------------------------------------------------
# Failing case
# ----------------------------------------------------------------------------

# A 2 um box on Activ, in a corner of the top cell that holds no Activ. The
# verdict must name Activ alone and its XOR must be exactly the box, so a
# MASKS_NEW that already changes a base layer fails this case as well.
MASKS_FAULT        = $(MASKS_DIR)/bad/activ_added
MASKS_FAULT_LAYER  = 1/0
MASKS_FAULT_NAME   = Activ
MASKS_FAULT_UM     = 2
MASKS_FAULT_AREA   = 4.000

test-masks:
	@mkdir -p $(MASKS_DIR)/bad
	@rm -f $(MASKS_FAULT).gds $(MASKS_FAULT).txt
	@$(PYTHON_EXE) scripts/add_gds_shape.py $(MASKS_NEW) $(MASKS_FAULT).gds --top $(MASKS_TOP) \
	    --layer $(MASKS_FAULT_LAYER) --size $(MASKS_FAULT_UM)
	@$(call compare_masks,$(MASKS_OLD),$(MASKS_FAULT).gds,$(MASKS_FAULT).txt); \
	status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "test-masks: the comparison exited $$status on an added $(MASKS_FAULT_NAME) box, not 1"; \
	    tail -n 3 $(MASKS_FAULT).txt; exit 1; fi
	@grep -q -x -F 'compare_gds_layers: FAIL, base layers changed: $(MASKS_FAULT_NAME) ($(MASKS_FAULT_LAYER))' $(MASKS_FAULT).txt \
	    || { echo "test-masks: the comparison failed for another reason"; tail -n 3 $(MASKS_FAULT).txt; exit 1; }
	@grep -q -E '^$(MASKS_FAULT_NAME) +$(MASKS_FAULT_LAYER) +[0-9]+ +[0-9]+ +$(MASKS_FAULT_AREA) +1 +yes +changed$$' $(MASKS_FAULT).txt \
	    || { echo "test-masks: the XOR of $(MASKS_FAULT_NAME) is not the added box"; \
	         grep -E '^$(MASKS_FAULT_NAME) ' $(MASKS_FAULT).txt; exit 1; }
	@echo "test-masks: fails as it must: $$(tail -n 1 $(MASKS_FAULT).txt)"
