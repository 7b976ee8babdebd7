# ============================================================================
# layout.mk : layout checks of routed levels
# ============================================================================
# Included after flow/common/stages.mk, whose run macro and OPENROAD_PY it
# uses.

.PHONY: check-layout-fm_slice check-layout-flamenco_fm check-bad-inputs

# ----------------------------------------------------------------------------
# Routed databases
# ----------------------------------------------------------------------------
# The starting utilization is taken from the floorplan database, which holds
# exactly the synthesized cells.
define layout_check
check-layout-$(1): build/$(1)/6_final.odb build/$(1)/2_1_floorplan.odb
	@$$(call run,build/$(1)/logs/check_layout.log,\
	    FLOW_LEVEL=$(1) FLOW_INPUT=build/$(1)/6_final.odb FLOW_FLOORPLAN=build/$(1)/2_1_floorplan.odb \
	    $$(OPENROAD_PY) flow/checks/check_floorplan.py)
	@grep -E "^(PASS|FAIL|FLOORPLAN)" build/$(1)/logs/check_layout.log
endef

$(eval $(call layout_check,fm_slice))
$(eval $(call layout_check,flamenco_fm))

# ----------------------------------------------------------------------------
# Negative test
# ----------------------------------------------------------------------------
# Broken copies of the good databases of both levels, each of which must
# fail exactly one check. BAD_INPUTS_STAGE=6_final runs it on the routed
# databases.
BAD_INPUTS_STAGE ?= 3_place

check-bad-inputs: $(foreach level,fm_slice flamenco_fm,build/$(level)/$(BAD_INPUTS_STAGE).odb build/$(level)/2_1_floorplan.odb)
	@$(call run,build/checks/logs/bad_inputs.log,\
	    $(OPENROAD_PY) tests/checks/bad_inputs.py --stage $(BAD_INPUTS_STAGE) --out build/checks/bad_inputs)
	@grep -E "^(PASS|FAIL|BAD INPUTS)" build/checks/logs/bad_inputs.log
