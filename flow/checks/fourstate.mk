# ============================================================================
# fourstate.mk : four-state reset simulation targets
# ============================================================================

FOURSTATE_OUT := build/fourstate
FOURSTATE_BAD := fill_tready ring_out_valid

.PHONY: fourstate fourstate-bad $(FOURSTATE_BAD:%=fourstate-bad-%)

fourstate:
	@$(call run,$(FOURSTATE_OUT)/logs/fourstate.log,\
	    tests/fourstate/run.sh --out $(FOURSTATE_OUT)/good)
	@grep -E "^(FOURSTATE|fourstate):" $(FOURSTATE_OUT)/logs/fourstate.log

# Each negative case holds one output register through reset, and passes
# only when the simulation reports that output unknown.
fourstate-bad: $(FOURSTATE_BAD:%=fourstate-bad-%)

$(FOURSTATE_BAD:%=fourstate-bad-%): fourstate-bad-%:
	@$(call run,$(FOURSTATE_OUT)/logs/fourstate_bad_$*.log,\
	    tests/fourstate/run.sh --out $(FOURSTATE_OUT)/bad_$* --bad $*)
	@grep "^fourstate:" $(FOURSTATE_OUT)/logs/fourstate_bad_$*.log

# Within a whole build the simulations wait for both levels' synthesis, so
# that they do not hold make's job slots ahead of the longest chain.
ifneq ($(filter signoff own-checks,$(MAKECMDGOALS)),)
fourstate $(FOURSTATE_BAD:%=fourstate-bad-%): | build/fm_slice/1_synth.v build/flamenco_fm/1_synth.v
endif
