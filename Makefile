# ============================================================================
# Makefile : FLAMENCO-FM implementation flow
# ============================================================================

THREADS ?= 4

.PHONY: all ci check-floorplan clean
all: place-fm_slice

include flow/common/stages.mk
include flow/fm_slice/fm_slice.mk
-include flow/flamenco_fm/flamenco_fm.mk
include flow/checks/fourstate.mk

# What CI runs: model tests, vectors, function sign-off, the slice through
# placement with its checks, and the early runs of both levels.
ci:
	THREADS=$(THREADS) bash .ci/steps

check-floorplan: $(FLOORPLAN_CHECKS)

clean:
	rm -rf build/fm_slice build/flamenco_fm build/common
