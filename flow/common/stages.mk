# ============================================================================
# stages.mk : stage rules shared by every level
# ============================================================================
# Each rule takes the level from the stem of build/LEVEL/..., so a level
# needs only its flow/LEVEL folder (settings.tcl, floorplan.py, pdn.tcl,
# func.sdc, shift.sdc) and LEVEL_RTL, the RTL files in synthesis order.

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.PHONY: FORCE
FORCE:

# The stage rules name a level's blocks by the stem, as in
# $$(BLOCK_VIEWS_$$*), which make knows only in the second expansion. With
# one $, the name was empty when make read the rule, so a top's stage did
# not wait for its block's views.
.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
PYTHON_EXE   ?= /opt/eda/bin/python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

export THREADS PLATFORM_DIR
export TMPDIR := /tmp

YOSYS       := yosys
OPENROAD    := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PY := openroad -no_splash -threads $(THREADS) -python -exit
PYTHON      := python3
STAMP       := $(PYTHON) flow/common/stamp.py

# Scripts that the views session runs besides views.tcl
VIEW_SCRIPTS := flow/common/view_checks.tcl flow/common/model_tables.py

TOOL_VERSIONS := --value "$(shell $(YOSYS) -V)" --value "$(shell openroad -version)" --value "threads $(THREADS)"

# A step runs with its log in build/LEVEL/logs. On failure the end of the
# log is printed.
# $(call run,LOG,COMMAND)
define run
mkdir -p $(dir $(1)) $(dir $(1))../reports
echo "flow: $(notdir $(1:.log=)) of $(word 2,$(subst /, ,$(1)))"
( $(2) ) > $(1) 2>&1 || { tail -n 40 $(1); echo "flow: $(notdir $(1:.log=)) failed, log $(1)"; exit 1; }
endef

stage_env = FLOW_LEVEL=$* FLOW_REPORTS=build/$*/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Run-time copies of the platform's Liberty files, unpacked once for Yosys
# and ABC.
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
    build/common/lib/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_$(if $(filter INVBUF,$(group)),220122,$(if $(filter SEQ,$(group)),220123,211120)).lib))
LIBS_SS := $(call corner_libs,SS)
LIBS_TT := $(call corner_libs,TT)
LIBS_FF := $(call corner_libs,FF)

build/common/lib/%.lib:
	@mkdir -p $(dir $@)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then \
	    gzip -dc $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@.part; \
	else \
	    cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@.part; \
	fi
	@mv $@.part $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
build/%/stamps/1_synth: FORCE
	@test -n "$(strip $($*_RTL))" || { echo "flow: no RTL files for $*"; exit 1; }
	@$(STAMP) $@ $($*_RTL) flow/common/synth.tcl flow/common/abc.script flow/common/libs.tcl --settings flow/$*/settings.tcl:Synthesis $(TOOL_VERSIONS)

build/%/1_synth.v: build/%/stamps/1_synth $(LIBS_SS)
	@$(call run,build/$*/logs/1_synth.log,\
	    $(stage_env) FLOW_OUTPUT=$@ FLOW_RTL="$($*_RTL)" $(YOSYS) -c flow/common/synth.tcl)
	@grep -E "cells$$|Chip area" build/$*/reports/1_synth_stat.txt | head -2

# ----------------------------------------------------------------------------
# Floorplan: outline, macros and pins, scan flops, taps and power grid
# ----------------------------------------------------------------------------
build/%/stamps/2_1_floorplan: build/%/1_synth.v FORCE
	@$(STAMP) $@ $< flow/$*/floorplan.py flow/common/flow.py flow/common/checks.py \
	    flow/common/libs.tcl --settings "flow/$*/settings.tcl:Power grid" $(TOOL_VERSIONS)

build/%/2_1_floorplan.odb: build/%/stamps/2_1_floorplan
	@$(call run,build/$*/logs/2_1_floorplan.log,\
	    $(stage_env) FLOW_NETLIST=build/$*/1_synth.v FLOW_OUTPUT=$@ $(OPENROAD_PY) flow/$*/floorplan.py)
	@grep "^floorplan:" build/$*/logs/2_1_floorplan.log

build/%/stamps/2_2_scan: build/%/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/common/scan_swap.py flow/common/flow.py --settings flow/$*/settings.tcl:Scan $(TOOL_VERSIONS)

build/%/2_2_scan.odb: build/%/stamps/2_2_scan
	@$(call run,build/$*/logs/2_2_scan.log,\
	    $(stage_env) FLOW_INPUT=build/$*/2_1_floorplan.odb FLOW_OUTPUT=$@ $(OPENROAD_PY) flow/common/scan_swap.py)
	@grep "^scan_swap:" build/$*/logs/2_2_scan.log

build/%/stamps/2_floorplan: build/%/2_2_scan.odb FORCE
	@$(STAMP) $@ $< flow/common/pdn.tcl flow/$*/pdn.tcl flow/common/open.tcl \
	    --settings "flow/$*/settings.tcl:Power grid" $(TOOL_VERSIONS)

build/%/2_floorplan.odb: build/%/stamps/2_floorplan
	@$(call run,build/$*/logs/2_3_pdn.log,\
	    $(stage_env) FLOW_INPUT=build/$*/2_2_scan.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement: global placement, repair, legalization
# ----------------------------------------------------------------------------
build/%/stamps/3_1_gplace: build/%/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/common/global_place.tcl flow/common/open.tcl flow/$*/func.sdc \
	    --settings "flow/$*/settings.tcl:Placement" $(TOOL_VERSIONS)

build/%/3_1_gplace.odb: build/%/stamps/3_1_gplace
	@$(call run,build/$*/logs/3_1_gplace.log,\
	    $(stage_env) FLOW_INPUT=build/$*/2_floorplan.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/global_place.tcl)

build/%/stamps/3_2_resize: build/%/3_1_gplace.odb FORCE
	@$(STAMP) $@ $< flow/common/resize.tcl flow/common/open.tcl flow/$*/func.sdc \
	    --settings "flow/$*/settings.tcl:Placement" $(TOOL_VERSIONS)

build/%/3_2_resize.odb: build/%/stamps/3_2_resize
	@$(call run,build/$*/logs/3_2_resize.log,\
	    $(stage_env) FLOW_INPUT=build/$*/3_1_gplace.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/resize.tcl)

build/%/stamps/3_place: build/%/3_2_resize.odb FORCE
	@$(STAMP) $@ $< flow/common/detail_place.tcl flow/common/open.tcl --settings "flow/$*/settings.tcl:Placement" $(TOOL_VERSIONS)

build/%/3_3_dplace.odb: build/%/stamps/3_place
	@$(call run,build/$*/logs/3_3_dplace.log,\
	    $(stage_env) FLOW_INPUT=build/$*/3_2_resize.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/detail_place.tcl)

# Scan chains are stitched on legal locations. A top's chains run through
# its blocks' own chains, whose lists come with the blocks' views.
build/%/stamps/3_4_stitch: build/%/3_3_dplace.odb $$(BLOCK_CHAINS_$$*) FORCE
	@$(STAMP) $@ $< $(BLOCK_CHAINS_$*) flow/common/scan_stitch.py flow/common/flow.py \
	    --settings "flow/$*/settings.tcl:Scan chains" $(TOOL_VERSIONS)

build/%/3_place.odb: build/%/stamps/3_4_stitch
	@$(call run,build/$*/logs/3_4_stitch.log,\
	    $(stage_env) FLOW_INPUT=build/$*/3_3_dplace.odb FLOW_OUTPUT=$@ FLOW_CHAINS=build/$*/reports/scan_chains.txt \
	    FLOW_BLOCK_CHAINS="$(BLOCK_CHAINS_$*)" $(OPENROAD_PY) flow/common/scan_stitch.py)
	@grep -E "^scan_stitch: (chain|[0-9]+ lockup)" build/$*/logs/3_4_stitch.log

# ----------------------------------------------------------------------------
# Clock tree and repair against it
# ----------------------------------------------------------------------------
# Stages from the tree on repair hold, so they load the slow and fast
# corners together.
corners_env = FLOW_CORNERS="SS FF"

build/%/stamps/4_1_cts: build/%/3_place.odb $$(BLOCK_VIEWS_$$*) FORCE
	@$(STAMP) $@ $< $(BLOCK_VIEWS_$*) flow/common/cts.tcl flow/common/cts_gates.tcl flow/common/open.tcl flow/$*/func.sdc \
	    --settings "flow/$*/settings.tcl:Clock tree" $(TOOL_VERSIONS)

build/%/4_1_cts.odb: build/%/stamps/4_1_cts
	@$(call run,build/$*/logs/4_1_cts.log,\
	    $(stage_env) FLOW_INPUT=build/$*/3_place.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/cts.tcl)
	@grep -E "^cts: .*(arrives|mean)" build/$*/logs/4_1_cts.log

build/%/stamps/4_cts: build/%/4_1_cts.odb $$(BLOCK_VIEWS_$$*) $$(BLOCK_VIEWS_FF_$$*) FORCE
	@$(STAMP) $@ $< $(BLOCK_VIEWS_$*) $(BLOCK_VIEWS_FF_$*) flow/common/cts_repair.tcl flow/common/open.tcl flow/$*/func.sdc \
	    --settings "flow/$*/settings.tcl:Clock tree" $(TOOL_VERSIONS)

build/%/4_cts.odb: build/%/stamps/4_cts $(LIBS_FF)
	@$(call run,build/$*/logs/4_2_cts_repair.log,\
	    $(stage_env) $(corners_env) FLOW_INPUT=build/$*/4_1_cts.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/cts_repair.tcl)
	@grep -E "^(worst slack|tns)" build/$*/logs/4_2_cts_repair.log

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
build/%/stamps/5_1_grt: build/%/4_cts.odb $$(BLOCK_VIEWS_$$*) $$(BLOCK_VIEWS_FF_$$*) FORCE
	@$(STAMP) $@ $< $(BLOCK_VIEWS_$*) $(BLOCK_VIEWS_FF_$*) flow/common/global_route.tcl flow/common/open.tcl flow/$*/func.sdc \
	    --settings "flow/$*/settings.tcl:Routing" $(TOOL_VERSIONS)

build/%/5_1_grt.odb: build/%/stamps/5_1_grt
	@$(call run,build/$*/logs/5_1_grt.log,\
	    $(stage_env) $(corners_env) FLOW_INPUT=build/$*/4_cts.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/global_route.tcl)
	@grep -E "^(worst slack|tns)|Total overflow|^Total  " build/$*/logs/5_1_grt.log | tail -6

build/%/stamps/5_2_route: build/%/5_1_grt.odb $$(BLOCK_VIEWS_$$*) FORCE
	@$(STAMP) $@ $< $(BLOCK_VIEWS_$*) flow/common/detail_route.tcl flow/common/open.tcl \
	    --settings "flow/$*/settings.tcl:Routing" $(TOOL_VERSIONS)

build/%/5_route.odb: build/%/stamps/5_2_route
	@$(call run,build/$*/logs/5_2_route.log,\
	    $(stage_env) FLOW_INPUT=build/$*/5_1_grt.odb FLOW_OUTPUT=$@ $(OPENROAD) flow/common/detail_route.tcl)
	@grep -E "DRT-0199|violations" build/$*/logs/5_2_route.log | tail -2

# ----------------------------------------------------------------------------
# Final database, netlist, DEF, parasitics and GDS
# ----------------------------------------------------------------------------
# Last repairs on the routed database, against its extracted parasitics.
# The final stage takes its result.
# A level may name its own script in ECO_SCRIPT_LEVEL (the top: threshold
# swaps, no routing); the default repairs and routes again.
eco_script = $(or $(ECO_SCRIPT_$*),flow/common/eco.tcl)

build/%/stamps/5_3_eco: build/%/5_route.odb $$(BLOCK_VIEWS_$$*) $$(BLOCK_VIEWS_FF_$$*) FORCE
	@$(STAMP) $@ $< $(BLOCK_VIEWS_$*) $(BLOCK_VIEWS_FF_$*) $(eco_script) flow/common/open.tcl flow/$*/func.sdc \
	    --settings "flow/$*/settings.tcl:Repair on the routed database" $(TOOL_VERSIONS)

build/%/5_3_eco.odb: build/%/stamps/5_3_eco $(LIBS_FF)
	@$(call run,build/$*/logs/5_3_eco.log,\
	    $(stage_env) $(corners_env) FLOW_INPUT=build/$*/5_route.odb FLOW_OUTPUT=$@ $(OPENROAD) $(eco_script))
	@# The report-only mode copies its input, date included: date the
	@# result now, or make takes it as older than its stamp every time
	@touch $@
	@grep -E "^(worst slack|eco:)|DRT-0199" build/$*/logs/5_3_eco.log | tail -6

build/%/stamps/6_final: build/%/5_3_eco.odb FORCE
	@$(STAMP) $@ $< flow/common/final.tcl flow/common/open.tcl --settings "flow/$*/settings.tcl:Final" $(TOOL_VERSIONS)

# The stage writes the database first and the netlist, DEF and SPEF after
# it. As a grouped pattern rule of all four, GNU make 4.4 ran it again on
# every call: once the stamp's own recipe had run in the call, make took
# the stamp as changed for the second file of the group, though its date
# was older. So the rule names the database alone, and the other files
# hang on it and are only checked.
build/%/6_final.odb: build/%/stamps/6_final
	@$(call run,build/$*/logs/6_final.log,\
	    $(stage_env) FLOW_INPUT=build/$*/5_3_eco.odb FLOW_FINAL=build/$*/6_final $(OPENROAD) flow/common/final.tcl)

build/%/6_final.v: build/%/6_final.odb
	@test -s $@ || { echo "flow: $@ was not written with $<"; exit 1; }
build/%/6_final.def: build/%/6_final.odb
	@test -s $@ || { echo "flow: $@ was not written with $<"; exit 1; }
build/%/6_final.spef: build/%/6_final.odb
	@test -s $@ || { echo "flow: $@ was not written with $<"; exit 1; }

# A level merges the layouts of its blocks (BLOCK_GDS_LEVEL)
build/%/6_final.gds: build/%/6_final.def $$(BLOCK_GDS_$$*) flow/common/gds.py
	@$(call run,build/$*/logs/6_gds.log,\
	    FLOW_LEVEL=$* $(PYTHON) flow/common/gds.py build/$*/6_final.def $@ $(BLOCK_GDS_$*))

# ----------------------------------------------------------------------------
# Reports, pictures, views and checks of one level
# ----------------------------------------------------------------------------
# $(call level_rules,LEVEL) adds the named targets of a level and the rules
# whose stem is a stage: build/LEVEL/reports/STAGE_MODE.rpt from STAGE.odb
# and MODE.sdc, and build/LEVEL/reports/STAGE.png.
define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) eco-$(1) grt-$(1) route-$(1) final-$(1) views-$(1) check-floorplan-$(1)

synth-$(1): build/$(1)/1_synth.v

floorplan-$(1): build/$(1)/2_floorplan.odb build/$(1)/reports/2_floorplan.png

place-$(1): build/$(1)/3_place.odb build/$(1)/reports/3_place.png \
    build/$(1)/reports/3_place_func.rpt build/$(1)/reports/3_place_shift.rpt

cts-$(1): build/$(1)/4_cts.odb build/$(1)/reports/4_cts.png

eco-$(1): build/$(1)/5_3_eco.odb

grt-$(1): build/$(1)/5_1_grt.odb

route-$(1): build/$(1)/5_route.odb

final-$(1): build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/reports/6_final.png \
    build/$(1)/reports/6_final_func.rpt build/$(1)/reports/6_final_shift.rpt

views-$(1): build/$(1)/views/$(1).lef build/$(1)/views/$(1)_ss.lib \
    build/$(1)/views/$(1)_tt.lib build/$(1)/views/$(1)_ff.lib

# A report that fails its constraint checks stays for reading.
.PRECIOUS: build/$(1)/reports/%_func.rpt build/$(1)/reports/%_shift.rpt

# The final stage is timed on its extracted parasitics at both corners,
# with its blocks' models at both.
build/$(1)/reports/6_final_func.rpt: build/$(1)/6_final.odb build/$(1)/6_final.spef flow/common/report.tcl flow/$(1)/func.sdc flow/$(1)/settings.tcl $$(LIBS_FF) \
    $$(filter %.lib,$$(BLOCK_VIEWS_$(1))) $$(BLOCK_VIEWS_FF_$(1))
	@$$(call run,build/$(1)/logs/report_6_final_func.log,\
	    FLOW_LEVEL=$(1) FLOW_MODE=func $$(corners_env) FLOW_SPEF=build/$(1)/6_final.spef FLOW_INPUT=$$< FLOW_REPORT=$$@ $$(OPENROAD) flow/common/report.tcl)
	@sed -n '1,8p' $$@

build/$(1)/reports/6_final_shift.rpt: build/$(1)/6_final.odb build/$(1)/6_final.spef flow/common/report.tcl flow/$(1)/shift.sdc flow/$(1)/settings.tcl $$(LIBS_FF) \
    $$(filter %.lib,$$(BLOCK_VIEWS_$(1))) $$(BLOCK_VIEWS_FF_$(1))
	@$$(call run,build/$(1)/logs/report_6_final_shift.log,\
	    FLOW_LEVEL=$(1) FLOW_MODE=shift $$(corners_env) FLOW_SPEF=build/$(1)/6_final.spef FLOW_INPUT=$$< FLOW_REPORT=$$@ $$(OPENROAD) flow/common/report.tcl)
	@sed -n '1,8p' $$@

build/$(1)/reports/%_func.rpt: build/$(1)/%.odb flow/common/report.tcl flow/$(1)/func.sdc flow/$(1)/settings.tcl
	@$$(call run,build/$(1)/logs/report_$$*_func.log,\
	    FLOW_LEVEL=$(1) FLOW_MODE=func FLOW_INPUT=$$< FLOW_REPORT=$$@ $$(OPENROAD) flow/common/report.tcl)
	@sed -n '1,8p' $$@

build/$(1)/reports/%_shift.rpt: build/$(1)/%.odb flow/common/report.tcl flow/$(1)/shift.sdc flow/$(1)/settings.tcl
	@$$(call run,build/$(1)/logs/report_$$*_shift.log,\
	    FLOW_LEVEL=$(1) FLOW_MODE=shift FLOW_INPUT=$$< FLOW_REPORT=$$@ $$(OPENROAD) flow/common/report.tcl)
	@sed -n '1,8p' $$@

build/$(1)/reports/%.png: build/$(1)/%.odb flow/common/picture.py flow/common/export_def.tcl
	@$$(call run,build/$(1)/logs/picture_$$*.log,\
	    FLOW_LEVEL=$(1) FLOW_INPUT=$$< FLOW_DEF=build/$(1)/reports/$$*.def $$(OPENROAD) flow/common/export_def.tcl && \
	    $$(PYTHON_EXE) flow/common/picture.py build/$(1)/reports/$$*.def $$@ $$$$(cat build/$(1)/reports/$$*.def.lefs))
	@rm -f build/$(1)/reports/$$*.def build/$(1)/reports/$$*.def.lefs

# Each corner's session reads the blocks' models of its corner, and writes
# the mean register latency beside its model. A level may name a script in
# ABSTRACT_SCRIPT_LEVEL that edits the abstract after it is written (the
# top: the monitor keep-out cut out).
build/$(1)/views/$(1).lef build/$(1)/views/$(1)_ss.lib &: build/$(1)/6_final.odb build/$(1)/6_final.spef flow/common/views.tcl $(VIEW_SCRIPTS) flow/$(1)/func.sdc flow/$(1)/settings.tcl \
    $$(filter %.lib,$$(BLOCK_VIEWS_$(1))) $$(ABSTRACT_SCRIPT_$(1))
	@$$(call run,build/$(1)/logs/views_ss.log,\
	    FLOW_LEVEL=$(1) FLOW_INPUT=$$< FLOW_SPEF=build/$(1)/6_final.spef FLOW_VIEWS=build/$(1)/views FLOW_CORNER=SS $$(OPENROAD) flow/common/views.tcl\
	    $$(if $$(ABSTRACT_SCRIPT_$(1)), && $$(OPENROAD_PY) $$(ABSTRACT_SCRIPT_$(1)) $$< build/$(1)/views/$(1).lef))

build/$(1)/views/$(1)_tt.lib: build/$(1)/6_final.odb build/$(1)/6_final.spef $(LIBS_TT) flow/common/views.tcl $(VIEW_SCRIPTS) flow/$(1)/func.sdc flow/$(1)/settings.tcl \
    $$(BLOCK_VIEWS_TT_$(1))
	@$$(call run,build/$(1)/logs/views_tt.log,\
	    FLOW_LEVEL=$(1) FLOW_INPUT=$$< FLOW_SPEF=build/$(1)/6_final.spef FLOW_VIEWS=build/$(1)/views FLOW_CORNER=TT $$(OPENROAD) flow/common/views.tcl)

build/$(1)/views/$(1)_ff.lib: build/$(1)/6_final.odb build/$(1)/6_final.spef $(LIBS_FF) flow/common/views.tcl $(VIEW_SCRIPTS) flow/$(1)/func.sdc flow/$(1)/settings.tcl \
    $$(BLOCK_VIEWS_FF_$(1))
	@$$(call run,build/$(1)/logs/views_ff.log,\
	    FLOW_LEVEL=$(1) FLOW_INPUT=$$< FLOW_SPEF=build/$(1)/6_final.spef FLOW_VIEWS=build/$(1)/views FLOW_CORNER=FF $$(OPENROAD) flow/common/views.tcl)

build/$(1)/views/$(1)_ss.latency: build/$(1)/views/$(1)_ss.lib
build/$(1)/views/$(1)_tt.latency: build/$(1)/views/$(1)_tt.lib
build/$(1)/views/$(1)_ff.latency: build/$(1)/views/$(1)_ff.lib

# The stitch stage writes the level's chain list with its database
build/$(1)/reports/scan_chains.txt: build/$(1)/3_place.odb

check-floorplan-$(1): build/$(1)/3_place.odb build/$(1)/2_1_floorplan.odb
	@$$(call run,build/$(1)/logs/check_floorplan.log,\
	    FLOW_LEVEL=$(1) FLOW_INPUT=build/$(1)/3_place.odb FLOW_FLOORPLAN=build/$(1)/2_1_floorplan.odb \
	    $$(OPENROAD_PY) flow/checks/check_floorplan.py)
	@grep -E "^(PASS|FAIL|FLOORPLAN)" build/$(1)/logs/check_floorplan.log
endef
