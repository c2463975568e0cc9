# ============================================================================
# platform.mk
# Technology set-up held against the installed kit
# ============================================================================

# Included after flow/flow.mk and flow/backend.mk, whose platform, level
# and result variables it reads.

PLATFORM_CHECK_BUILD   ?= $(ROOT)/$(BUILD)/platform_check
PLATFORM_CHECK_CASES   := $(ROOT)/tests/cases/platform
PLATFORM_CHECK_CEILING ?= Metal5

# Liberty values that the set-up changes, each with its reason, in a list
# that the generator writes beside the set-up or copies with the cell lists
PLATFORM_CHANGES ?= $(wildcard $(FLOW_PLATFORM)/liberty_changes.txt $(FLOW_PLATFORM)/cells/liberty_changes.txt)

# Level settings, read ahead of the set-up as the flow reads them, the
# back end's track hook and the final layouts where they exist
PLATFORM_CHECK_CONFIGS ?= $(foreach level,$(FLOW_LEVELS),$(firstword \
                              $(wildcard $(ROOT)/flow/$(level)/config_backend.mk) $(ROOT)/flow/$(level)/config.mk))
PLATFORM_CHECK_TRACKS  ?= $(FLOW_COMMON)/backend_tracks.tcl
PLATFORM_CHECK_DEFS    ?= $(wildcard $(foreach level,$(BACKEND_LEVELS),$($(level)_BACK_RESULTS)/6_final.def))

PLATFORM_CHECK = $(PYTHON) $(FLOW_COMMON)/check_platform.py --platform $(FLOW_PLATFORM) \
    --flow-home $(FLOW_HOME) --pdk-root $(PDK_ROOT) --ceiling $(PLATFORM_CHECK_CEILING)

.PHONY: platform-check platform-selftest

# ----------------------------------------------------------------------------
# Generated set-up against the kit
# ----------------------------------------------------------------------------

platform-check: platform
	mkdir -p $(PLATFORM_CHECK_BUILD)
	$(PLATFORM_CHECK) --changes $(PLATFORM_CHANGES) \
	    --config $(PLATFORM_CHECK_CONFIGS) \
	    --define FLOW_ROOT=$(FLOW_ROOT) FLOW_COMMON=$(FLOW_COMMON) \
	             FLOW_LEVEL_BUILD=$(FLOW_BUILD)/level BACKEND_BUILD=$(BACKEND_BUILD)/level \
	    --tracks $(PLATFORM_CHECK_TRACKS) --defs $(PLATFORM_CHECK_DEFS) \
	    --report $(PLATFORM_CHECK_BUILD)/platform_check.txt

# ----------------------------------------------------------------------------
# Known bad set-ups
# ----------------------------------------------------------------------------

# Each case edits a copy of the generated set-up and must fail on exactly
# the faults in its expected.txt, beyond those of the unedited copy
platform-selftest: platform
	mkdir -p $(PLATFORM_CHECK_BUILD)
	$(PLATFORM_CHECK) --selftest $(PLATFORM_CHECK_CASES) --work $(PLATFORM_CHECK_BUILD)/selftest
