# ============================================================================
# fm_slice.mk : targets of the distance slice
# ============================================================================

# RTL in the order of the slice's design JSON, unless given on the command
# line. The SRAM simulation models stay out, because synthesis reads the
# SRAMs as black boxes from their Liberty views.
fm_slice_RTL ?= $(filter-out models/%,$(shell $(PYTHON) flow/common/design_files.py designs/fm_slice.json))

$(eval $(call level_rules,fm_slice))

FLOORPLAN_CHECKS += check-floorplan-fm_slice

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Through placement with the constraint checks of both modes and the
# floorplan check. Each stage fails on its own checks (SDC names, macro
# legality, supply connections).
.PHONY: ci-flow early-fm_slice

ci-flow: place-fm_slice check-floorplan-fm_slice

early-fm_slice: build/fm_slice/3_place.odb
	signoff run signoff/fm_slice.toml --early build/fm_slice/3_place.odb --out build/fm_slice/early

# Views of the placed slice, for the top's early run in CI, which does not
# route the slice
PLACED_VIEWS := build/fm_slice/placed_views
.PHONY: placed-views-fm_slice
placed-views-fm_slice: $(foreach corner,ss tt ff,$(PLACED_VIEWS)/fm_slice_$(corner).lib)

$(PLACED_VIEWS)/fm_slice_%.lib: build/fm_slice/3_place.odb $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) flow/common/views.tcl flow/fm_slice/func.sdc flow/fm_slice/settings.tcl
	@$(call run,build/fm_slice/logs/placed_views_$*.log,\
	    FLOW_LEVEL=fm_slice FLOW_INPUT=$< FLOW_VIEWS=$(PLACED_VIEWS) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) \
	    $(OPENROAD) flow/common/views.tcl)

# Views of the slice with its built tree, from which the top is implemented,
# so that the top can start before the slice is routed. Sign-off times the
# top with the routed slice's views.
CTS_VIEWS := build/fm_slice/cts_views
.PHONY: cts-views-fm_slice
cts-views-fm_slice: $(CTS_VIEWS)/fm_slice.lef $(foreach corner,ss tt ff,$(CTS_VIEWS)/fm_slice_$(corner).lib)

$(CTS_VIEWS)/fm_slice.lef $(CTS_VIEWS)/fm_slice_ss.latency: $(CTS_VIEWS)/fm_slice_ss.lib

$(CTS_VIEWS)/fm_slice_%.lib: build/fm_slice/4_cts.odb $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) flow/common/views.tcl flow/fm_slice/func.sdc flow/fm_slice/settings.tcl
	@$(call run,build/fm_slice/logs/cts_views_$*.log,\
	    FLOW_LEVEL=fm_slice FLOW_INPUT=$< FLOW_TREE=1 FLOW_VIEWS=$(CTS_VIEWS) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) \
	    $(OPENROAD) flow/common/views.tcl)

# ----------------------------------------------------------------------------
# Clock balance on the routed database
# ----------------------------------------------------------------------------
# Between detailed routing and the routed repair, clock_balance.tcl sets
# the delay ahead of the gates and the leaves from the routed arrivals,
# which it reads from an extraction in a session of its own, and routes
# only the clock nets that it changed. The routed repair then takes its
# result in place of the routed database.
build/fm_slice/stamps/5_2_balance: build/fm_slice/5_route.odb FORCE
	@$(STAMP) $@ $< flow/common/clock_balance.tcl flow/common/extract.tcl flow/common/open.tcl flow/fm_slice/func.sdc \
	    --settings "flow/fm_slice/settings.tcl:Clock balance on the routed database" $(TOOL_VERSIONS)

build/fm_slice/5_2_balance.odb: build/fm_slice/stamps/5_2_balance $(LIBS_FF)
	@$(call run,build/fm_slice/logs/5_2_extract.log,\
	    FLOW_LEVEL=fm_slice FLOW_INPUT=build/fm_slice/5_route.odb FLOW_SPEF=build/fm_slice/reports/5_2_balance_input.spef \
	    $(OPENROAD) flow/common/extract.tcl)
	@$(call run,build/fm_slice/logs/5_2_balance.log,\
	    FLOW_LEVEL=fm_slice FLOW_REPORTS=build/fm_slice/reports $(corners_env) FLOW_SPEF=build/fm_slice/reports/5_2_balance_input.spef \
	    FLOW_INPUT=build/fm_slice/5_route.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/clock_balance.tcl)
	@grep -E "^(balance: (routed|target|[0-9]+ )|worst slack)|DRT-0199" build/fm_slice/logs/5_2_balance.log | tail -8

build/fm_slice/stamps/5_3_eco: build/fm_slice/5_2_balance.odb FORCE
	@$(STAMP) $@ $< flow/common/eco.tcl flow/common/open.tcl flow/fm_slice/func.sdc \
	    --settings "flow/fm_slice/settings.tcl:Repair on the routed database" $(TOOL_VERSIONS)

build/fm_slice/5_3_eco.odb: build/fm_slice/stamps/5_3_eco $(LIBS_FF)
	@$(call run,build/fm_slice/logs/5_3_eco.log,\
	    FLOW_LEVEL=fm_slice FLOW_REPORTS=build/fm_slice/reports $(corners_env) \
	    FLOW_INPUT=build/fm_slice/5_2_balance.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/eco.tcl)
	@touch $@
	@grep -E "^(worst slack|eco:)|DRT-0199" build/fm_slice/logs/5_3_eco.log | tail -6

.PHONY: balance-fm_slice
balance-fm_slice: build/fm_slice/5_2_balance.odb

# ----------------------------------------------------------------------------
# Threshold swaps on the routed database
# ----------------------------------------------------------------------------
# Setup and hold swaps after the routed repair, without routing; the final
# stage takes their result.
build/fm_slice/stamps/5_4_swap: build/fm_slice/5_3_eco.odb FORCE
	@$(STAMP) $@ $< flow/common/eco_swap.tcl flow/common/open.tcl flow/fm_slice/func.sdc \
	    --settings "flow/fm_slice/settings.tcl:Threshold swaps on the routed database" $(TOOL_VERSIONS)

build/fm_slice/5_4_swap.odb: build/fm_slice/stamps/5_4_swap $(LIBS_FF)
	@mkdir -p build/fm_slice/reports/5_4_swap
	@$(call run,build/fm_slice/logs/5_4_swap.log,\
	    FLOW_LEVEL=fm_slice FLOW_REPORTS=build/fm_slice/reports/5_4_swap $(corners_env) \
	    FLOW_INPUT=build/fm_slice/5_3_eco.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/eco_swap.tcl)
	@grep -E "^(worst slack|eco: .*(round|swapped|written))" build/fm_slice/logs/5_4_swap.log | grep -v "eco: round [0-9]* [a-z]" | tail -12

build/fm_slice/stamps/6_final: build/fm_slice/5_4_swap.odb FORCE
	@$(STAMP) $@ $< flow/common/final.tcl flow/common/open.tcl --settings "flow/fm_slice/settings.tcl:Final" $(TOOL_VERSIONS)

build/fm_slice/6_final.odb: build/fm_slice/stamps/6_final
	@$(call run,build/fm_slice/logs/6_final.log,\
	    FLOW_LEVEL=fm_slice FLOW_REPORTS=build/fm_slice/reports \
	    FLOW_INPUT=build/fm_slice/5_4_swap.odb FLOW_FINAL=build/fm_slice/6_final $(OPENROAD) flow/common/final.tcl)
