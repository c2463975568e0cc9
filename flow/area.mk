# ============================================================================
# area.mk
# Standard-cell area of rim_beam by class
# ============================================================================

# Included after flow/flow.mk and flow/backend.mk. The target reads a final
# layout already built and never rebuilds it. AREA_LAYOUT holds
# 6_final.odb and 6_final.def, and AREA_PARASITICS the sign-off extraction
# per corner. Either can point at a frozen copy of the layout.

AREA_BUILD       ?= $(ROOT)/$(BUILD)/area
AREA_THREADS     ?= 4
AREA_PNR          = $(PNR_EXE) -threads $(AREA_THREADS) -no_splash -exit
AREA_LAYOUT      ?= $(rim_beam_BACK_RESULTS)
AREA_PARASITICS  ?= $(ROOT)/$(BUILD)/signoff/rim_beam_full/parasitics
AREA_SDC         ?= $(ROOT)/sdc/rim_beam_func.sdc

AREA_MACRO       := $(firstword $(rim_beam_MACROS))
AREA_LEFS        := $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $(FLOW_PLATFORM)/lef/$(AREA_MACRO).lef
AREA_LIB_fast    := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(FLOW_PLATFORM)/lib/$(AREA_MACRO)_fast_1p32V_m55C.lib
AREA_LIB_slow    := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(FLOW_PLATFORM)/lib/$(AREA_MACRO)_slow_1p08V_125C.lib
AREA_SPEF_fast   := $(AREA_PARASITICS)/fast_1p32V_m40C.spef
AREA_SPEF_slow   := $(AREA_PARASITICS)/slow_1p08V_125C.spef

# Tie loads move to another tie within this distance (um). Half of the
# present loads lie within 17 um of their tie and nine in ten within 34 um.
AREA_TIE_DISTANCE ?= 30

.PHONY: area-classes-rim_beam area-classes-selftest

# ----------------------------------------------------------------------------
# Classes of the final layout
# ----------------------------------------------------------------------------

area-classes-rim_beam:
	@for file in $(AREA_LAYOUT)/6_final.odb $(AREA_LAYOUT)/6_final.def $(AREA_LEFS) \
	             $(AREA_LIB_fast) $(AREA_LIB_slow) $(AREA_SPEF_fast) $(AREA_SPEF_slow) $(AREA_SDC); do \
	    [ -f $$file ] || { echo "area-classes: $$file not found"; exit 1; }; \
	done
	rm -rf $(AREA_BUILD)/rim_beam
	mkdir -p $(AREA_BUILD)/rim_beam
	cd $(AREA_BUILD)/rim_beam && md5sum $(AREA_LAYOUT)/6_final.odb $(AREA_LAYOUT)/6_final.def \
	    $(AREA_SPEF_fast) $(AREA_SPEF_slow) > inputs.md5
	$(PYTHON) $(FLOW_COMMON)/utilization.py --level rim_beam --def $(AREA_LAYOUT)/6_final.def \
	    --lef $(AREA_LEFS) $(rim_beam_UTILIZATION_ARGS) --measure-only \
	    --out $(AREA_BUILD)/rim_beam/utilization.json > $(AREA_BUILD)/rim_beam/utilization.log
	AREA_DATABASE=$(AREA_LAYOUT)/6_final.odb AREA_CELLS=$(AREA_BUILD)/rim_beam/cells.tsv \
	    $(AREA_PNR) $(FLOW_COMMON)/area_classes.tcl > $(AREA_BUILD)/rim_beam/cells.log 2>&1
	AREA_DATABASE=$(AREA_LAYOUT)/6_final.odb AREA_LIBERTY="$(AREA_LIB_fast)" AREA_SDC=$(AREA_SDC) \
	    AREA_SPEF=$(AREA_SPEF_fast) AREA_CHECK=min AREA_TIMING=$(AREA_BUILD)/rim_beam/sram_fast_min.tsv \
	    $(AREA_PNR) $(FLOW_COMMON)/area_classes.tcl > $(AREA_BUILD)/rim_beam/sram_fast_min.log 2>&1
	AREA_DATABASE=$(AREA_LAYOUT)/6_final.odb AREA_LIBERTY="$(AREA_LIB_slow)" AREA_SDC=$(AREA_SDC) \
	    AREA_SPEF=$(AREA_SPEF_slow) AREA_CHECK=min AREA_TIMING=$(AREA_BUILD)/rim_beam/sram_slow_min.tsv \
	    $(AREA_PNR) $(FLOW_COMMON)/area_classes.tcl > $(AREA_BUILD)/rim_beam/sram_slow_min.log 2>&1
	AREA_DATABASE=$(AREA_LAYOUT)/6_final.odb AREA_LIBERTY="$(AREA_LIB_slow)" AREA_SDC=$(AREA_SDC) \
	    AREA_SPEF=$(AREA_SPEF_slow) AREA_CHECK=max AREA_TIMING=$(AREA_BUILD)/rim_beam/sram_slow_max.tsv \
	    AREA_SLACK=$(AREA_BUILD)/rim_beam/slack_slow.tsv \
	    $(AREA_PNR) $(FLOW_COMMON)/area_classes.tcl > $(AREA_BUILD)/rim_beam/sram_slow_max.log 2>&1
	$(PYTHON) $(FLOW_COMMON)/area_classes.py --cells $(AREA_BUILD)/rim_beam/cells.tsv --lef $(AREA_LEFS) \
	    --utilization $(AREA_BUILD)/rim_beam/utilization.json --clock-ports $(rim_beam_CLOCK_PORTS) \
	    --sram-liberty $(lastword $(AREA_LIB_fast)) \
	    --sram-timing fast:min:$(AREA_BUILD)/rim_beam/sram_fast_min.tsv \
	                  slow:min:$(AREA_BUILD)/rim_beam/sram_slow_min.tsv \
	                  slow:max:$(AREA_BUILD)/rim_beam/sram_slow_max.tsv \
	    --slack $(AREA_BUILD)/rim_beam/slack_slow.tsv --tie-distance $(AREA_TIE_DISTANCE) \
	    --out $(AREA_BUILD)/rim_beam

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# The good case sums to its utilization report. Its copy without the hold
# cell sums short of it, and its copy with a repeated cell is refused.
AREA_CASES := $(ROOT)/tests/cases/area

area-classes-selftest:
	rm -rf $(AREA_BUILD)/selftest
	mkdir -p $(AREA_BUILD)/selftest
	grep -v 'hold1' $(AREA_CASES)/cells.tsv > $(AREA_BUILD)/selftest/cells_short.tsv
	cat $(AREA_CASES)/cells.tsv > $(AREA_BUILD)/selftest/cells_repeated.tsv
	grep -P '^I\t_1_\t' $(AREA_CASES)/cells.tsv >> $(AREA_BUILD)/selftest/cells_repeated.tsv
	$(PYTHON) $(FLOW_COMMON)/area_classes.py --cells $(AREA_CASES)/cells.tsv --lef $(AREA_CASES)/cells.lef \
	    --utilization $(AREA_CASES)/utilization.json --out $(AREA_BUILD)/selftest/good
	! $(PYTHON) $(FLOW_COMMON)/area_classes.py --cells $(AREA_BUILD)/selftest/cells_short.tsv \
	    --lef $(AREA_CASES)/cells.lef --utilization $(AREA_CASES)/utilization.json \
	    --out $(AREA_BUILD)/selftest/short
	! $(PYTHON) $(FLOW_COMMON)/area_classes.py --cells $(AREA_BUILD)/selftest/cells_repeated.tsv \
	    --lef $(AREA_CASES)/cells.lef --utilization $(AREA_CASES)/utilization.json \
	    --out $(AREA_BUILD)/selftest/repeated
