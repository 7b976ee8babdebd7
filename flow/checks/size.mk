# ============================================================================
# size.mk : cells per unit and added buffers of both levels
# ============================================================================
# Included after flow/common/stages.mk, whose PYTHON and library
# lists it uses. Results go to build/size.

.PHONY: size size-units size-buffers size-bad

SIZE_OUT     ?= build/size
SIZE_LEVELS  := fm_slice flamenco_fm
SIZE_THREADS ?= 4
SIZE_OPENROAD = openroad -no_splash -threads $(SIZE_THREADS) -python -exit

size: size-units size-buffers

# ----------------------------------------------------------------------------
# Synthesized cells per unit
# ----------------------------------------------------------------------------
# A second synthesis of each level that keeps the unit roots, held against
# the flat netlist of the flow
.PHONY: $(SIZE_LEVELS:%=size-units-%)
size-units: $(SIZE_LEVELS:%=size-units-%)

$(SIZE_LEVELS:%=size-units-%): size-units-%: build/%/1_synth.v flow/checks/unit_cells.py $(LIBS_SS)
	@mkdir -p $(SIZE_OUT)/$*
	@$(PYTHON) flow/checks/unit_cells.py $* --out $(SIZE_OUT)/$* --netlist build/$*/1_synth.v \
	    --threads $(SIZE_THREADS) > $(SIZE_OUT)/$*/unit_cells.log 2>&1 || \
	    { tail -n 20 $(SIZE_OUT)/$*/unit_cells.log; exit 1; }
	@grep -E "^(PASS|FAIL)|unit sum less flat" $(SIZE_OUT)/$*/unit_cells.log

# ----------------------------------------------------------------------------
# Added cells of the routed databases
# ----------------------------------------------------------------------------
.PHONY: $(SIZE_LEVELS:%=size-buffers-%)
size-buffers: $(SIZE_LEVELS:%=size-buffers-%)

$(SIZE_LEVELS:%=size-buffers-%): size-buffers-%: build/%/6_final.odb build/%/2_1_floorplan.odb flow/checks/buffer_counts.py
	@mkdir -p $(SIZE_OUT)/$*
	@$(SIZE_OPENROAD) flow/checks/buffer_counts.py $* build/$*/6_final.odb build/$*/2_1_floorplan.odb \
	    $(SIZE_OUT)/$*/buffer_counts.txt > $(SIZE_OUT)/$*/buffer_counts.log 2>&1 || \
	    { tail -n 20 $(SIZE_OUT)/$*/buffer_counts.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(SIZE_OUT)/$*/buffer_counts.log

# ----------------------------------------------------------------------------
# Negative test
# ----------------------------------------------------------------------------
# Each case gives one script a broken input and passes only when the
# script fails with the expected line. The unknown-module case renames a
# module in the statistics of the slice's run of size-units-fm_slice.
SIZE_BAD       := $(SIZE_OUT)/bad
SIZE_BAD_CASES := netlist module database

size_bad_netlist  = $(PYTHON) flow/checks/unit_cells.py fm_slice --out $(SIZE_BAD)/netlist \
    --stat $(SIZE_OUT)/fm_slice/unit_stat.json --netlist $(SIZE_BAD)/no_such_netlist.v
size_bad_module   = $(PYTHON) flow/checks/unit_cells.py fm_slice --out $(SIZE_BAD)/module \
    --stat $(SIZE_BAD)/unknown_stat.json
size_bad_database = $(SIZE_OPENROAD) flow/checks/buffer_counts.py fm_slice $(SIZE_BAD)/no_such.odb \
    build/fm_slice/2_1_floorplan.odb $(SIZE_BAD)/database/buffer_counts.txt

size_expect_netlist  = FAIL unit_cells fm_slice: netlist $(SIZE_BAD)/no_such_netlist.v
size_expect_module   = FAIL unit_cells fm_slice: unknown module fm_unknown
size_expect_database = FAIL buffer_counts fm_slice: missing database $(SIZE_BAD)/no_such.odb

$(SIZE_BAD)/unknown_stat.json: size-units-fm_slice
	@mkdir -p $(dir $@)
	@test -f $(SIZE_OUT)/fm_slice/unit_stat.json || { echo "size-bad: run size-units-fm_slice first"; exit 1; }
	@sed 's/fm_slice_seq\$$/fm_unknown$$/g' $(SIZE_OUT)/fm_slice/unit_stat.json > $@

.PHONY: $(SIZE_BAD_CASES:%=size-bad-%)
size-bad: $(SIZE_BAD_CASES:%=size-bad-%)
size-bad-module: $(SIZE_BAD)/unknown_stat.json
size-bad-netlist: size-units-fm_slice
size-bad-database: build/fm_slice/2_1_floorplan.odb

$(SIZE_BAD_CASES:%=size-bad-%): size-bad-%:
	@mkdir -p $(SIZE_BAD)/$*
	@log=$(SIZE_BAD)/$*/run.log; \
	if $(size_bad_$*) > $$log 2>&1; then \
	    echo "size-bad: $*: the broken input passed, log $$log"; exit 1; \
	fi; \
	if ! grep -q "^$(size_expect_$*)" $$log; then \
	    tail -n 20 $$log; echo "size-bad: $*: failed for another reason, log $$log"; exit 1; \
	fi; \
	grep "^FAIL" $$log | sed "s/^/size-bad: $*: /"
