# ============================================================================
# tools.mk
# Tool commands for synthesis, layout and pictures
# ============================================================================

# Synthesis: gatesyn runs tools/synth.tcl with the SYNTH_* variables of
# flow/flow.mk in its environment.
SYNTH_EXE      ?= gatesyn
SYNTH_SCRIPT   := $(ROOT)/tools/synth.tcl
SYNTH_RUN       = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_VERSION  := $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1)

# The constraints source /opt/signoff/sdc.tcl, so the synthesis run may read there
SYNTH_SDC_DIR  ?= /opt/signoff

# Place and route: laypnr stands in for openroad in the OpenROAD flow
# scripts, with the same command line and Tcl.
PNR_EXE        ?= /usr/local/bin/laypnr
PNR_VERSION    := $(shell $(PNR_EXE) -version 2>/dev/null | head -1)

# Pictures: laypnr draws none, so openroad's GUI renders a DEF offscreen
VIEW_EXE       ?= openroad
