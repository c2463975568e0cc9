# ============================================================================
# Makefile
# Palembango-RIM build, test and sign-off targets
# ============================================================================

SHELL        := /bin/bash
ROOT         := $(abspath .)
BUILD        := build
JOBS         ?= 4

export ROOT BUILD

.PHONY: all test ci signoff help

all: test

-include tools/tools.mk
-include rtl/rtl.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/backend.mk
-include tools/verify.mk
-include tests/scan/scan.mk
-include flow/flat_timing.mk
-include flow/analysis.mk
-include flow/handoff.mk
-include flow/platform.mk
-include flow/area.mk
-include flow/antenna.mk
-include flow/kept_macros.mk

$(BUILD):
	mkdir -p $(BUILD)

# ----------------------------------------------------------------------------
# Landing test (CI)
# ----------------------------------------------------------------------------

test: ci

ci: | $(BUILD)
	scripts/ci_checks.sh

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# The partition first, since the top reads its views and GDS and its levels
# check needs the partition's own whole run. The hand-off views and the
# project's own checks follow on the final layouts, every check running even
# when another fails, and any failure fails the target.
signoff:
	$(MAKE) signoff-rim_beam
	$(MAKE) signoff-rim_top
	$(MAKE) handoff
	$(MAKE) -k scan-shift-rim_beam scan-shift-rim_top reset-sim equivalence \
	    check-tm2-rim_top check-clock-rim_beam check-clock-rim_top \
	    utilization-rim_beam utilization-rim_top platform-check handoff-check \
	    flat-timing-rim_top rc-correlation-rim_beam rc-correlation-rim_top \
	    stage-margins-rim_beam stage-margins-rim_top antenna-rim_top \
	    SCAN_DB_rim_beam=$(rim_beam_BACK_RESULTS)/6_final.odb SCAN_DB_rim_top=$(rim_top_BACK_RESULTS)/6_final.odb \
	    EQUIVALENCE_STAGE=final

help:
	@echo "make test          landing checks (what CI runs)"
	@echo "make signoff       every level from a clean tree to GDS, then sign-off"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of each level"
