# ============================================================================
# Makefile : FLAMENCO-FM implementation flow
# ============================================================================

# Results depend on the thread count, which is part of every stage's stamp,
# so it is fixed for every level and every run.
override THREADS := 8

.PHONY: all ci check-floorplan clean signoff handoff signoff-fm_slice signoff-flamenco_fm own-checks
all: place-fm_slice

include flow/common/stages.mk
include flow/fm_slice/fm_slice.mk
-include flow/flamenco_fm/flamenco_fm.mk
include flow/checks/fourstate.mk
include flow/checks/layout.mk
include flow/checks/scan.mk
include flow/checks/flat.mk
include flow/checks/size.mk
include flow/checks/clock.mk
include flow/checks/dead_cells.mk

# What CI runs: model tests, vectors, function sign-off, the slice through
# placement with its checks, the early runs of both levels, and the count of
# cells that drive nothing in both synthesized netlists.
ci:
	THREADS=$(THREADS) bash .ci/steps

check-floorplan: $(FLOORPLAN_CHECKS)

clean:
	rm -rf build/fm_slice build/flamenco_fm build/common

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from a clean checkout to GDS, the sign-off command on each,
# the slice first, and the project's own checks. Each sign-off run has its
# own folder, since a run empties its folder first. The top comes first in
# the list because make -j starts ready jobs in this order, and the top's
# stages are the longest chain.
signoff: signoff-flamenco_fm signoff-fm_slice own-checks handoff handoff-check sram-derate-handoff

signoff-fm_slice: final-fm_slice views-fm_slice build/signoff/fm_slice/report.json
signoff-flamenco_fm: final-flamenco_fm build/signoff/flamenco_fm/report.json

# A run writes its report last, and the checks that read a run's netlist
# or extraction wait for that report. A run named on the command line
# (signoff, signoff-LEVEL) is made every time, since the command judges
# more than make sees. Otherwise it is made when the layout or views that
# it judges change.
signoff_again = $(if $(filter signoff signoff-$(1),$(MAKECMDGOALS)),FORCE)

# The report of a failing run stays for reading. The names are written
# out: a pattern in .PRECIOUS covers only targets of pattern rules, so
# .DELETE_ON_ERROR removed the report of the failing top run of release
# 1.2.
.PRECIOUS: build/signoff/fm_slice/report.json build/signoff/flamenco_fm/report.json

build/signoff/fm_slice/report.json: build/fm_slice/1_synth.v build/fm_slice/6_final.odb build/fm_slice/6_final.gds \
    signoff/fm_slice.toml signoff/fm_slice.limits.toml $(call signoff_again,fm_slice)
	signoff run signoff/fm_slice.toml --record --out build/signoff/fm_slice

# The top's run reads the routed slice's views and layout, and the slice's
# own run. Its bump file must match the floorplan first.
build/signoff/flamenco_fm/report.json: build/flamenco_fm/1_synth.v build/flamenco_fm/6_final.odb build/flamenco_fm/6_final.gds \
    build/fm_slice/6_final.gds $(foreach view,.lef _ss.lib _tt.lib _ff.lib,build/fm_slice/views/fm_slice$(view)) \
    build/signoff/fm_slice/report.json signoff/flamenco_fm.toml signoff/flamenco_fm.limits.toml \
    signoff/flamenco_fm.power.toml $(call signoff_again,flamenco_fm) | check-power-sources
	signoff run signoff/flamenco_fm.toml --record --out build/signoff/flamenco_fm

own-checks: check-layout-fm_slice check-layout-flamenco_fm check-bad-inputs \
    scan-sim-fm_slice scan-sim-flamenco_fm scan-sim-bad fourstate fourstate-bad \
    flat-timing flat-timing-bad clock-tree clock-tree-bad sram-derate sram-derate-bad \
    dead-cells dead-cells-bad

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the slice port
# budgets in build/handoff (make handoff), and their read-back in
# build/handoff_check (make handoff-check, make handoff-check-bad)
include flow/handoff/handoff.mk
include flow/checks/sram_derate.mk
