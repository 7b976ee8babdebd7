# ============================================================================
# sram_derate.mk : SRAM check derate of the top's constraints
# ============================================================================
# Included by the Makefile after flow/handoff/handoff.mk, whose HANDOFF it
# uses, and after flow/common/stages.mk for LIBS_SS.

.PHONY: sram-derate sram-derate-handoff sram-derate-bad

SRAM_DERATE_OUT  := build/sram_derate
SRAM_DERATE_SDCS := flow/flamenco_fm/func.sdc flow/flamenco_fm/shift.sdc
SRAM_DERATE_HANDOFF_SDCS := $(HANDOFF)/flamenco_fm/flamenco_fm_func.sdc $(HANDOFF)/flamenco_fm/flamenco_fm_shift.sdc

# $(call sram_derate,SDCS,FOLDER): time the memories with the derates of SDCS
sram_derate = DERATE_SDCS="$(1)" DERATE_LIB_DIR=build/common/lib DERATE_WORK=$(2) \
    sta -no_init -no_splash -threads 1 -exit flow/checks/sram_derate.tcl

# ----------------------------------------------------------------------------
# Flow and hand-off SDCs
# ----------------------------------------------------------------------------
sram-derate: $(SRAM_DERATE_SDCS) flow/checks/sram_derate.tcl $(LIBS_SS)
	@mkdir -p $(SRAM_DERATE_OUT)
	@$(call sram_derate,$(SRAM_DERATE_SDCS),$(SRAM_DERATE_OUT)) > $(SRAM_DERATE_OUT)/flow.log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $(SRAM_DERATE_OUT)/flow.log; echo "sram-derate: failed, log $(SRAM_DERATE_OUT)/flow.log"; exit 1; }
	@grep -E "^(derate:|SRAM DERATE)" $(SRAM_DERATE_OUT)/flow.log

sram-derate-handoff: $(HANDOFF)/MANIFEST.txt flow/checks/sram_derate.tcl $(LIBS_SS)
	@mkdir -p $(SRAM_DERATE_OUT)
	@$(call sram_derate,$(SRAM_DERATE_HANDOFF_SDCS),$(SRAM_DERATE_OUT)) > $(SRAM_DERATE_OUT)/handoff.log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $(SRAM_DERATE_OUT)/handoff.log; echo "sram-derate-handoff: failed, log $(SRAM_DERATE_OUT)/handoff.log"; exit 1; }
	@grep -E "^(derate:|SRAM DERATE)" $(SRAM_DERATE_OUT)/handoff.log

# ----------------------------------------------------------------------------
# Negative test
# ----------------------------------------------------------------------------
# The top's func SDC with the check derate taken off the memories must fail
sram-derate-bad: $(SRAM_DERATE_SDCS) flow/checks/sram_derate.tcl $(LIBS_SS)
	@mkdir -p $(SRAM_DERATE_OUT)/bad
	@sed 's/ -cell_check//' flow/flamenco_fm/func.sdc > $(SRAM_DERATE_OUT)/bad/func.sdc
	@log=$(SRAM_DERATE_OUT)/bad/check.log; \
	if $(call sram_derate,$(SRAM_DERATE_OUT)/bad/func.sdc,$(SRAM_DERATE_OUT)/bad) > $$log 2>&1; then \
	    echo "sram-derate-bad: the SDC without the check derate passed, log $$log"; exit 1; \
	fi; \
	if ! grep -Eq "^FAIL .*fakeram_256x64 setup 50.00 ps, wanted 55.00 ps" $$log; then \
	    tail -n 12 $$log; echo "sram-derate-bad: failed for another reason, log $$log"; exit 1; \
	fi; \
	grep -E "^FAIL " $$log | sed "s/^/sram-derate-bad: /"
