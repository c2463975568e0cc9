# ============================================================================
# analysis.mk
# Wire RC correlation and stage setup margins of rim_beam
# ============================================================================

# Included after flow/flow.mk and flow/backend.mk. The targets read the
# results already built and never rebuild them, so each input is tested
# for and copied first, because final-rim_beam may rewrite them meanwhile.

ANALYSIS         := $(ROOT)/$(BUILD)/analysis
ANALYSIS_THREADS ?= 4
ANALYSIS_PNR      = $(PNR_EXE) -threads $(ANALYSIS_THREADS) -no_splash -exit

# The partition's whole sign-off run, as make signoff-rim_beam writes it
ANALYSIS_SIGNOFF ?= $(ROOT)/$(BUILD)/signoff/rim_beam_full

ANALYSIS_LIBERTY := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach macro,$(rim_beam_MACROS),$(FLOW_PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib)

# ----------------------------------------------------------------------------
# Setup margins of the flow (ns, slow corner)
# ----------------------------------------------------------------------------

# The placement, clock-tree and global-route repairs all run without a
# setup margin (SETUP_SLACK_MARGIN is unset), so each aims at zero slack.
# Placement is gated at zero by check_placed_slack.py and global routing
# at GRT_SETUP_FLOOR by route_gate.py. The clock tree has no gate.
ANALYSIS_MARGINS := place=0 cts=0 grt=0
ANALYSIS_GATES   := place=0 cts=none grt=$(GRT_SETUP_FLOOR)

.PHONY: rc-correlation-rim_beam stage-margins-rim_beam analysis-selftest

# ----------------------------------------------------------------------------
# Per-layer RC against extraction
# ----------------------------------------------------------------------------

rc-correlation-rim_beam:
	@for file in $(rim_beam_BACK_RESULTS)/6_final.odb \
	             $(ANALYSIS_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	             $(ANALYSIS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	             $(ANALYSIS_SIGNOFF)/report.json; do \
	    [ -f $$file ] || { echo "rc-correlation: $$file not found"; exit 1; }; \
	done
	rm -rf $(ANALYSIS)/rc_rim_beam
	mkdir -p $(ANALYSIS)/rc_rim_beam
	cp $(rim_beam_BACK_RESULTS)/6_final.odb $(ANALYSIS)/rc_rim_beam/
	cd $(ANALYSIS)/rc_rim_beam && md5sum 6_final.odb $(ANALYSIS_SIGNOFF)/parasitics/*.spef > inputs.md5
	RC_DATABASE=$(ANALYSIS)/rc_rim_beam/6_final.odb RC_OUTPUT=$(ANALYSIS)/rc_rim_beam/rim_beam_lengths.tsv \
	    $(ANALYSIS_PNR) $(FLOW_COMMON)/rc_correlate.tcl > $(ANALYSIS)/rc_rim_beam/lengths.log 2>&1
	$(PYTHON) $(FLOW_COMMON)/rc_correlate.py --lengths $(ANALYSIS)/rc_rim_beam/rim_beam_lengths.tsv \
	    --spef $(ANALYSIS_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
	    --spef-slow $(ANALYSIS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    --report $(ANALYSIS_SIGNOFF)/report.json \
	    --layer-rc $(FLOW_COMMON)/layer_rc.csv --out $(ANALYSIS)/rc_rim_beam

# ----------------------------------------------------------------------------
# Setup lost from each stage to sign-off
# ----------------------------------------------------------------------------

stage-margins-rim_beam:
	@for file in $(rim_beam_RESULTS)/3_place.odb $(rim_beam_BACK_RESULTS)/4_cts.odb \
	             $(rim_beam_BACK_RESULTS)/5_1_grt.odb $(rim_beam_BACK_RESULTS)/6_final.odb \
	             $(ANALYSIS_LIBERTY) $(ANALYSIS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	             $(foreach mode,$(rim_beam_SDC_MODES),$(ANALYSIS_SIGNOFF)/timing/$(mode)/slow_1p08V_125C/sta.tsv); do \
	    [ -f $$file ] || { echo "stage-margins: $$file not found"; exit 1; }; \
	done
	rm -rf $(ANALYSIS)/stages_rim_beam
	mkdir -p $(ANALYSIS)/stages_rim_beam
	cp $(rim_beam_RESULTS)/3_place.odb $(ANALYSIS)/stages_rim_beam/
	cp $(rim_beam_BACK_RESULTS)/4_cts.odb $(rim_beam_BACK_RESULTS)/5_1_grt.odb \
	   $(rim_beam_BACK_RESULTS)/6_final.odb $(ANALYSIS)/stages_rim_beam/
	cd $(ANALYSIS)/stages_rim_beam && md5sum *.odb > inputs.md5
	$(PYTHON) $(FLOW_COMMON)/stage_margins.py --level rim_beam --pnr "$(ANALYSIS_PNR)" \
	    --flow-common $(FLOW_COMMON) --sdc-dir $(ROOT)/sdc --liberty $(ANALYSIS_LIBERTY) \
	    --place-db $(ANALYSIS)/stages_rim_beam/3_place.odb \
	    --cts-db $(ANALYSIS)/stages_rim_beam/4_cts.odb \
	    --grt-db $(ANALYSIS)/stages_rim_beam/5_1_grt.odb \
	    --final-db $(ANALYSIS)/stages_rim_beam/6_final.odb \
	    --spef-dir $(ANALYSIS_SIGNOFF)/parasitics --signoff $(ANALYSIS_SIGNOFF)/timing \
	    --modes $(rim_beam_SDC_MODES) --judged-mode func \
	    --margins $(ANALYSIS_MARGINS) --gates $(ANALYSIS_GATES) \
	    --out $(ANALYSIS)/stages_rim_beam

# ----------------------------------------------------------------------------
# Both checks on known bad cases
# ----------------------------------------------------------------------------

# Each case holds a bad input that its check must fail on
analysis-selftest:
	$(PYTHON) $(FLOW_COMMON)/rc_correlate.py --selftest $(ROOT)/tests/cases/rc
	! $(PYTHON) $(FLOW_COMMON)/rc_correlate.py --lengths $(ROOT)/tests/cases/rc/lengths.tsv \
	    --spef $(ROOT)/tests/cases/rc/typ.spef --layer-rc $(ROOT)/tests/cases/rc/layer_rc_bad.csv \
	    --out $(ANALYSIS)/selftest_rc
	$(PYTHON) $(FLOW_COMMON)/stage_margins.py --selftest $(ROOT)/tests/cases/stage
