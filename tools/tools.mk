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

# laypnr hooks of the back end: its settings from the clock tree on, its
# options in the back end's make run and its repair of the routed design
BACKEND_TOOL_TCL ?= $(ROOT)/tools/pnr_backend.tcl
BACKEND_TOOL_MK  ?= $(ROOT)/tools/pnr_backend.mk
ECO_TOOL_TCL     ?= $(ROOT)/tools/pnr_eco.tcl

# Detailed routing stops after DRT_TIME_LIMIT (flow/backend.mk), an option
# that laypnr alone has
PNR_ROUTE_ARGS  = -droute_time_limit $(DRT_TIME_LIMIT)

# Warning texts of laypnr's timer that the flat timing sorts by kind
FLAT_TOOL_TCL  ?= $(ROOT)/tools/pnr_messages.tcl

# Pictures: laypnr draws none, so openroad's GUI renders a DEF offscreen
VIEW_EXE       ?= openroad
