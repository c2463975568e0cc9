# ============================================================================
# backend.mk
# Clock tree, routing, final, views and sign-off targets per level
# ============================================================================

# Included after flow/flow.mk, whose level variables it reads. Every stage
# runs in a work folder of its own under build/backend, from a copy of the
# level's placed database, so that placement can run again beside it.

BACKEND_LEVELS   ?= rim_beam
BACKEND_BUILD    := $(ROOT)/$(BUILD)/backend
BACKEND_TOOL_TCL ?= $(ROOT)/tools/pnr_backend.tcl

# Global routing must end without overflow and with setup this near
# (ns, slow corner) before detailed routing starts
GRT_SETUP_FLOOR  ?= -0.20

# Detailed routing that has not converged by then is stopped (s)
DRT_TIME_LIMIT   ?= 5400

BACKEND_CORNERS  := slow typ fast
BACKEND_CTS_SCRIPTS   := $(addprefix $(FLOW_COMMON)/,backend_settings.mk backend_tracks.tcl backend_pre_cts.tcl \
                           backend_post_cts.tcl backend_figures.tcl layer_rc.tcl layer_rc.csv) \
                         $(BACKEND_TOOL_TCL)
BACKEND_GRT_SCRIPTS   := $(addprefix $(FLOW_COMMON)/,backend_settings.mk backend_fastroute.tcl backend_post_grt.tcl \
                           backend_figures.tcl layer_rc.tcl layer_rc.csv) \
                         $(BACKEND_TOOL_TCL)
BACKEND_ROUTE_SCRIPTS := $(FLOW_COMMON)/backend_settings.mk

# $(1) is the level
define backend_level

$(1)_BACK         := $(BACKEND_BUILD)/$(1)
$(1)_BACK_STAMPS  := $(BACKEND_BUILD)/$(1)/stamps
$(1)_BACK_RESULTS := $(BACKEND_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
$(1)_BACK_LOGS    := $(BACKEND_BUILD)/$(1)/orfs/logs/ihp-sg13g2/$(1)/base
$(1)_BACK_VIEWS   := $(BACKEND_BUILD)/$(1)/views
$(1)_BACK_SETUP   := $(ROOT)/flow/$(1)/config.mk $(ROOT)/flow/$(1)/config_backend.mk

$(1)_BACK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/$(1)/config_backend.mk \
    WORK_HOME=$(BACKEND_BUILD)/$(1)/orfs \
    PLATFORM_DIR=$(FLOW_PLATFORM) \
    FLOW_ROOT=$(FLOW_ROOT) FLOW_COMMON=$(FLOW_COMMON) FLOW_LEVEL_BUILD=$(FLOW_BUILD)/$(1) \
    BACKEND_BUILD=$(BACKEND_BUILD)/$(1) BACKEND_SDC=$(ROOT)/$$($(1)_SDC) \
    BACKEND_TOOL_TCL=$(BACKEND_TOOL_TCL) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)

$(1)_BACK_PNR = env PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_ROOT=$(FLOW_ROOT) FLOW_COMMON=$(FLOW_COMMON) \
    LEVEL=$(1) LEVEL_LEFS="$$($(1)_LEFS)" LEVEL_MACROS="$$($(1)_MACROS)" \
    $(PNR_EXE) -threads $(FLOW_THREADS) -no_splash -exit

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1) views-$(1)-routed signoff-$(1) \
        clocks-$(1)-cts clocks-$(1)-routed image-$(1)-routed

# Clock tree, from a copy of the placed database
cts-$(1): place-$(1)
	$(STAMP) --stamp $$($(1)_BACK_STAMPS)/cts.stamp --log $$($(1)_BACK)/cts.log \
	    --input $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc $(ROOT)/$$($(1)_SDC) \
	            $$($(1)_BACK_SETUP) $(BACKEND_CTS_SCRIPTS) \
	    --value "$(PNR_VERSION)" "$(FLOW_THREADS)" \
	    --output $$($(1)_BACK_RESULTS)/4_cts.odb $$($(1)_BACK)/figures_cts.json \
	    -- bash -c 'set -e; \
	        mkdir -p $$($(1)_BACK_RESULTS); \
	        rm -f $$($(1)_BACK_RESULTS)/[3-6]_* $$($(1)_BACK)/figures_*.json; \
	        cp $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc $$($(1)_BACK_RESULTS)/; \
	        $$($(1)_BACK_ORFS) do-cts'

# Global routing, antenna repair and the judgement of its result
grt-$(1): cts-$(1)
	$(STAMP) --stamp $$($(1)_BACK_STAMPS)/grt.stamp --log $$($(1)_BACK)/grt.log \
	    --input $$($(1)_BACK_STAMPS)/cts.stamp $$($(1)_BACK_SETUP) $(BACKEND_GRT_SCRIPTS) \
	    --value "$(PNR_VERSION)" "$(FLOW_THREADS)" \
	    --output $$($(1)_BACK_RESULTS)/5_1_grt.odb $$($(1)_BACK)/figures_grt.json \
	    -- bash -c 'set -e; \
	        rm -f $$($(1)_BACK_RESULTS)/[5-6]_* $$($(1)_BACK)/figures_grt.json; \
	        $$($(1)_BACK_ORFS) do-grt'
	$(PYTHON) $(FLOW_COMMON)/route_gate.py --figures $$($(1)_BACK)/figures_grt.json \
	    --log $$($(1)_BACK_LOGS)/5_1_grt.log --corner slow --setup-floor $(GRT_SETUP_FLOOR)

# Detailed routing and fill cells
route-$(1): grt-$(1)
	$(STAMP) --stamp $$($(1)_BACK_STAMPS)/route.stamp --log $$($(1)_BACK)/route.log \
	    --input $$($(1)_BACK_STAMPS)/grt.stamp $$($(1)_BACK_SETUP) $(BACKEND_ROUTE_SCRIPTS) \
	    --value "$(PNR_VERSION)" "$(FLOW_THREADS)" "$(DRT_TIME_LIMIT)" \
	    --output $$($(1)_BACK_RESULTS)/5_route.odb \
	    -- bash -c 'set -e; \
	        rm -f $$($(1)_BACK_RESULTS)/5_2_* $$($(1)_BACK_RESULTS)/5_3_* $$($(1)_BACK_RESULTS)/5_route* $$($(1)_BACK_RESULTS)/6_*; \
	        $$($(1)_BACK_ORFS) \
	            DETAILED_ROUTE_ARGS="-droute_time_limit $(DRT_TIME_LIMIT) -verbose 1" \
	            do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc'

# Metal fill, final database, DEF and netlist, then the GDS with the SRAMs
final-$(1): route-$(1)
	$(STAMP) --stamp $$($(1)_BACK_STAMPS)/final.stamp --log $$($(1)_BACK)/final.log \
	    --input $$($(1)_BACK_STAMPS)/route.stamp $$($(1)_BACK_SETUP) $(BACKEND_ROUTE_SCRIPTS) \
	    --value "$(PNR_VERSION)" "$(FLOW_THREADS)" \
	    --output $$(addprefix $$($(1)_BACK_RESULTS)/6_final.,odb def v sdc gds) \
	    -- bash -c 'set -e; \
	        rm -f $$($(1)_BACK_RESULTS)/6_*; \
	        $$($(1)_BACK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report; \
	        $$($(1)_BACK_ORFS) do-gds'

# LEF and each corner's Liberty from the routed database, one corner a
# session, from an SDC without the driving cells
views-$(1)-routed: final-$(1)
	$(STAMP) --stamp $$($(1)_BACK_STAMPS)/views.stamp --log $$($(1)_BACK)/views.log \
	    --input $$($(1)_BACK_STAMPS)/final.stamp \
	    --value "$(PNR_VERSION)" "$(BACKEND_CORNERS)" \
	    --output $$($(1)_BACK_VIEWS)/$(1).lef $$(foreach corner,$(BACKEND_CORNERS),$$($(1)_BACK_VIEWS)/$(1)_$$(corner).lib) \
	    -- bash -c 'set -e; \
	        work=$$($(1)_BACK)/views_orfs; run=$$$$work/results/ihp-sg13g2/$(1)/base; \
	        rm -rf $$$$work $$($(1)_BACK_VIEWS).new; mkdir -p $$$$run $$($(1)_BACK_VIEWS).new; \
	        cp $$($(1)_BACK_RESULTS)/6_final.odb $$($(1)_BACK_RESULTS)/6_final.spef $$$$run/; \
	        grep -v "^ *set_driving_cell" $$($(1)_BACK_RESULTS)/6_final.sdc > $$$$run/6_final.sdc; \
	        for corner in $(BACKEND_CORNERS); do \
	            $$($(1)_BACK_ORFS) WORK_HOME=$$$$work CORNERS=$$$$corner do-generate_abstract; \
	            cp $$$$run/$(1)_$$$$corner.lib $$($(1)_BACK_VIEWS).new/; \
	        done; \
	        cp $$$$run/$(1).lef $$($(1)_BACK_VIEWS).new/; \
	        rm -rf $$($(1)_BACK_VIEWS); mv $$($(1)_BACK_VIEWS).new $$($(1)_BACK_VIEWS)'

# Clock tree per corner and mode, after the tree and on the routed database
clocks-$(1)-cts: cts-$(1)
	$(PYTHON) $(FLOW_COMMON)/clock_report.py --level $(1) --stage cts \
	    --odb $$($(1)_BACK_RESULTS)/4_cts.odb --modes $$($(1)_SDC_MODES) --corners $(BACKEND_CORNERS) \
	    --pnr "$$($(1)_BACK_PNR)" --out $$($(1)_BACK)/clocks_cts

clocks-$(1)-routed: final-$(1)
	$(PYTHON) $(FLOW_COMMON)/clock_report.py --level $(1) --stage routed \
	    --odb $$($(1)_BACK_RESULTS)/6_final.odb --modes $$($(1)_SDC_MODES) --corners $(BACKEND_CORNERS) \
	    --pnr "$$($(1)_BACK_PNR)" --out $$($(1)_BACK)/clocks_routed

# Picture of the routed layout
image-$(1)-routed: final-$(1)
	env QT_QPA_PLATFORM=offscreen LEVEL_LEFS="$$($(1)_LEFS)" \
	    DEF_FILE=$$($(1)_BACK_RESULTS)/6_final.def IMAGE_FILE=$(ROOT)/doc/images/$(1)_route.png \
	    $(VIEW_EXE) -gui -no_splash -exit $(FLOW_COMMON)/route_image.tcl

# Whole sign-off of the level on the final layout
signoff-$(1): final-$(1) clocks-$(1)-routed
	mkdir -p $(ROOT)/$(BUILD)/signoff
	signoff run signoff/$(1).toml -j $(FLOW_THREADS) --out $(ROOT)/$(BUILD)/signoff/$(1)_full \
	    2>&1 | tee $(ROOT)/$(BUILD)/signoff/$(1)_full.log; exit $$$${PIPESTATUS[0]}

endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_level,$(level))))
