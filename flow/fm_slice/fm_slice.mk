# ============================================================================
# fm_slice.mk : targets of the distance slice
# ============================================================================

# RTL in the order of the slice's design JSON, unless given on the command
# line. The SRAM simulation models stay out, because synthesis reads the
# SRAMs as black boxes from their Liberty views.
fm_slice_RTL ?= $(filter-out models/%,$(shell $(PYTHON) flow/common/design_files.py designs/fm_slice.json))

$(eval $(call level_rules,fm_slice))

# Every model of the slice has an early twin, written by the same session.
# The rules name their targets, since a pattern of the models alone would
# also match the twins.
views-fm_slice: $(foreach corner,ss tt ff,build/fm_slice/views/fm_slice_$(corner)_early.lib)

$(foreach corner,ss tt ff,build/fm_slice/views/fm_slice_$(corner)_early.lib): build/fm_slice/views/fm_slice_%_early.lib: build/fm_slice/views/fm_slice_%.lib
	@test -s $@ || { echo "flow: $@ was not written with $<"; exit 1; }

FLOORPLAN_CHECKS += check-floorplan-fm_slice

# ----------------------------------------------------------------------------
# Threshold swaps on the routed database
# ----------------------------------------------------------------------------
# The repair on the routed database stops its hold repair within its
# margin, so hold misses of a few ps can remain. Swaps to a higher
# threshold take them up without routing, and the final stage takes the
# result.
build/fm_slice/stamps/5_4_eco_swap: build/fm_slice/5_3_eco.odb FORCE
	@$(STAMP) $@ $< flow/common/eco_swap.tcl flow/common/open.tcl flow/fm_slice/func.sdc \
	    --settings "flow/fm_slice/settings.tcl:Threshold swaps" $(TOOL_VERSIONS)

build/fm_slice/5_4_eco_swap.odb: build/fm_slice/stamps/5_4_eco_swap $(LIBS_FF)
	@mkdir -p build/fm_slice/reports/5_4_eco_swap
	@$(call run,build/fm_slice/logs/5_4_eco_swap.log,\
	    FLOW_LEVEL=fm_slice FLOW_REPORTS=build/fm_slice/reports/5_4_eco_swap $(corners_env) \
	    FLOW_INPUT=build/fm_slice/5_3_eco.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/eco_swap.tcl)
	@grep -E "^(worst slack|eco:)" build/fm_slice/logs/5_4_eco_swap.log | tail -6

build/fm_slice/stamps/6_final: build/fm_slice/5_4_eco_swap.odb FORCE
	@$(STAMP) $@ $< flow/common/final.tcl flow/common/open.tcl \
	    --settings "flow/fm_slice/settings.tcl:Final" $(TOOL_VERSIONS)

build/fm_slice/6_final.odb: build/fm_slice/stamps/6_final
	@$(call run,build/fm_slice/logs/6_final.log,\
	    FLOW_LEVEL=fm_slice FLOW_REPORTS=build/fm_slice/reports \
	    FLOW_INPUT=build/fm_slice/5_4_eco_swap.odb FLOW_FINAL=build/fm_slice/6_final \
	    $(OPENROAD) flow/common/final.tcl)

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
placed-views-fm_slice: $(foreach corner,ss tt ff,$(PLACED_VIEWS)/fm_slice_$(corner).lib $(PLACED_VIEWS)/fm_slice_$(corner)_early.lib)

$(foreach corner,ss tt ff,$(PLACED_VIEWS)/fm_slice_$(corner)_early.lib): $(PLACED_VIEWS)/fm_slice_%_early.lib: $(PLACED_VIEWS)/fm_slice_%.lib
	@test -s $@ || { echo "flow: $@ was not written with $<"; exit 1; }

$(foreach corner,ss tt ff,$(PLACED_VIEWS)/fm_slice_$(corner).lib): $(PLACED_VIEWS)/fm_slice_%.lib: build/fm_slice/3_place.odb $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) flow/common/views.tcl $(VIEW_SCRIPTS) flow/fm_slice/func.sdc flow/fm_slice/settings.tcl
	@$(call run,build/fm_slice/logs/placed_views_$*.log,\
	    FLOW_LEVEL=fm_slice FLOW_INPUT=$< FLOW_VIEWS=$(PLACED_VIEWS) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) \
	    $(OPENROAD) flow/common/views.tcl)

# Views of the slice with its built tree, from which the top is implemented,
# so that the top can start before the slice is routed. Sign-off times the
# top with the routed slice's views.
CTS_VIEWS := build/fm_slice/cts_views
.PHONY: cts-views-fm_slice
cts-views-fm_slice: $(CTS_VIEWS)/fm_slice.lef $(foreach corner,ss tt ff,$(CTS_VIEWS)/fm_slice_$(corner).lib $(CTS_VIEWS)/fm_slice_$(corner)_early.lib)

$(foreach corner,ss tt ff,$(CTS_VIEWS)/fm_slice_$(corner)_early.lib): $(CTS_VIEWS)/fm_slice_%_early.lib: $(CTS_VIEWS)/fm_slice_%.lib
	@test -s $@ || { echo "flow: $@ was not written with $<"; exit 1; }

$(CTS_VIEWS)/fm_slice.lef $(CTS_VIEWS)/fm_slice_ss.latency: $(CTS_VIEWS)/fm_slice_ss.lib

$(foreach corner,ss tt ff,$(CTS_VIEWS)/fm_slice_$(corner).lib): $(CTS_VIEWS)/fm_slice_%.lib: build/fm_slice/4_cts.odb $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) flow/common/views.tcl $(VIEW_SCRIPTS) flow/fm_slice/func.sdc flow/fm_slice/settings.tcl
	@$(call run,build/fm_slice/logs/cts_views_$*.log,\
	    FLOW_LEVEL=fm_slice FLOW_INPUT=$< FLOW_TREE=1 FLOW_VIEWS=$(CTS_VIEWS) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) \
	    $(OPENROAD) flow/common/views.tcl)
