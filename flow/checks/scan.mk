# ============================================================================
# scan.mk : scan shift simulation of both levels
# ============================================================================

.PHONY: scan-sim-fm_slice scan-sim-flamenco_fm scan-sim-bad

SCAN_NETLIST_fm_slice     ?= build/fm_slice/6_final.v
SCAN_CHAINS_fm_slice      ?= build/fm_slice/reports/scan_chains.txt
SCAN_NETLIST_flamenco_fm  ?= build/flamenco_fm/6_final.v
SCAN_CHAINS_flamenco_fm   ?= build/flamenco_fm/reports/scan_chains.txt
SCAN_WORK                 ?= build/scan
SCAN_MODELS               := $(SCAN_WORK)/asap7_cells.v
SCAN_SOURCES              := tests/scan/scan_sim.py tests/scan/scan_shift_tb.sv
SCAN_LIBRARIES            := $(foreach model,$(wildcard models/*.v),--library $(model))

scan_sim = $(PYTHON) tests/scan/scan_sim.py --models $(SCAN_MODELS) $(SCAN_LIBRARIES) --jobs $(THREADS)

# $(call scan_run,LEVEL,ARGUMENTS) runs the simulation with its log and
# work area in $(SCAN_WORK)/LEVEL.
define scan_run
echo "flow: scan_sim of $(1)"
mkdir -p $(SCAN_WORK)/$(1)
$(scan_sim) --work $(SCAN_WORK)/$(1) $(2) > $(SCAN_WORK)/$(1)/scan_sim.log 2>&1 || \
    { tail -n 40 $(SCAN_WORK)/$(1)/scan_sim.log; echo "flow: scan_sim of $(1) failed, log $(SCAN_WORK)/$(1)/scan_sim.log"; exit 1; }
grep -E "^(PASS|FAIL|SCAN|scan_sim:)" $(SCAN_WORK)/$(1)/scan_sim.log
endef

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(SCAN_MODELS): tests/scan/scan_models.py $(LIBS_SS)
	@mkdir -p $(dir $@)
	@$(PYTHON) tests/scan/scan_models.py $@ $(LIBS_SS)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
scan-sim-fm_slice: $(SCAN_MODELS) $(SCAN_SOURCES) $(SCAN_NETLIST_fm_slice) $(SCAN_CHAINS_fm_slice)
	@$(call scan_run,fm_slice,--top fm_slice --netlist $(SCAN_NETLIST_fm_slice) --chains $(SCAN_CHAINS_fm_slice))

# The top netlist instantiates the slice four times, and the slice's own
# chain file gives the length of each slice segment.
scan-sim-flamenco_fm: $(SCAN_MODELS) $(SCAN_SOURCES) $(SCAN_NETLIST_flamenco_fm) $(SCAN_CHAINS_flamenco_fm) \
    $(SCAN_NETLIST_fm_slice) $(SCAN_CHAINS_fm_slice)
	@$(call scan_run,flamenco_fm,--top flamenco_fm --netlist $(SCAN_NETLIST_flamenco_fm) \
	    --netlist $(SCAN_NETLIST_fm_slice) --chains $(SCAN_CHAINS_flamenco_fm) \
	    --block-chains fm_slice=$(SCAN_CHAINS_fm_slice))

# ----------------------------------------------------------------------------
# Broken chains
# ----------------------------------------------------------------------------
# Each copy of the slice netlist has chain 0 broken, one with an SI moved to
# a net of chain 1 and one with a flop left out. The target passes only when
# the simulation fails on chain 0 and still passes chain 1.
scan-sim-bad: $(SCAN_MODELS) $(SCAN_SOURCES) tests/scan/scan_break.py $(SCAN_NETLIST_fm_slice) $(SCAN_CHAINS_fm_slice)
	@mkdir -p $(SCAN_WORK)/bad
	@for mode in move drop; do \
	    log=$(SCAN_WORK)/bad/$$mode.log; \
	    $(PYTHON) tests/scan/scan_break.py $$mode $(SCAN_NETLIST_fm_slice) $(SCAN_CHAINS_fm_slice) \
	        $(SCAN_WORK)/bad/$$mode.v > $$log; \
	    cat $$log; \
	    if $(scan_sim) --top fm_slice --netlist $(SCAN_WORK)/bad/$$mode.v --chains $(SCAN_CHAINS_fm_slice) \
	        --work $(SCAN_WORK)/bad/$$mode >> $$log 2>&1; then \
	        echo "scan-sim-bad: $$mode: the broken chain passed, log $$log"; exit 1; \
	    fi; \
	    if ! grep -q "^FAIL chain 0:" $$log || ! grep -q "^PASS chain 1:" $$log; then \
	        tail -n 20 $$log; echo "scan-sim-bad: $$mode: failed for another reason, log $$log"; exit 1; \
	    fi; \
	    echo "scan-sim-bad: $$mode: $$(grep '^FAIL chain 0:' $$log)"; \
	done
