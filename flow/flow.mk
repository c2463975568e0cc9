# ============================================================================
# flow.mk
# Platform, synthesis, floorplan and placement targets per level
# ============================================================================

ROOT          ?= $(abspath .)
BUILD         ?= build
PYTHON        ?= python3
FLOW_HOME     ?= /opt/orfs/flow

# Every tool run is pinned to this thread count, so runs repeat exactly
FLOW_THREADS  ?= 6

# The platform lets a repair swap a cell only for one of the same width,
# so a weak driver of a long wire could be buffered but never sized up.
# The platform's setting overrides a level's, so it is given on the flow's
# command line.
MATCH_CELL_FOOTPRINT ?= 0

FLOW_ROOT     := $(ROOT)
FLOW_COMMON   := $(ROOT)/flow/common
FLOW_BUILD    := $(ROOT)/$(BUILD)/flow
FLOW_STAMPS   := $(FLOW_BUILD)/stamps
FLOW_PLATFORM := $(ROOT)/$(BUILD)/platform/ihp-sg13g2
STAMP         := $(PYTHON) $(FLOW_COMMON)/stamp.py

KIT_STDCELL   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
FLOW_SRAMS    := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CELL_LISTS    := $(sort $(wildcard $(ROOT)/flow/common/cells/*.txt))

FLOOR_SCRIPTS := $(addprefix $(ROOT)/flow/common/,size_die.tcl scan_swap.tcl edge_pins.tcl layer_rc.tcl)
PLACE_SCRIPTS := $(addprefix $(ROOT)/flow/common/,layer_rc.tcl report_timing.tcl region_adopt.tcl place_repair.tcl scan_stitch.tcl reset_tree.tcl tie_share.tcl clock_gate_latency.tcl clock_gate_place.tcl port_buffers.tcl long_net_drivers.tcl)

# Timing view corners: the cells' and the SRAMs' Liberty of each
VIEW_CORNERS      := slow typ fast
VIEW_CELLS_slow   := sg13g2_stdcell_slow_1p08V_125C
VIEW_CELLS_typ    := sg13g2_stdcell_typ_1p20V_25C
VIEW_CELLS_fast   := sg13g2_stdcell_fast_1p32V_m40C
VIEW_MACROS_slow  := slow_1p08V_125C
VIEW_MACROS_typ   := typ_1p20V_25C
VIEW_MACROS_fast  := fast_1p32V_m55C

.PHONY: platform check-floorplan-selftest check-clock-selftest

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

platform:
	$(STAMP) --stamp $(FLOW_STAMPS)/platform.stamp \
	    --input $(FLOW_COMMON)/make_platform.py $(CELL_LISTS) \
	            $(KIT_STDCELL)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	            $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --value "$(FLOW_SRAMS)" "$(FLOW_HOME)" \
	    --output $(FLOW_PLATFORM)/config.mk \
	    -- $(PYTHON) $(FLOW_COMMON)/make_platform.py --out $(FLOW_PLATFORM) \
	       --cells $(ROOT)/flow/common/cells --sram $(FLOW_SRAMS)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

include $(ROOT)/flow/rim_beam/rim_beam.mk
-include $(ROOT)/flow/rim_top/rim_top.mk

# $(1) is the level. A level's .mk gives LEVEL_RTL, _SDC, _SDC_MODES,
# _MACROS, _BLACKBOXES, _PARAMETERS and _CHECK_ARGS with the level's name
# in front, as rim_beam.mk does.
define flow_level

$(1)_BUILD   := $(FLOW_BUILD)/$(1)
$(1)_STAMPS  := $(FLOW_BUILD)/$(1)/stamps
$(1)_RESULTS := $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
$(1)_LOGS    := $(FLOW_BUILD)/$(1)/orfs/logs/ihp-sg13g2/$(1)/base
$(1)_REPORTS := $(FLOW_BUILD)/$(1)/orfs/reports/ihp-sg13g2/$(1)/base

# Early latency at the hard blocks' clock pins before the tree (ns), where
# the level sets LEVEL_BLOCK_CLOCK_LATENCY
$(1)_BLOCK_LATENCY_ENV = $$(if $$(filter-out 0,$$(or $$($(1)_BLOCK_CLOCK_LATENCY),0)), \
    BLOCK_CLOCK_LATENCY=$$($(1)_BLOCK_CLOCK_LATENCY) BLOCK_CELLS="$$($(1)_BLACKBOXES)" \
    BLOCK_CLOCK_PORTS="$$(sort $$(foreach block,$$($(1)_BLACKBOXES),$$($$(block)_CLOCK_PORTS)))")
$(1)_NETLIST := $(FLOW_BUILD)/$(1)/synth/$(1).v
$(1)_SETUP   := $(ROOT)/flow/$(1)/config.mk $(ROOT)/flow/$(1)/layer_rc.csv $(wildcard $(ROOT)/flow/$(1)/*.tcl)
$(1)_LEFS    := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
                $$(foreach macro,$$($(1)_MACROS),$(FLOW_PLATFORM)/lef/$$(macro).lef)

$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
    PLATFORM_DIR=$(FLOW_PLATFORM) \
    FLOW_ROOT=$(FLOW_ROOT) FLOW_COMMON=$(FLOW_COMMON) FLOW_LEVEL_BUILD=$(FLOW_BUILD)/$(1) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) MATCH_CELL_FOOTPRINT=$(MATCH_CELL_FOOTPRINT) \
    CLOCK_GATE_LATENCY=$$($(1)_CLOCK_GATE_LATENCY) PLACE_SETUP_MARGIN=$$($(1)_PLACE_SETUP_MARGIN) \
    CLOCK_GATE_PLACE=$$(or $$($(1)_CLOCK_GATE_PLACE),0) $$($(1)_BLOCK_LATENCY_ENV)

# Layout steps outside the stock flow run in the same tool
$(1)_PNR = env PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_ROOT=$(FLOW_ROOT) FLOW_COMMON=$(FLOW_COMMON) \
    CLOCK_GATE_LATENCY=$$($(1)_CLOCK_GATE_LATENCY) $$($(1)_BLOCK_LATENCY_ENV) \
    LEVEL=$(1) LEVEL_RESULTS=$$($(1)_RESULTS) LEVEL_BUILD=$(FLOW_BUILD)/$(1) \
    LEVEL_LEFS="$$($(1)_LEFS)" LEVEL_MACROS="$$($(1)_MACROS)" \
    LEVEL_SDC_MODES="$$($(1)_SDC_MODES)" \
    $(PNR_EXE) -threads $(FLOW_THREADS) -no_splash -exit

.PHONY: synth-$(1) floorplan-$(1) place-$(1) place-gate-$(1) image-$(1) check-floorplan-$(1) early-$(1) \
        views-$(1) check-clock-$(1)

# Synthesis
synth-$(1): platform
	$(STAMP) --stamp $$($(1)_STAMPS)/synth.stamp --log $$($(1)_BUILD)/synth/synth.log \
	    --input $$($(1)_RTL) $(ROOT)/$$($(1)_SDC) $(SYNTH_SCRIPT) $(CELL_LISTS) $(FLOW_STAMPS)/platform.stamp \
	    --value "$(SYNTH_VERSION)" "$$($(1)_PARAMETERS)" "$$($(1)_BLACKBOXES)" "$(FLOW_THREADS)" \
	    --output $$($(1)_NETLIST) \
	    -- env SYNTH_TOP=$(1) \
	           SYNTH_OUT_DIR=$$($(1)_BUILD)/synth \
	           SYNTH_THREADS=$(FLOW_THREADS) \
	           SYNTH_EFFORT=medium \
	           "SYNTH_SOURCES=$$($(1)_RTL)" \
	           "SYNTH_BLACKBOXES=$$($(1)_BLACKBOXES)" \
	           "SYNTH_PARAMETERS=$$($(1)_PARAMETERS)" \
	           SYNTH_SDC=$(ROOT)/$$($(1)_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	           SYNTH_LIBERTY=$(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	           "SYNTH_MACRO_LIBERTY=$$(foreach macro,$$($(1)_MACROS),$(FLOW_PLATFORM)/lib/$$(macro)_slow_1p08V_125C.lib)" \
	           SYNTH_TECH_LEF=$(FLOW_PLATFORM)/lef/sg13g2_tech.lef \
	           "SYNTH_LEFS=$$(filter-out %tech.lef,$$($(1)_LEFS))" \
	           "SYNTH_DONT_USE=$$(shell cat $(FLOW_PLATFORM)/cells/latch.txt $(FLOW_PLATFORM)/cells/delay.txt | grep -v '^\#')" \
	           SYNTH_CLOCK_GATE=sg13g2_slgcp_1 \
	           $(SYNTH_RUN)
	$(PYTHON) $(FLOW_COMMON)/cell_count.py --netlist $$($(1)_NETLIST) --top $(1) \
	    --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --macros $$($(1)_MACROS) $$($(1)_BLACKBOXES) --parameters "$$($(1)_PARAMETERS)" \
	    --out $(FLOW_BUILD)/cellcount_$(1).txt

# Floorplan: netlist into the database, die, scan flops, pins, macros, grid
floorplan-$(1): synth-$(1)
	$(STAMP) --stamp $$($(1)_STAMPS)/floorplan.stamp \
	    --input $$($(1)_STAMPS)/synth.stamp $$($(1)_SETUP) $(FLOOR_SCRIPTS) \
	    --value "$(PNR_VERSION)" "$(FLOW_THREADS)" \
	    --output $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_RESULTS)/2_floorplan.def \
	    -- bash -c 'set -e; \
	        mkdir -p $$($(1)_RESULTS); \
	        rm -f $$($(1)_RESULTS)/[1-9]_*; \
	        cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v; \
	        cp $(ROOT)/$$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc; \
	        $$($(1)_ORFS) do-1_synth do-floorplan; \
	        ODB_FILE=$$($(1)_RESULTS)/2_floorplan.odb DEF_FILE=$$($(1)_RESULTS)/2_floorplan.def \
	            $$($(1)_PNR) $(FLOW_HOME)/scripts/write_def.tcl'

# Placement, its DEF and its timing
place-$(1): floorplan-$(1)
	$(STAMP) --stamp $$($(1)_STAMPS)/place.stamp \
	    --input $$($(1)_STAMPS)/floorplan.stamp $$($(1)_SETUP) $(PLACE_SCRIPTS) $$(foreach mode,$$($(1)_SDC_MODES),$(ROOT)/sdc/$(1)_$$(mode).sdc) \
	    --value "$(PNR_VERSION)" "$(FLOW_THREADS)" "$$($(1)_CLOCK_GATE_LATENCY)" "$$($(1)_PLACE_SETUP_MARGIN)" \
	            "$$($(1)_BLOCK_CLOCK_LATENCY)" "$$(or $$($(1)_CLOCK_GATE_PLACE),0)" \
	            "$(MATCH_CELL_FOOTPRINT)" \
	    --output $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.def \
	             $$(foreach mode,$$($(1)_SDC_MODES),$$($(1)_BUILD)/timing_place_$$(mode).json) \
	    -- bash -c 'set -e; \
	        rm -f $$($(1)_RESULTS)/3_*; \
	        $$($(1)_ORFS) do-place; \
	        ODB_FILE=$$($(1)_RESULTS)/3_place.odb DEF_FILE=$$($(1)_RESULTS)/3_place.def \
	            $$($(1)_PNR) $(FLOW_HOME)/scripts/write_def.tcl; \
	        for mode in $$($(1)_SDC_MODES); do \
	            TIMING_MODE=$$$$mode $$($(1)_PNR) $(FLOW_COMMON)/report_timing.tcl; \
	        done'

# Placed setup against the placement's margin in every mode
place-gate-$(1): place-$(1)
	@for mode in $$($(1)_SDC_MODES); do \
	    $(PYTHON) $(ROOT)/scripts/check_placed_slack.py --level $(1) --report $$($(1)_BUILD)/timing_place_$$$$mode.json \
	        --margin $$($(1)_PLACE_SETUP_MARGIN) || exit 1; \
	done

# Picture of the placed layout
image-$(1): place-$(1)
	$(STAMP) --stamp $$($(1)_STAMPS)/image.stamp \
	    --input $$($(1)_STAMPS)/place.stamp $(FLOW_COMMON)/save_image.tcl \
	    --output $(ROOT)/doc/images/$(1)_place.png \
	    -- env QT_QPA_PLATFORM=offscreen LEVEL=$(1) LEVEL_LEFS="$$($(1)_LEFS)" \
	           DEF_FILE=$$($(1)_RESULTS)/3_place.def IMAGE_FILE=$(ROOT)/doc/images/$(1)_place.png \
	           $(VIEW_EXE) -gui -no_splash -exit $(FLOW_COMMON)/save_image.tcl

# Floorplan and scan targets held against the placed DEF
check-floorplan-$(1): place-$(1)
	$(PYTHON) $(FLOW_COMMON)/check_floorplan.py --def $$($(1)_RESULTS)/3_place.def \
	    --lef $$($(1)_LEFS) --platform $(FLOW_PLATFORM) --config $(ROOT)/flow/$(1)/config.mk \
	    $$($(1)_CHECK_ARGS)

# Sign-off's early checks on the placed DEF
early-$(1): place-$(1)
	signoff run signoff/$(1).toml --early $$($(1)_RESULTS)/3_place.def

# Clock nets of the latest DEF held to the kit's clock cells
check-clock-$(1): place-$(1)
	def=$$$$(ls $$($(1)_BACK_RESULTS)/6_final.def $$($(1)_RESULTS)/3_place.def 2>/dev/null | head -1); \
	$(PYTHON) $(FLOW_COMMON)/check_clock_cells.py --def $$$$def \
	    --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	              $$(foreach macro,$$($(1)_MACROS),$(FLOW_PLATFORM)/lib/$$(macro)_slow_1p08V_125C.lib) \
	              $$($(1)_CLOCK_LIBS) \
	    --cells $(FLOW_PLATFORM)/cells/clock.txt --clock-ports $$($(1)_CLOCK_PORTS)

# Abstract and timing views of the latest database, one session a corner,
# from the level's SDC without its set_driving_cell lines
views-$(1): place-$(1)
	mkdir -p $$($(1)_BUILD)/views
	grep -v '^[[:space:]]*set_driving_cell' $(ROOT)/$$($(1)_SDC) > $$($(1)_BUILD)/views/$(1)_views.sdc
	stage=$$$$(for name in 6_final 5_route 4_cts 3_place; do \
	    if [ -f $$($(1)_RESULTS)/$$$$name.odb ]; then echo $$$$name; break; fi; done); \
	for corner in $(VIEW_CORNERS); do \
	    case $$$$corner in slow) cells=$(VIEW_CELLS_slow); macros=$(VIEW_MACROS_slow);; \
	        typ) cells=$(VIEW_CELLS_typ); macros=$(VIEW_MACROS_typ);; \
	        fast) cells=$(VIEW_CELLS_fast); macros=$(VIEW_MACROS_fast);; esac; \
	    liberty="$(FLOW_PLATFORM)/lib/$$$$cells.lib"; \
	    for macro in $$($(1)_MACROS); do liberty="$$$$liberty $(FLOW_PLATFORM)/lib/$$$${macro}_$$$$macros.lib"; done; \
	    VIEW_CORNER=$$$$corner VIEW_STAGE=$$$$stage VIEW_DIR=$$($(1)_BUILD)/views \
	    VIEW_LIBERTY="$$$$liberty" VIEW_SDC=$$($(1)_BUILD)/views/$(1)_views.sdc \
	    VIEW_LEF=$$$$([ $$$$corner = slow ] && echo 1 || echo 0) \
	        $$($(1)_PNR) $(FLOW_COMMON)/write_views.tcl || exit 1; \
	done
	$(PYTHON) $(FLOW_COMMON)/check_views.py --lef $$($(1)_BUILD)/views/$(1).lef --cell $(1) \
	    --liberty $$(foreach corner,$(VIEW_CORNERS),$$($(1)_BUILD)/views/$(1)_$$(corner).lib) \
	    $$($(1)_VIEW_ARGS)
	$(PYTHON) $(FLOW_COMMON)/check_views.py --lef $$($(1)_BUILD)/views/$(1).lef --cell $(1) \
	    $$($(1)_VIEW_ARGS) --selftest

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# ----------------------------------------------------------------------------
# Floorplan check on a known bad case
# ----------------------------------------------------------------------------

# The case must fail: the run passes only if the check reports the faults
# listed in the case's expected file.
check-floorplan-selftest: platform
	$(PYTHON) $(FLOW_COMMON)/check_floorplan.py --selftest $(ROOT)/tests/cases/floorplan \
	    --lef $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	          $(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	    --platform $(FLOW_PLATFORM)

# ----------------------------------------------------------------------------
# Clock cell check on a known bad case
# ----------------------------------------------------------------------------

# The case must fail at every instance listed in its expected file
check-clock-selftest: platform
	$(PYTHON) $(FLOW_COMMON)/check_clock_cells.py --selftest $(FLOW_COMMON)/cases/clock_cells \
	    --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --cells $(FLOW_PLATFORM)/cells/clock.txt
