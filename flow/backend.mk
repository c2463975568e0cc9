# ============================================================================
# backend.mk
# Clock tree, routing, final, views and sign-off targets per level
# ============================================================================

# Included after flow/flow.mk, whose level variables it reads. Every stage
# runs in a work folder of its own under build/backend, from a copy of the
# level's placed database, so that placement can run again beside it.

BACKEND_LEVELS   ?= rim_beam rim_top
BACKEND_BUILD    := $(ROOT)/$(BUILD)/backend

# Each stage's setup margin is a level's own (LEVEL_CTS_SETUP_MARGIN and
# LEVEL_GRT_SETUP_MARGIN in its .mk, ns at the slow corner). The repairs
# after the tree and after global routing aim at their margins and are
# gated there unless the level sets LEVEL_CTS_SETUP_GATE or
# LEVEL_GRT_SETUP_GATE, and global routing must end without overflow
# before detailed routing starts.

# Detailed routing that has not converged by then is stopped (s)
DRT_TIME_LIMIT   ?= 5400

# Setup slack that the ECO on the routed database aims for (ns), about
# what sign-off's 12% higher slow-corner wire capacitance costs long nets
ECO_SETUP_MARGIN ?= 0.30

BACKEND_CORNERS  := slow typ fast

# The picture is drawn by KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Clock pin slew allowed at sign-off's typical corner (ns), on top of the
# constraints' and libraries' own limits
CLOCK_SLEW_LIMITS ?= typ=0.150
# Settings of backend_settings.mk given on make's command line reach the
# flow through the environment, so their values join the stamps
BACKEND_OVERRIDES = $(foreach name,CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_MAX_SINK_SLEW HOLD_SLACK_MARGIN \
                      CTS_SETUP_MARGIN GRT_SETUP_MARGIN \
                      ROUTING_LAYER_ADJUSTMENT BACKEND_MACRO_HALO MATCH_CELL_FOOTPRINT,$(name)=$($(name)))

BACKEND_CTS_SCRIPTS   := $(addprefix $(FLOW_COMMON)/,backend_settings.mk backend_tracks.tcl backend_macro_rows.tcl backend_pre_cts.tcl \
                           backend_post_cts.tcl backend_figures.tcl layer_rc.tcl sram_clock.tcl long_net_drivers.tcl recovery_margin.tcl) \
                         $(BACKEND_TOOL_TCL) $(BACKEND_TOOL_MK)
BACKEND_GRT_SCRIPTS   := $(addprefix $(FLOW_COMMON)/,backend_settings.mk backend_fastroute.tcl backend_pre_grt.tcl backend_post_grt.tcl \
                           backend_figures.tcl layer_rc.tcl long_net_drivers.tcl recovery_margin.tcl) \
                         $(BACKEND_TOOL_TCL)
BACKEND_ROUTE_SCRIPTS := $(FLOW_COMMON)/backend_settings.mk
BACKEND_ECO_SCRIPTS   := $(addprefix $(FLOW_COMMON)/,backend_settings.mk backend_eco.tcl backend_figures.tcl tie_share.tcl) \
                         $(ECO_TOOL_TCL)
BACKEND_FINAL_SCRIPTS := $(addprefix $(FLOW_COMMON)/,backend_settings.mk backend_post_final.tcl backend_figures.tcl)

# $(1) is the level
define backend_level

$(1)_BACK         := $(BACKEND_BUILD)/$(1)
$(1)_CTS_SETUP_GATE ?= $$($(1)_CTS_SETUP_MARGIN)
$(1)_GRT_SETUP_GATE ?= $$($(1)_GRT_SETUP_MARGIN)
# Hold repair by stage, a level's own: the margin after the tree (ns, or
# none for no hold repair there), delay cells in the repair after global
# routing (1) or buffers alone (0), the margin on the routed database, and
# delay cells in the routed repair (1) or buffers alone (0).
# By default each repair is at HOLD_SLACK_MARGIN, in the flow's stock
# order, as the partition keeps it; the top sets its own (rim_top.mk). The
# arrangements were tried in runs BH1 to BH5 and TH1 to TH11 (record "Runs
# BH1 to BH5 and TH1 to TH11: hold by stage").
$(1)_CTS_HOLD_MARGIN      ?= $$(call stage_hold_margin,$(1))
$(1)_GRT_HOLD_DELAY_CELLS ?= 0
$(1)_ECO_HOLD_MARGIN      ?= $$(call stage_hold_margin,$(1))
$(1)_ECO_HOLD_DELAY_CELLS ?= 0
$(1)_BACK_STAMPS  := $(BACKEND_BUILD)/$(1)/stamps
$(1)_BACK_RESULTS := $(BACKEND_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
$(1)_BACK_LOGS    := $(BACKEND_BUILD)/$(1)/orfs/logs/ihp-sg13g2/$(1)/base
$(1)_BACK_VIEWS   := $(BACKEND_BUILD)/$(1)/views
$(1)_BACK_SETUP   := $(ROOT)/flow/$(1)/config.mk $(ROOT)/flow/$(1)/config_backend.mk $(ROOT)/flow/$(1)/layer_rc.csv

$(1)_BACK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/$(1)/config_backend.mk \
    WORK_HOME=$(BACKEND_BUILD)/$(1)/orfs \
    PLATFORM_DIR=$(FLOW_PLATFORM) \
    FLOW_ROOT=$(FLOW_ROOT) FLOW_COMMON=$(FLOW_COMMON) FLOW_LEVEL_BUILD=$(FLOW_BUILD)/$(1) \
    BACKEND_BUILD=$(BACKEND_BUILD)/$(1) BACKEND_SDC=$(ROOT)/$$($(1)_SDC) \
    BACKEND_TOOL_TCL=$(BACKEND_TOOL_TCL) BACKEND_TOOL_MK=$(BACKEND_TOOL_MK) ECO_TOOL_TCL=$(ECO_TOOL_TCL) \
    CTS_SETUP_MARGIN=$$($(1)_CTS_SETUP_MARGIN) GRT_SETUP_MARGIN=$$($(1)_GRT_SETUP_MARGIN) \
    CTS_HOLD_MARGIN=$$($(1)_CTS_HOLD_MARGIN) ECO_HOLD_MARGIN=$$($(1)_ECO_HOLD_MARGIN) \
    GRT_HOLD_DELAY_CELLS=$$($(1)_GRT_HOLD_DELAY_CELLS) ECO_HOLD_DELAY_CELLS=$$($(1)_ECO_HOLD_DELAY_CELLS) \
    SRAM_CLOCK_LEVEL=$$($(1)_SRAM_CLOCK_LEVEL) MATCH_CELL_FOOTPRINT=$(MATCH_CELL_FOOTPRINT) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS)

$(1)_BACK_CLOCKS = env PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_COMMON=$(FLOW_COMMON) LEVEL_MACROS="$$($(1)_MACROS)" \
    $(PYTHON) $(FLOW_COMMON)/clock_report.py --level $(1) --root $(ROOT) \
    --modes $$($(1)_SDC_MODES) --corners $(BACKEND_CORNERS) --clock-slew $(CLOCK_SLEW_LIMITS) \
    --pnr "$(PNR_EXE) -threads $(FLOW_THREADS) -no_splash -exit"

.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) views-$(1)-routed signoff-$(1) \
        clocks-$(1)-cts clocks-$(1)-routed image-$(1)-routed utilization-$(1)

# Clock tree, from a copy of the placed database and of the netlist that
# it was placed from, which sign-off compares with the final netlist
cts-$(1): place-$(1)
	$(STAMP) --stamp $$($(1)_BACK_STAMPS)/cts.stamp --log $$($(1)_BACK)/cts.log \
	    --input $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc $$($(1)_RESULTS)/1_2_yosys.v \
	            $(ROOT)/$$($(1)_SDC) \
	            $$($(1)_BACK_SETUP) $(BACKEND_CTS_SCRIPTS) $$($(1)_CTS_INPUTS) \
	    --value "$(PNR_VERSION)" "$(FLOW_THREADS)" "$(BACKEND_OVERRIDES)" "$$($(1)_CTS_SETUP_MARGIN)" "$$($(1)_GRT_SETUP_MARGIN)" "$$($(1)_SRAM_CLOCK_LEVEL)" \
	            "$$($(1)_CTS_HOLD_MARGIN)" "$$($(1)_ECO_HOLD_MARGIN)" "$$($(1)_GRT_HOLD_DELAY_CELLS)" \
	    --output $$($(1)_BACK_RESULTS)/4_cts.odb $$($(1)_BACK)/figures_cts.json \
	    -- bash -c 'set -e; \
	        mkdir -p $$($(1)_BACK_RESULTS); \
	        rm -f $$($(1)_BACK_RESULTS)/[1-6]_* $$($(1)_BACK)/figures_*.json; \
	        cp $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc $$($(1)_RESULTS)/1_2_yosys.v \
	           $$($(1)_BACK_RESULTS)/; \
	        $$($(1)_BACK_ORFS) do-cts'
	$(PYTHON) $(FLOW_COMMON)/route_gate.py --figures $$($(1)_BACK)/figures_cts.json --stage cts \
	    --corner slow --setup-floor $$($(1)_CTS_SETUP_GATE)

# Global routing, antenna repair and the judgement of its result
grt-$(1): cts-$(1)
	$(STAMP) --stamp $$($(1)_BACK_STAMPS)/grt.stamp --log $$($(1)_BACK)/grt.log \
	    --input $$($(1)_BACK_STAMPS)/cts.stamp $$($(1)_BACK_SETUP) $(BACKEND_GRT_SCRIPTS) \
	    --value "$(PNR_VERSION)" "$(FLOW_THREADS)" "$(BACKEND_OVERRIDES)" "$$($(1)_GRT_SETUP_MARGIN)" \
	    --output $$($(1)_BACK_RESULTS)/5_1_grt.odb $$($(1)_BACK)/figures_grt.json \
	    -- bash -c 'set -e; \
	        rm -f $$($(1)_BACK_RESULTS)/[5-6]_* $$($(1)_BACK)/figures_grt.json; \
	        $$($(1)_BACK_ORFS) do-grt'
	$(PYTHON) $(FLOW_COMMON)/route_gate.py --figures $$($(1)_BACK)/figures_grt.json \
	    --log $$($(1)_BACK_LOGS)/5_1_grt.log --corner slow --setup-floor $$($(1)_GRT_SETUP_GATE)

# Detailed routing, kept aside as 5_2_route_drt.odb for the ECO stage
route-$(1): grt-$(1)
	$(STAMP) --stamp $$($(1)_BACK_STAMPS)/route.stamp --log $$($(1)_BACK)/route.log \
	    --input $$($(1)_BACK_STAMPS)/grt.stamp $$($(1)_BACK_SETUP) $(BACKEND_ROUTE_SCRIPTS) \
	    --value "$(PNR_VERSION)" "$(FLOW_THREADS)" "$(PNR_ROUTE_ARGS)" \
	    --output $$($(1)_BACK_RESULTS)/5_2_route_drt.odb \
	    -- bash -c 'set -e; \
	        rm -f $$($(1)_BACK_RESULTS)/5_2_* $$($(1)_BACK_RESULTS)/5_3_* $$($(1)_BACK_RESULTS)/5_route* $$($(1)_BACK_RESULTS)/6_*; \
	        $$($(1)_BACK_ORFS) \
	            DETAILED_ROUTE_ARGS="$(PNR_ROUTE_ARGS) -verbose 1" do-5_2_route; \
	        mv $$($(1)_BACK_RESULTS)/5_2_route.odb $$($(1)_BACK_RESULTS)/5_2_route_drt.odb'

# Repair on extracted parasitics, then fill cells
eco-$(1): route-$(1)
	$(STAMP) --stamp $$($(1)_BACK_STAMPS)/eco.stamp --log $$($(1)_BACK)/eco.log \
	    --input $$($(1)_BACK_STAMPS)/route.stamp $$($(1)_BACK_SETUP) $(BACKEND_ECO_SCRIPTS) \
	    --value "$(PNR_VERSION)" "$(FLOW_THREADS)" "$(ECO_SETUP_MARGIN)" "$$($(1)_ECO_HOLD_DELAY_CELLS)" \
	    --output $$($(1)_BACK_RESULTS)/5_route.odb $$($(1)_BACK)/figures_eco.json \
	    -- bash -c 'set -e; \
	        rm -f $$($(1)_BACK_RESULTS)/5_2_route.odb $$($(1)_BACK_RESULTS)/5_3_* $$($(1)_BACK_RESULTS)/5_route* $$($(1)_BACK_RESULTS)/6_*; \
	        $$($(1)_BACK_ORFS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	            RUN_SCRIPT=$(FLOW_COMMON)/backend_eco.tcl RUN_LOG_NAME_STEM=5_2_eco run; \
	        $$($(1)_BACK_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc'

# Metal fill, final database, DEF and netlist, then the GDS with the SRAMs
final-$(1): eco-$(1)
	$(STAMP) --stamp $$($(1)_BACK_STAMPS)/final.stamp --log $$($(1)_BACK)/final.log \
	    --input $$($(1)_BACK_STAMPS)/eco.stamp $$($(1)_BACK_SETUP) $(BACKEND_FINAL_SCRIPTS) $$($(1)_FINAL_INPUTS) \
	    --value "$(PNR_VERSION)" "$(FLOW_THREADS)" "$$($(1)_FINAL_SETTINGS)" \
	    --output $$(addprefix $$($(1)_BACK_RESULTS)/6_final.,odb def v sdc spef gds) $$($(1)_BACK)/figures_final.json \
	    -- bash -c 'set -e; \
	        rm -f $$($(1)_BACK_RESULTS)/6_*; \
	        $$($(1)_BACK_ORFS) $$($(1)_FINAL_SETTINGS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report; \
	        $$($(1)_BACK_ORFS) do-gds'

# Every corner's extraction of the routed layout by the sign-off command's
# timing step, whose verdict signoff-LEVEL gives. The timing views read it,
# since the flow's own extraction is of one corner and put the partition's
# port arcs up to 0.2 ns off sign-off's.
$(1)_BACK_EXTRACTION := $(ROOT)/$(BUILD)/signoff/$(1)_extraction
$(1)_BACK_SPEF        = $$($(1)_BACK_EXTRACTION)/parasitics/$$(VIEW_CELLS_$$(1):sg13g2_stdcell_%=%).spef

extraction-$(1): final-$(1) $$($(1)_EXTRACTION_NEEDS)
	$(STAMP) --stamp $$($(1)_BACK_STAMPS)/extraction.stamp --log $$($(1)_BACK)/extraction.log \
	    --input $$($(1)_BACK_STAMPS)/final.stamp $(ROOT)/signoff/$(1).toml $(ROOT)/signoff/$(1).limits.toml \
	        $$($(1)_EXTRACTION_INPUTS) \
	    --value "$(FLOW_THREADS)" \
	    --output $$(foreach corner,$(BACKEND_CORNERS),$$(call $(1)_BACK_SPEF,$$(corner))) \
	    -- bash -c 'cd $(ROOT); signoff run signoff/$(1).toml --only timing -j $(FLOW_THREADS) \
	        --out $$($(1)_BACK_EXTRACTION) || echo "extraction-$(1): the timing verdict is left to signoff-$(1)"'

# LEF and each corner's Liberty from the routed database with that
# corner's extraction, one corner a session, from an SDC without the
# driving cells
views-$(1)-routed: extraction-$(1)
	$(STAMP) --stamp $$($(1)_BACK_STAMPS)/views.stamp --log $$($(1)_BACK)/views.log \
	    --input $$($(1)_BACK_STAMPS)/final.stamp $$($(1)_BACK_STAMPS)/extraction.stamp \
	    --value "$(PNR_VERSION)" "$(BACKEND_CORNERS)" \
	    --output $$($(1)_BACK_VIEWS)/$(1).lef $$(foreach corner,$(BACKEND_CORNERS),$$($(1)_BACK_VIEWS)/$(1)_$$(corner).lib) \
	    -- bash -c 'set -e; \
	        work=$$($(1)_BACK)/views_orfs; run=$$$$work/results/ihp-sg13g2/$(1)/base; \
	        rm -rf $$$$work $$($(1)_BACK_VIEWS).new; mkdir -p $$$$run $$($(1)_BACK_VIEWS).new; \
	        cp $$($(1)_BACK_RESULTS)/6_final.odb $$$$run/; \
	        grep -v "^ *set_driving_cell" $$($(1)_BACK_RESULTS)/6_final.sdc > $$$$run/6_final.sdc; \
	        $$(foreach corner,$(BACKEND_CORNERS), \
	            cp $$(call $(1)_BACK_SPEF,$$(corner)) $$$$run/6_final.spef; \
	            $$($(1)_BACK_ORFS) WORK_HOME=$$$$work CORNERS=$$(corner) do-generate_abstract; \
	            cp $$$$run/$(1)_$$(corner).lib $$($(1)_BACK_VIEWS).new/;) \
	        cp $$$$run/$(1).lef $$($(1)_BACK_VIEWS).new/; \
	        rm -rf $$($(1)_BACK_VIEWS); mv $$($(1)_BACK_VIEWS).new $$($(1)_BACK_VIEWS)'

# Clock tree per corner and mode, after the tree on estimated wires and on
# the routed database with its extracted parasitics
clocks-$(1)-cts: cts-$(1)
	$$($(1)_BACK_CLOCKS) --stage cts --odb $$($(1)_BACK_RESULTS)/4_cts.odb --out $$($(1)_BACK)/clocks_cts

clocks-$(1)-routed: final-$(1)
	$$($(1)_BACK_CLOCKS) --stage routed --odb $$($(1)_BACK_RESULTS)/6_final.odb \
	    --spef $$($(1)_BACK_RESULTS)/6_final.spef --out $$($(1)_BACK)/clocks_routed

# Picture of the routed layout
image-$(1)-routed: final-$(1)
	$(KLAYOUT_PYTHON) $(FLOW_COMMON)/route_image.py --gds $$($(1)_BACK_RESULTS)/6_final.gds \
	    --output $(ROOT)/doc/images/$(1)_route.png

# Standard-cell and SRAM areas and utilization of the final layout, and the
# outline that the utilization target gives
utilization-$(1): final-$(1)
	$(PYTHON) $(FLOW_COMMON)/utilization.py --level $(1) --def $$($(1)_BACK_RESULTS)/6_final.def \
	    --lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef $$(foreach macro,$$($(1)_MACROS),$(FLOW_PLATFORM)/lef/$$(macro).lef) \
	        $$($(1)_UTILIZATION_LEFS) \
	    $$($(1)_UTILIZATION_ARGS) --out $$($(1)_BACK)/utilization.json

# Whole sign-off of the level on the final layout
signoff-$(1): final-$(1) clocks-$(1)-routed
	mkdir -p $(ROOT)/$(BUILD)/signoff
	signoff run signoff/$(1).toml -j $(FLOW_THREADS) $(SIGNOFF_ARGS) --out $(ROOT)/$(BUILD)/signoff/$(1)_full \
	    2>&1 | tee $(ROOT)/$(BUILD)/signoff/$(1)_full.log; exit $$$${PIPESTATUS[0]}

endef

# The top's tree and timing step read the partition's routed views
rim_top_CTS_INPUTS        = $(BACKEND_BUILD)/rim_beam/stamps/views.stamp
rim_top_EXTRACTION_NEEDS  = views-rim_beam-routed
rim_top_EXTRACTION_INPUTS = $(BACKEND_BUILD)/rim_beam/stamps/views.stamp

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_level,$(level))))

# The partition is held to its utilization target. The top has none of its
# own, and its outline at the target takes the partitions at theirs, from
# the partition's report, which utilization-rim_beam writes even when its
# check fails.
rim_beam_UTILIZATION_ARGS = --target 62 --tolerance 1.0

rim_top_UTILIZATION_LEFS  = $(rim_beam_BACK_VIEWS)/rim_beam.lef
rim_top_UTILIZATION_ARGS  = --target 62 --measure-only --partition-report $(rim_beam_BACK)/utilization.json

.PHONY: utilization-selftest

utilization-selftest: platform
	! $(PYTHON) $(FLOW_COMMON)/utilization.py --level dense --def $(ROOT)/tests/cases/utilization/dense.def \
	    --lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef --target 62 --out $(BACKEND_BUILD)/utilization_selftest.json
