# ============================================================================
# scan.mk
# Scan shift simulation of the stitched levels
# ============================================================================

SCAN_DIR     := $(ROOT)/tests/scan
SCAN_BUILD   := $(ROOT)/$(BUILD)/scan
SCAN_THREADS ?= 3
SCAN_LIBERTY  = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The layout database of each level and the chain reports written by
# flow/common/scan_stitch.tcl beside it. SCAN_STAGE picks a later database
# once the flow goes past placement.
SCAN_STAGE            ?= 3_place
SCAN_DB_rim_beam      ?= $(rim_beam_RESULTS)/$(SCAN_STAGE).odb
SCAN_DB_rim_top       ?= $(rim_top_RESULTS)/$(SCAN_STAGE).odb
SCAN_REPORTS_rim_beam ?= $(rim_beam_REPORTS)
SCAN_REPORTS_rim_top  ?= $(rim_top_REPORTS)

.PHONY: scan-netlist-rim_beam scan-netlist-rim_top scan-shift-rim_beam scan-shift-rim_top scan-shift-selftest

# ----------------------------------------------------------------------------
# Layout netlists
# ----------------------------------------------------------------------------

# Also fails when scan_en misses a test enable or drives more than eight loads
define scan_netlist
scan-netlist-$(1): place-$(1)
	mkdir -p $(SCAN_BUILD)/$(1)
	SCAN_DB=$$(SCAN_DB_$(1)) SCAN_NETLIST=$(SCAN_BUILD)/$(1)/$(1).v \
	    $(PNR_EXE) -threads $(SCAN_THREADS) -no_splash -exit $(SCAN_DIR)/export_netlist.tcl
endef

$(foreach level,rim_beam rim_top,$(eval $(call scan_netlist,$(level))))

# ----------------------------------------------------------------------------
# Shift through every chain
# ----------------------------------------------------------------------------

scan-shift-rim_beam: scan-netlist-rim_beam
	$(PYTHON) $(SCAN_DIR)/shift_sim.py --top rim_beam \
	    --netlist $(SCAN_BUILD)/rim_beam/rim_beam.v --chains $(SCAN_REPORTS_rim_beam)/scan_chains.txt \
	    --liberty $(SCAN_LIBERTY) \
	    --macro-liberty $(FLOW_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	    --work $(SCAN_BUILD)/rim_beam/shift --threads $(SCAN_THREADS)

# Each partition instance runs the partition's own stitched netlist
scan-shift-rim_top: scan-netlist-rim_top scan-netlist-rim_beam
	$(PYTHON) $(SCAN_DIR)/shift_sim.py --top rim_top \
	    --netlist $(SCAN_BUILD)/rim_top/rim_top.v --chains $(SCAN_REPORTS_rim_top)/scan_chains.txt \
	    --partition rim_beam --partition-netlist $(SCAN_BUILD)/rim_beam/rim_beam.v \
	    --partition-chains $(SCAN_REPORTS_rim_beam)/scan_chains.txt \
	    --liberty $(SCAN_LIBERTY) \
	    --macro-liberty $(FLOW_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	                    $(FLOW_PLATFORM)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	    --work $(SCAN_BUILD)/rim_top/shift --threads $(SCAN_THREADS)

# A copy of the partition netlist with chain 1 opened and chain 2 one flop
# short. The run passes only if exactly these two chains fail.
scan-shift-selftest: scan-netlist-rim_beam
	$(PYTHON) $(SCAN_DIR)/shift_sim.py --top rim_beam \
	    --netlist $(SCAN_BUILD)/rim_beam/rim_beam.v --chains $(SCAN_REPORTS_rim_beam)/scan_chains.txt \
	    --order $(SCAN_REPORTS_rim_beam)/scan_order.txt --cut 1:open 2:skip \
	    --liberty $(SCAN_LIBERTY) \
	    --macro-liberty $(FLOW_PLATFORM)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
	    --work $(SCAN_BUILD)/rim_beam/selftest --threads $(SCAN_THREADS)
