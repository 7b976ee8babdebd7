# ============================================================================
# flamenco_fm.mk : targets of the top level
# ============================================================================

# RTL in the order of the design JSON, unless given on the command line
flamenco_fm_RTL ?= $(shell $(PYTHON) flow/common/design_files.py design.json)

# Placed views of the slice, built by its own targets
# The top is implemented against the views of the slice with its built
# tree (see fm_slice.mk), and signed off with the routed slice's views.
SLICE_VIEWS       ?= build/fm_slice/cts_views
flamenco_fm_VIEWS := $(SLICE_VIEWS)/fm_slice.lef $(SLICE_VIEWS)/fm_slice_ss.lib $(SLICE_VIEWS)/fm_slice_ss_early.lib
export SLICE_VIEWS

# What the top's later stages take from the slice: its views at the fast
# corner for hold repair (and the typical one for the top's own views),
# its scan chain list, its clock latency and its layout
BLOCK_VIEWS_flamenco_fm    := $(flamenco_fm_VIEWS) $(SLICE_VIEWS)/fm_slice_ss.latency
BLOCK_VIEWS_TT_flamenco_fm := $(SLICE_VIEWS)/fm_slice_tt.lib $(SLICE_VIEWS)/fm_slice_tt_early.lib
BLOCK_VIEWS_FF_flamenco_fm := $(SLICE_VIEWS)/fm_slice_ff.lib $(SLICE_VIEWS)/fm_slice_ff_early.lib
BLOCK_CHAINS_flamenco_fm   := build/fm_slice/reports/scan_chains.txt
BLOCK_GDS_flamenco_fm      := build/fm_slice/6_final.gds

# Last hold misses are repaired by threshold swaps, which need no routing
ECO_SCRIPT_flamenco_fm     := flow/common/eco_swap.tcl

$(SLICE_VIEWS)/fm_slice_ss.latency: $(SLICE_VIEWS)/fm_slice_ss.lib

# The abstract leaves the monitor keep-out open below M6 for the chip
ABSTRACT_SCRIPT_flamenco_fm := flow/flamenco_fm/abstract_keepout.py

$(eval $(call level_rules,flamenco_fm))

FLOORPLAN_CHECKS += check-floorplan-flamenco_fm

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The top's own script keeps the slice and the SRAM models as black boxes,
# so it needs no slice view.
build/flamenco_fm/stamps/1_synth: FORCE
	@test -n "$(strip $(flamenco_fm_RTL))" || { echo "flow: no RTL files for flamenco_fm"; exit 1; }
	@$(STAMP) $@ $(flamenco_fm_RTL) flow/flamenco_fm/synth.tcl flow/common/abc.script flow/common/libs.tcl \
	    --settings flow/flamenco_fm/settings.tcl:Synthesis $(TOOL_VERSIONS)

build/flamenco_fm/1_synth.v: build/flamenco_fm/stamps/1_synth $(LIBS_SS)
	@$(call run,build/flamenco_fm/logs/1_synth.log,\
	    FLOW_LEVEL=flamenco_fm FLOW_REPORTS=build/flamenco_fm/reports FLOW_OUTPUT=$@ \
	    FLOW_RTL="$(flamenco_fm_RTL)" $(YOSYS) -c flow/flamenco_fm/synth.tcl)
	@grep -E "cells$$|Chip area" build/flamenco_fm/reports/1_synth_stat.txt | head -2

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
# The floorplan reads the slice abstract and the timed stages its model, so
# their contents join those stages' stamps.
build/flamenco_fm/stamps/2_1_floorplan: build/flamenco_fm/1_synth.v $(flamenco_fm_VIEWS) FORCE
	@$(STAMP) $@ $< $(flamenco_fm_VIEWS) flow/flamenco_fm/floorplan.py flow/common/flow.py \
	    flow/common/checks.py flow/common/libs.tcl --settings "flow/flamenco_fm/settings.tcl:Power grid" \
	    $(TOOL_VERSIONS)

build/flamenco_fm/stamps/3_1_gplace: build/flamenco_fm/2_floorplan.odb $(flamenco_fm_VIEWS) FORCE
	@$(STAMP) $@ $< $(flamenco_fm_VIEWS) flow/common/global_place.tcl flow/common/open.tcl \
	    flow/flamenco_fm/func.sdc --settings "flow/flamenco_fm/settings.tcl:Placement" $(TOOL_VERSIONS)

build/flamenco_fm/stamps/3_2_resize: build/flamenco_fm/3_1_gplace.odb $(flamenco_fm_VIEWS) FORCE
	@$(STAMP) $@ $< $(flamenco_fm_VIEWS) flow/common/resize.tcl flow/common/open.tcl \
	    flow/flamenco_fm/func.sdc --settings "flow/flamenco_fm/settings.tcl:Placement" $(TOOL_VERSIONS)

build/flamenco_fm/reports/3_place_func.rpt build/flamenco_fm/reports/3_place_shift.rpt: $(flamenco_fm_VIEWS)

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Registers far from their group's leaf buffer get a buffer of their own
# before the repair after the tree, which takes this stage's result.
build/flamenco_fm/stamps/4_1_sinks: build/flamenco_fm/4_1_cts.odb $(BLOCK_VIEWS_flamenco_fm) FORCE
	@$(STAMP) $@ $< $(BLOCK_VIEWS_flamenco_fm) flow/common/clock_sinks.tcl flow/common/open.tcl \
	    flow/flamenco_fm/func.sdc --settings "flow/flamenco_fm/settings.tcl:Clock sinks" $(TOOL_VERSIONS)

build/flamenco_fm/4_1_sinks.odb: build/flamenco_fm/stamps/4_1_sinks
	@$(call run,build/flamenco_fm/logs/4_1_sinks.log,\
	    FLOW_LEVEL=flamenco_fm FLOW_REPORTS=build/flamenco_fm/reports \
	    FLOW_INPUT=build/flamenco_fm/4_1_cts.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/clock_sinks.tcl)
	@grep "^clock_sinks:" build/flamenco_fm/logs/4_1_sinks.log | tail -4

build/flamenco_fm/stamps/4_cts: build/flamenco_fm/4_1_sinks.odb $(BLOCK_VIEWS_flamenco_fm) \
    $(BLOCK_VIEWS_FF_flamenco_fm) FORCE
	@$(STAMP) $@ $< $(BLOCK_VIEWS_flamenco_fm) $(BLOCK_VIEWS_FF_flamenco_fm) flow/common/cts_repair.tcl \
	    flow/common/open.tcl flow/flamenco_fm/func.sdc --settings "flow/flamenco_fm/settings.tcl:Clock sinks" \
	    $(TOOL_VERSIONS)

build/flamenco_fm/4_cts.odb: build/flamenco_fm/stamps/4_cts $(LIBS_FF)
	@$(call run,build/flamenco_fm/logs/4_2_cts_repair.log,\
	    FLOW_LEVEL=flamenco_fm FLOW_REPORTS=build/flamenco_fm/reports $(corners_env) \
	    FLOW_INPUT=build/flamenco_fm/4_1_sinks.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/cts_repair.tcl)
	@grep -E "^(worst slack|tns)" build/flamenco_fm/logs/4_2_cts_repair.log

# ----------------------------------------------------------------------------
# Repairs at the slice boundaries
# ----------------------------------------------------------------------------
# The slice models give the top's repairs before routing the slew at each
# slice input and the earliest arrival at each slice output, so the routed
# top needs no boundary stage of its own. A second pass of threshold swaps
# times the routed top against the routed slice's views, and the stages
# after it repair against the same views.
#
# eco_route.tcl, which buffered slice inputs of high slew, put delay cells
# ahead of the registers that slice outputs feed and routed every signal
# net again (runs/flamenco_fm_eco_route.rst), stays as a target of its own
# outside the default flow: make eco-route-flamenco_fm.
ECO_ROUTE_VIEWS := build/fm_slice/views
ECO_ROUTE_VIEW_FILES := $(ECO_ROUTE_VIEWS)/fm_slice.lef $(ECO_ROUTE_VIEWS)/fm_slice_ss.lib \
    $(ECO_ROUTE_VIEWS)/fm_slice_ss_early.lib $(ECO_ROUTE_VIEWS)/fm_slice_ff.lib \
    $(ECO_ROUTE_VIEWS)/fm_slice_ff_early.lib

build/flamenco_fm/5_3_eco.spef: build/flamenco_fm/5_3_eco.odb
	@test -s $@ || { echo "flow: $@ was not written with $<"; exit 1; }

build/flamenco_fm/stamps/5_4_eco_route: build/flamenco_fm/5_3_eco.odb build/flamenco_fm/5_3_eco.spef \
    $(ECO_ROUTE_VIEW_FILES) FORCE
	@$(STAMP) $@ $< build/flamenco_fm/5_3_eco.spef $(ECO_ROUTE_VIEW_FILES) flow/common/eco_route.tcl \
	    flow/common/open.tcl flow/flamenco_fm/func.sdc flow/flamenco_fm/eco_route_pins.txt \
	    --settings "flow/flamenco_fm/settings.tcl:Repairs at the slice boundaries" $(TOOL_VERSIONS)

build/flamenco_fm/5_4_eco_route.odb: build/flamenco_fm/stamps/5_4_eco_route $(LIBS_FF)
	@$(call run,build/flamenco_fm/logs/5_4_eco_route.log,\
	    FLOW_LEVEL=flamenco_fm FLOW_REPORTS=build/flamenco_fm/reports $(corners_env) \
	    SLICE_VIEWS=$(ECO_ROUTE_VIEWS) FLOW_INPUT=build/flamenco_fm/5_3_eco.odb \
	    FLOW_SPEF=build/flamenco_fm/5_3_eco.spef FLOW_OUTPUT=$@ $(OPENROAD) flow/common/eco_route.tcl)
	@grep -E "^(worst slack|eco:.*(buffered|took a delay cell|nets to route))|DRT-0199" \
	    build/flamenco_fm/logs/5_4_eco_route.log | tail -8

# The second pass of threshold swaps writes its list of swaps to a folder
# of its own, since the script names the file after the first pass.
build/flamenco_fm/stamps/5_5_eco_swap: build/flamenco_fm/5_3_eco.odb $(ECO_ROUTE_VIEW_FILES) FORCE
	@$(STAMP) $@ $< $(ECO_ROUTE_VIEW_FILES) flow/common/eco_swap.tcl flow/common/open.tcl \
	    flow/flamenco_fm/func.sdc --settings "flow/flamenco_fm/settings.tcl:Repair on the routed database" \
	    $(TOOL_VERSIONS)

build/flamenco_fm/5_5_eco_swap.odb: build/flamenco_fm/stamps/5_5_eco_swap $(LIBS_FF)
	@mkdir -p build/flamenco_fm/reports/5_5_eco_swap
	@$(call run,build/flamenco_fm/logs/5_5_eco_swap.log,\
	    FLOW_LEVEL=flamenco_fm FLOW_REPORTS=build/flamenco_fm/reports/5_5_eco_swap $(corners_env) \
	    SLICE_VIEWS=$(ECO_ROUTE_VIEWS) FLOW_INPUT=build/flamenco_fm/5_3_eco.odb FLOW_OUTPUT=$@ \
	    $(OPENROAD) flow/common/eco_swap.tcl)
	@grep -E "^(worst slack|eco:)" build/flamenco_fm/logs/5_5_eco_swap.log | tail -6

# The slice's model checks its inputs at an ideal slew, so the drivers of
# slice inputs of high slew get their faster threshold twins, without
# routing (runs/flamenco_fm_eco_drive.rst).
build/flamenco_fm/stamps/5_6_eco_drive: build/flamenco_fm/5_5_eco_swap.odb $(ECO_ROUTE_VIEW_FILES) FORCE
	@$(STAMP) $@ $< $(ECO_ROUTE_VIEW_FILES) flow/common/eco_drive.tcl flow/common/open.tcl \
	    flow/flamenco_fm/func.sdc --settings "flow/flamenco_fm/settings.tcl:Drive of the block inputs" \
	    $(TOOL_VERSIONS)

build/flamenco_fm/5_6_eco_drive.odb: build/flamenco_fm/stamps/5_6_eco_drive $(LIBS_FF)
	@mkdir -p build/flamenco_fm/reports/5_6_eco_drive
	@$(call run,build/flamenco_fm/logs/5_6_eco_drive.log,\
	    FLOW_LEVEL=flamenco_fm FLOW_REPORTS=build/flamenco_fm/reports/5_6_eco_drive $(corners_env) \
	    SLICE_VIEWS=$(ECO_ROUTE_VIEWS) FLOW_INPUT=build/flamenco_fm/5_5_eco_swap.odb FLOW_OUTPUT=$@ \
	    $(OPENROAD) flow/common/eco_drive.tcl)
	@grep -E "^(worst slack|eco:)" build/flamenco_fm/logs/5_6_eco_drive.log | tail -6

# Setup and slew misses left on the routed top are repaired by swaps to
# faster threshold twins, without routing.
build/flamenco_fm/stamps/5_7_eco_setup: build/flamenco_fm/5_6_eco_drive.odb $(ECO_ROUTE_VIEW_FILES) FORCE
	@$(STAMP) $@ $< $(ECO_ROUTE_VIEW_FILES) flow/common/eco_setup.tcl flow/common/open.tcl \
	    flow/flamenco_fm/func.sdc --settings "flow/flamenco_fm/settings.tcl:Setup and slew swaps" \
	    $(TOOL_VERSIONS)

build/flamenco_fm/5_7_eco_setup.odb: build/flamenco_fm/stamps/5_7_eco_setup $(LIBS_FF)
	@mkdir -p build/flamenco_fm/reports/5_7_eco_setup
	@$(call run,build/flamenco_fm/logs/5_7_eco_setup.log,\
	    FLOW_LEVEL=flamenco_fm FLOW_REPORTS=build/flamenco_fm/reports/5_7_eco_setup $(corners_env) \
	    SLICE_VIEWS=$(ECO_ROUTE_VIEWS) FLOW_INPUT=build/flamenco_fm/5_6_eco_drive.odb FLOW_OUTPUT=$@ \
	    $(OPENROAD) flow/common/eco_setup.tcl)
	@grep -E "^(worst slack|eco:)" build/flamenco_fm/logs/5_7_eco_setup.log | tail -6

build/flamenco_fm/5_7_eco_setup.spef: build/flamenco_fm/5_7_eco_setup.odb
	@test -s $@ || { echo "flow: $@ was not written with $<"; exit 1; }

# Registers over the clock slew limit and the slow loads of long data nets
# get buffers of their own, and only the nets that they split are routed
# again. The stage is outside the default flow (make eco-buffer-flamenco_fm):
# its detailed route stops with DRT-1231 on pins of untouched nets
# (runs/exact_lanes.rst, section Repairs on the routed databases).
build/flamenco_fm/stamps/5_8_eco_buffer: build/flamenco_fm/5_7_eco_setup.odb build/flamenco_fm/5_7_eco_setup.spef \
    $(ECO_ROUTE_VIEW_FILES) FORCE
	@$(STAMP) $@ $< build/flamenco_fm/5_7_eco_setup.spef $(ECO_ROUTE_VIEW_FILES) flow/common/eco_buffer.tcl \
	    flow/common/open.tcl flow/flamenco_fm/func.sdc \
	    --settings "flow/flamenco_fm/settings.tcl:Clock and slew buffers" $(TOOL_VERSIONS)

build/flamenco_fm/5_8_eco_buffer.odb: build/flamenco_fm/stamps/5_8_eco_buffer $(LIBS_FF)
	@mkdir -p build/flamenco_fm/reports/5_8_eco_buffer
	@$(call run,build/flamenco_fm/logs/5_8_eco_buffer.log,\
	    FLOW_LEVEL=flamenco_fm FLOW_REPORTS=build/flamenco_fm/reports/5_8_eco_buffer $(corners_env) \
	    SLICE_VIEWS=$(ECO_ROUTE_VIEWS) FLOW_INPUT=build/flamenco_fm/5_7_eco_setup.odb \
	    FLOW_SPEF=build/flamenco_fm/5_7_eco_setup.spef FLOW_OUTPUT=$@ $(OPENROAD) flow/common/eco_buffer.tcl)
	@grep -E "^(worst slack|eco:)|DRT-0199" build/flamenco_fm/logs/5_8_eco_buffer.log | tail -6

# Endpoints still under the hold margin get a delay cell ahead of the pin,
# and only the nets that the cells split are routed again. The stage is
# outside the default flow (make eco-hold-flamenco_fm): on the layout of
# runs/layout_mends.rst its detailed route kept 954 violations through its
# first two iterations and was stopped.
build/flamenco_fm/stamps/5_9_eco_hold: build/flamenco_fm/5_7_eco_setup.odb build/flamenco_fm/5_7_eco_setup.spef \
    $(ECO_ROUTE_VIEW_FILES) FORCE
	@$(STAMP) $@ $< build/flamenco_fm/5_7_eco_setup.spef $(ECO_ROUTE_VIEW_FILES) flow/common/eco_hold.tcl \
	    flow/common/open.tcl flow/flamenco_fm/func.sdc \
	    --settings "flow/flamenco_fm/settings.tcl:Hold delay cells on the routed database" $(TOOL_VERSIONS)

build/flamenco_fm/5_9_eco_hold.odb: build/flamenco_fm/stamps/5_9_eco_hold $(LIBS_FF)
	@mkdir -p build/flamenco_fm/reports/5_9_eco_hold
	@$(call run,build/flamenco_fm/logs/5_9_eco_hold.log,\
	    FLOW_LEVEL=flamenco_fm FLOW_REPORTS=build/flamenco_fm/reports/5_9_eco_hold $(corners_env) \
	    SLICE_VIEWS=$(ECO_ROUTE_VIEWS) FLOW_INPUT=build/flamenco_fm/5_7_eco_setup.odb \
	    FLOW_SPEF=build/flamenco_fm/5_7_eco_setup.spef FLOW_OUTPUT=$@ $(OPENROAD) flow/common/eco_hold.tcl)
	@grep -E "^(worst slack|eco:)|DRT-0199" build/flamenco_fm/logs/5_9_eco_hold.log | tail -12

build/flamenco_fm/stamps/6_final: build/flamenco_fm/5_7_eco_setup.odb FORCE
	@$(STAMP) $@ $< flow/common/final.tcl flow/common/open.tcl \
	    --settings "flow/flamenco_fm/settings.tcl:Final" $(TOOL_VERSIONS)

build/flamenco_fm/6_final.odb: build/flamenco_fm/stamps/6_final
	@$(call run,build/flamenco_fm/logs/6_final.log,\
	    FLOW_LEVEL=flamenco_fm FLOW_REPORTS=build/flamenco_fm/reports \
	    FLOW_INPUT=build/flamenco_fm/5_7_eco_setup.odb FLOW_FINAL=build/flamenco_fm/6_final \
	    $(OPENROAD) flow/common/final.tcl)

.PHONY: eco-route-flamenco_fm eco-buffer-flamenco_fm eco-hold-flamenco_fm
eco-route-flamenco_fm: build/flamenco_fm/5_4_eco_route.odb
eco-buffer-flamenco_fm: build/flamenco_fm/5_8_eco_buffer.odb
eco-hold-flamenco_fm: build/flamenco_fm/5_9_eco_hold.odb

# ----------------------------------------------------------------------------
# Early sign-off on the synthesized netlist
# ----------------------------------------------------------------------------
.PHONY: early-flamenco_fm

early-flamenco_fm: build/flamenco_fm/1_synth.v placed-views-fm_slice
	signoff run signoff/flamenco_fm.toml --early build/flamenco_fm/1_synth.v --out build/flamenco_fm/early \
	    -D slice_views=$(PLACED_VIEWS)

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# The committed list of bump feed points must match the floorplan it was
# written from. power-sources rewrites it, and check-power-sources fails
# while it differs.
.PHONY: power-sources check-power-sources

build/flamenco_fm/reports/power.toml: build/flamenco_fm/2_floorplan.odb flow/flamenco_fm/bumps.py
	@$(call run,build/flamenco_fm/logs/bumps.log,\
	    FLOW_LEVEL=flamenco_fm FLOW_INPUT=$< $(OPENROAD_PY) flow/flamenco_fm/bumps.py $@)
	@grep "^bumps:" build/flamenco_fm/logs/bumps.log

power-sources: build/flamenco_fm/reports/power.toml
	cp $< signoff/flamenco_fm.power.toml

check-power-sources: build/flamenco_fm/reports/power.toml
	@diff -q $< signoff/flamenco_fm.power.toml || { echo "signoff/flamenco_fm.power.toml is out of date: make power-sources"; exit 1; }

# ----------------------------------------------------------------------------
# Picture of the merged GDS
# ----------------------------------------------------------------------------
# The SRAM views have no drawn layers, so their outlines come from the DEFs.
.PHONY: picture-gds-flamenco_fm
picture-gds-flamenco_fm: build/flamenco_fm/reports/6_gds.png

build/flamenco_fm/reports/6_gds.png: build/flamenco_fm/6_final.gds build/flamenco_fm/6_final.def \
    build/fm_slice/6_final.def flow/common/gds_picture.py
	@$(call run,build/flamenco_fm/logs/picture_6_gds.log,\
	    $(PYTHON_EXE) flow/common/gds_picture.py build/flamenco_fm/6_final.gds $@ \
	    build/flamenco_fm/6_final.def build/fm_slice/6_final.def fm_slice $(PLATFORM_DIR)/lef/fakeram*.lef)
