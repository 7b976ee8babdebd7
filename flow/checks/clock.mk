# ============================================================================
# clock.mk : insertion delay and skew of the clock trees
# ============================================================================
# Included after flow/common/stages.mk, whose OPENROAD and library lists it
# uses. The limits are derived in the specification's clock section.

.PHONY: clock-tree clock-tree-fm_slice clock-tree-flamenco_fm clock-tree-bad

CLOCK_OUT                 ?= build/clock
CLOCK_LIMITS_fm_slice     ?= 370 55
CLOCK_LIMITS_flamenco_fm  ?= 555 55
CLOCK_BLOCKS_flamenco_fm  ?= fm_slice build/fm_slice/views/fm_slice_ss.latency

clock_tree = FLOW_LEVEL=$(1) FLOW_INPUT=build/$(1)/6_final.odb FLOW_SPEF=$(2) FLOW_CORNER=SS \
    CLOCK_LIMITS="$(3)" CLOCK_BLOCKS="$(CLOCK_BLOCKS_$(1))" FLOW_REPORT=$(CLOCK_OUT)/$(4).txt \
    $(OPENROAD) flow/checks/clock_tree.tcl

clock-tree: clock-tree-fm_slice clock-tree-flamenco_fm

clock-tree-fm_slice clock-tree-flamenco_fm: clock-tree-%: build/%/6_final.odb build/%/6_final.spef $(LIBS_SS)
	@mkdir -p $(CLOCK_OUT)
	@$(call run,$(CLOCK_OUT)/$*.log,$(call clock_tree,$*,build/$*/6_final.spef,$(CLOCK_LIMITS_$*),$*))
	@cat $(CLOCK_OUT)/$*.txt

# The top also reads the slice's latency file
clock-tree-flamenco_fm: $(filter %.latency,$(CLOCK_BLOCKS_flamenco_fm))

# ----------------------------------------------------------------------------
# Negative test
# ----------------------------------------------------------------------------
# Limits of 1 ps must fail on both counts, and a missing parasitics file
# must stop the script.
clock-tree-bad: build/fm_slice/6_final.odb build/fm_slice/6_final.spef $(LIBS_SS)
	@mkdir -p $(CLOCK_OUT)/bad
	@if $(call clock_tree,fm_slice,build/fm_slice/6_final.spef,1 1,bad/limits) > $(CLOCK_OUT)/bad/limits.log 2>&1; then \
	    echo "clock-tree-bad: limits of 1 ps passed"; exit 1; fi
	@grep -q "^FAIL insertion delay" $(CLOCK_OUT)/bad/limits.txt && grep -q "^FAIL skew" $(CLOCK_OUT)/bad/limits.txt || \
	    { echo "clock-tree-bad: limits: failed for another reason, log $(CLOCK_OUT)/bad/limits.log"; exit 1; }
	@echo "clock-tree-bad: limits: $$(grep -c '^FAIL' $(CLOCK_OUT)/bad/limits.txt) failures reported"
	@if $(call clock_tree,fm_slice,$(CLOCK_OUT)/bad/no_such.spef,$(CLOCK_LIMITS_fm_slice),bad/spef) > $(CLOCK_OUT)/bad/spef.log 2>&1; then \
	    echo "clock-tree-bad: a missing parasitics file passed"; exit 1; fi
	@grep -q "no_such.spef" $(CLOCK_OUT)/bad/spef.log || \
	    { echo "clock-tree-bad: spef: failed for another reason, log $(CLOCK_OUT)/bad/spef.log"; exit 1; }
	@echo "clock-tree-bad: spef: stopped on the missing file"
