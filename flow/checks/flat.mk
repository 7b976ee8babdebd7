# ============================================================================
# flat.mk : flat timing of the top over its slices
# ============================================================================
# Included after flow/common/stages.mk, whose PYTHON and library lists it
# uses.

.PHONY: flat-timing flat-timing-bad

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The sign-off runs of both levels give the netlists and the parasitics of
# each corner. FLAT_SOURCE=flow takes the flow's final netlists and its one
# extraction for both corners instead.
FLAT_SOURCE    ?= signoff
FLAT_TOP_RUN   ?= build/signoff/flamenco_fm
FLAT_SLICE_RUN ?= build/signoff/fm_slice

ifeq ($(FLAT_SOURCE),flow)
FLAT_TOP_NETLIST   ?= build/flamenco_fm/6_final.v
FLAT_SLICE_NETLIST ?= build/fm_slice/6_final.v
FLAT_TOP_SPEF_SS   ?= build/flamenco_fm/6_final.spef
FLAT_TOP_SPEF_FF   ?= build/flamenco_fm/6_final.spef
FLAT_SLICE_SPEF_SS ?= build/fm_slice/6_final.spef
FLAT_SLICE_SPEF_FF ?= build/fm_slice/6_final.spef
else
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_TOP_SPEF_SS   ?= $(FLAT_TOP_RUN)/parasitics/SS.spef
FLAT_TOP_SPEF_FF   ?= $(FLAT_TOP_RUN)/parasitics/FF.spef
FLAT_SLICE_SPEF_SS ?= $(FLAT_SLICE_RUN)/parasitics/SS.spef
FLAT_SLICE_SPEF_FF ?= $(FLAT_SLICE_RUN)/parasitics/FF.spef

# A sign-off run writes its report last, after its netlist and extraction
$(FLAT_TOP_RUN)/layout/final.v $(FLAT_TOP_RUN)/parasitics/SS.spef $(FLAT_TOP_RUN)/parasitics/FF.spef: \
    $(FLAT_TOP_RUN)/report.json
$(FLAT_SLICE_RUN)/layout/final.v $(FLAT_SLICE_RUN)/parasitics/SS.spef $(FLAT_SLICE_RUN)/parasitics/FF.spef: \
    $(FLAT_SLICE_RUN)/report.json
endif

FLAT_SDC_func        ?= flow/flamenco_fm/func.sdc
FLAT_SDC_shift       ?= flow/flamenco_fm/shift.sdc
FLAT_OUT             ?= build/flat
FLAT_JOBS            ?= 2
FLAT_MAX_UNANNOTATED ?= 0

FLAT_INPUTS := $(sort $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF_SS) $(FLAT_TOP_SPEF_FF) \
    $(FLAT_SLICE_SPEF_SS) $(FLAT_SLICE_SPEF_FF)) flow/flat/flat_timing.py flow/flat/flat_timing.tcl

flat_timing = $(PYTHON) flow/flat/flat_timing.py \
    --top-netlist $(FLAT_TOP_NETLIST) --slice-netlist $(FLAT_SLICE_NETLIST) \
    --top-spef SS=$(FLAT_TOP_SPEF_SS) --top-spef FF=$(FLAT_TOP_SPEF_FF) \
    --slice-spef SS=$(FLAT_SLICE_SPEF_SS) --slice-spef FF=$(FLAT_SLICE_SPEF_FF) \
    --max-unannotated $(FLAT_MAX_UNANNOTATED)

# ----------------------------------------------------------------------------
# Both modes at both corners
# ----------------------------------------------------------------------------
flat-timing: $(FLAT_INPUTS) $(FLAT_SDC_func) $(FLAT_SDC_shift) $(LIBS_SS) $(LIBS_FF)
	@case "$(FLAT_SOURCE)" in signoff|flow) ;; *) echo "flat-timing: FLAT_SOURCE is signoff or flow, not $(FLAT_SOURCE)"; exit 1;; esac
	@echo "flow: flat timing from the $(FLAT_SOURCE) files, $(FLAT_JOBS) sessions at a time"
	@$(flat_timing) --sdc func=$(FLAT_SDC_func) --sdc shift=$(FLAT_SDC_shift) --jobs $(FLAT_JOBS) --out $(FLAT_OUT)

$(FLAT_OUT)/summary.txt: flat-timing

# ----------------------------------------------------------------------------
# Negative test
# ----------------------------------------------------------------------------
# Each case breaks one input of a session at SS and passes only when the
# session fails with the expected message. The timing case leaves out the
# parasitics of u_slice2 and raises the setup and hold uncertainty by 2 ns,
# so that annotation, setup and hold fail together. The unclocked case
# times shift with the clock gates' test enable held at 1, which leaves
# the registers behind the gates without a clock.
FLAT_BAD := $(FLAT_OUT)/bad

FLAT_BAD_CASES := missing unlinked broken constraints timing unclocked

flat_bad_missing     = --top-netlist $(FLAT_BAD)/no_such_netlist.v
flat_bad_unlinked    = --slice-netlist $(FLAT_BAD)/unlinked.v
flat_bad_broken      = --slice-netlist $(FLAT_BAD)/broken.v
flat_bad_constraints = --sdc func=$(FLAT_BAD)/func.sdc
flat_bad_timing      = --omit-spef u_slice2 --setup-margin 2000 --hold-margin 2000
flat_bad_unclocked   = --keep-gate-case

flat_expect_missing     = FAIL func SS: missing input $(FLAT_BAD)/no_such_netlist.v
flat_expect_unlinked    = FAIL func SS: instance u_slice0 is a black box
flat_expect_broken      = FAIL func SS: sta stopped without a verdict
flat_expect_constraints = FAIL func SS: constraints $(FLAT_BAD)/func.sdc: .*port .no_such_port. not found
flat_expect_timing      = FAIL func SS: [0-9]+ loaded drivers without full parasitics|FAIL func SS: setup worst slack|FAIL func SS: hold worst slack
flat_expect_unclocked   = FAIL shift SS: [0-9]+ endpoints without a timed setup path

flat_bad_mode = $(if $(filter unclocked,$(1)),shift,func)

.PHONY: $(FLAT_BAD_CASES:%=flat-timing-bad-%)
flat-timing-bad: $(FLAT_BAD_CASES:%=flat-timing-bad-%)

# Broken inputs
$(FLAT_BAD)/unlinked.v: FORCE
	@mkdir -p $(dir $@)
	@printf '// Written by flow/checks/flat.mk: a netlist without the fm_slice module\nmodule fm_slice_missing;\nendmodule\n' > $@

$(FLAT_BAD)/broken.v: $(FLAT_SLICE_NETLIST) FORCE
	@mkdir -p $(dir $@)
	@head -c 200000 $(FLAT_SLICE_NETLIST) > $@

$(FLAT_BAD)/func.sdc: $(FLAT_SDC_func) FORCE
	@mkdir -p $(dir $@)
	@{ echo "set_load 10 [get_ports no_such_port]"; cat $(FLAT_SDC_func); } > $@

flat-timing-bad-unlinked: $(FLAT_BAD)/unlinked.v
flat-timing-bad-broken: $(FLAT_BAD)/broken.v
flat-timing-bad-constraints: $(FLAT_BAD)/func.sdc

$(FLAT_BAD_CASES:%=flat-timing-bad-%): flat-timing-bad-%: $(FLAT_INPUTS) $(FLAT_SDC_func) $(FLAT_SDC_shift) $(LIBS_SS)
	@mkdir -p $(FLAT_BAD)/$*
	@log=$(FLAT_BAD)/$*/flat_timing.log; \
	mode=$(call flat_bad_mode,$*); \
	if $(flat_timing) --sdc $$mode=$(FLAT_SDC_$(call flat_bad_mode,$*)) --corners SS --jobs 1 --out $(FLAT_BAD)/$* \
	    $(flat_bad_$*) > $$log 2>&1; then \
	    echo "flat-timing-bad: $*: the broken input passed, log $$log"; exit 1; \
	fi; \
	expected='$(flat_expect_$*)'; \
	missing=0; \
	IFS='|' read -ra patterns <<< "$$expected"; \
	for pattern in "$${patterns[@]}"; do \
	    if ! grep -Eq "^$$pattern" $$log; then echo "flat-timing-bad: $*: no line '$$pattern'"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then tail -n 20 $$log; echo "flat-timing-bad: $*: failed for another reason, log $$log"; exit 1; fi; \
	grep -E "^FAIL $$mode SS: [^ ]" $$log | head -n 3 | sed "s/^/flat-timing-bad: $*: /"
