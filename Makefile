# ============================================================================
# Makefile
# Palembango-RIM build, test and sign-off targets
# ============================================================================

SHELL        := /bin/bash
ROOT         := $(abspath .)
BUILD        := build
JOBS         ?= 4

export ROOT BUILD

.PHONY: all test ci lint model-test bench signoff-fast early check-floorplan-all help

all: test

-include tools/tools.mk
-include rtl/rtl.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/backend.mk
-include tools/verify.mk
-include tests/scan/scan.mk

$(BUILD):
	mkdir -p $(BUILD)

# ----------------------------------------------------------------------------
# Landing test (CI)
# ----------------------------------------------------------------------------

test: ci

ci: | $(BUILD)
	scripts/ci_checks.sh

help:
	@echo "make test          landing checks (what CI runs)"
	@echo "make signoff       every level from a clean tree to GDS, then sign-off"
