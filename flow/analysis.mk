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

# Each level's whole sign-off run, as make signoff-LEVEL writes it
ANALYSIS_SIGNOFF     ?= $(ROOT)/$(BUILD)/signoff/rim_beam_full
ANALYSIS_SIGNOFF_RUN ?= of make signoff
rim_beam_ANALYSIS_SIGNOFF     ?= $(ANALYSIS_SIGNOFF)
rim_beam_ANALYSIS_SIGNOFF_RUN ?= $(ANALYSIS_SIGNOFF_RUN)
rim_top_ANALYSIS_SIGNOFF      ?= $(ROOT)/$(BUILD)/signoff/rim_top_full
rim_top_ANALYSIS_SIGNOFF_RUN  ?= of make signoff

# The routed database must be the layout that the sign-off run extracted
rim_beam_ANALYSIS_DATABASE ?= $(rim_beam_BACK_RESULTS)/6_final.odb
rim_top_ANALYSIS_DATABASE  ?= $(rim_top_BACK_RESULTS)/6_final.odb

# Signals are routed on Metal2 to Metal5 (MIN_ROUTING_LAYER and
# MAX_ROUTING_LAYER), so these rows have nothing to be held against
ANALYSIS_UNROUTED ?= Metal1 TopVia1 TopVia2

# Entries that the fitted table in the analysis folder takes from this
# extraction, the rest kept from the flow's table; empty fits every entry
rim_beam_RC_REFIT ?=
rim_top_RC_REFIT  ?=

# Extraction of each corner of layer_rc.csv
analysis_spefs = slow=$(1)/parasitics/slow_1p08V_125C.spef \
                 typ=$(1)/parasitics/typ_1p20V_25C.spef \
                 fast=$(1)/parasitics/fast_1p32V_m40C.spef

ANALYSIS_LIBERTY := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach macro,$(rim_beam_MACROS),$(FLOW_PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib)

# ----------------------------------------------------------------------------
# Setup margins of the flow (ns, slow corner)
# ----------------------------------------------------------------------------

# Each stage's repair aims at its margin, which is also its gate
ANALYSIS_MARGINS := place=$(rim_beam_PLACE_SETUP_MARGIN) cts=$(rim_beam_CTS_SETUP_MARGIN) grt=$(rim_beam_GRT_SETUP_MARGIN)
ANALYSIS_GATES   := $(ANALYSIS_MARGINS)

.PHONY: rc-correlation-rim_beam rc-correlation-rim_top stage-margins-rim_beam analysis-selftest

# ----------------------------------------------------------------------------
# Per-layer RC against extraction
# ----------------------------------------------------------------------------

# $(1) is the level
define rc_correlation_level
rc-correlation-$(1):
	@for file in $$($(1)_ANALYSIS_DATABASE) \
	             $$(foreach spef,$$(call analysis_spefs,$$($(1)_ANALYSIS_SIGNOFF)),$$(lastword $$(subst =, ,$$(spef)))) \
	             $$($(1)_ANALYSIS_SIGNOFF)/report.json; do \
	    [ -f $$$$file ] || { echo "rc-correlation: $$$$file not found"; exit 1; }; \
	done
	rm -rf $(ANALYSIS)/rc_$(1)
	mkdir -p $(ANALYSIS)/rc_$(1)
	cp $$($(1)_ANALYSIS_DATABASE) $(ANALYSIS)/rc_$(1)/6_final.odb
	cd $(ANALYSIS)/rc_$(1) && md5sum 6_final.odb $$($(1)_ANALYSIS_SIGNOFF)/parasitics/*.spef > inputs.md5
	RC_DATABASE=$(ANALYSIS)/rc_$(1)/6_final.odb RC_OUTPUT=$(ANALYSIS)/rc_$(1)/$(1)_lengths.tsv \
	    $(ANALYSIS_PNR) $(FLOW_COMMON)/rc_correlate.tcl > $(ANALYSIS)/rc_$(1)/lengths.log 2>&1
	$(PYTHON) $(FLOW_COMMON)/rc_correlate.py --lengths $(ANALYSIS)/rc_$(1)/$(1)_lengths.tsv \
	    $$(addprefix --spef ,$$(call analysis_spefs,$$($(1)_ANALYSIS_SIGNOFF))) \
	    --report $$($(1)_ANALYSIS_SIGNOFF)/report.json --run "sign-off run $$($(1)_ANALYSIS_SIGNOFF_RUN) of $(1)" \
	    --layer-rc $(ROOT)/flow/$(1)/layer_rc.csv --unrouted $(ANALYSIS_UNROUTED) --out $(ANALYSIS)/rc_$(1) \
	    $$(if $$($(1)_RC_REFIT),--refit $$($(1)_RC_REFIT))
endef

$(foreach level,rim_beam rim_top,$(eval $(call rc_correlation_level,$(level))))

# ----------------------------------------------------------------------------
# Setup and hold lost from each stage to sign-off
# ----------------------------------------------------------------------------

# Sign-off names each corner after the corner of the cell library
stage_corner = $(VIEW_CELLS_$(1):sg13g2_stdcell_%=%)

# Libraries of level $(1) at corner $(2). A hard block is timed by its
# routed view at every stage, as the level's placement and back end read
# it. With ideal clocks the timer takes the view's clock tree path back as
# latency at the block's clock pin.
stage_liberty       = $(FLOW_PLATFORM)/lib/$(VIEW_CELLS_$(2)).lib \
                      $(foreach macro,$($(1)_MACROS),$(FLOW_PLATFORM)/lib/$(macro)_$(VIEW_MACROS_$(2)).lib) \
                      $(foreach block,$($(1)_BLACKBOXES),$($(block)_BACK_VIEWS)/$(block)_$(2).lib)
stage_place_liberty = $(call stage_liberty,$(1),slow)

# Hold margin of the back end's repairs, from make's command line or else
# from the level's config.mk, which sets it ahead of backend_settings.mk
stage_hold_margin = $(or $(HOLD_SLACK_MARGIN),$(firstword $(shell sed -n \
                        's/^export HOLD_SLACK_MARGIN *?\{0,1\}= *//p' $(ROOT)/flow/$(1)/config.mk \
                        $(FLOW_COMMON)/backend_settings.mk)))

STAGE_SETUP_CORNER := slow
STAGE_HOLD_CORNERS := slow fast

# $(1) is the level
define stage_margins_level
$(1)_STAGE_DATABASES     = $$($(1)_RESULTS)/3_place.odb $$($(1)_BACK_RESULTS)/4_cts.odb \
                           $$($(1)_BACK_RESULTS)/5_1_grt.odb $$($(1)_BACK_RESULTS)/6_final.odb
$(1)_STAGE_LIBERTY       = $$(sort $$(call stage_place_liberty,$(1)) \
                               $$(foreach corner,$(STAGE_HOLD_CORNERS),$$(call stage_liberty,$(1),$$(corner))))
$(1)_STAGE_SIGNOFF       = $$(foreach corner,$(STAGE_HOLD_CORNERS), \
                               $$($(1)_ANALYSIS_SIGNOFF)/parasitics/$$(call stage_corner,$$(corner)).spef \
                               $$(foreach mode,$$($(1)_SDC_MODES), \
                                   $$($(1)_ANALYSIS_SIGNOFF)/timing/$$(mode)/$$(call stage_corner,$$(corner))/sta.tsv))

# Each stage's setup repair aims at its margin, which is also its gate.
# The hold repair after global routing aims at HOLD_SLACK_MARGIN and that
# after the tree at LEVEL_CTS_HOLD_MARGIN, and no stage gates hold. Where
# the tree stage repairs no hold (none), its hold loss is reported and not
# judged.
$(1)_STAGE_MARGINS      ?= place=$$($(1)_PLACE_SETUP_MARGIN) cts=$$($(1)_CTS_SETUP_MARGIN) grt=$$($(1)_GRT_SETUP_MARGIN)
$(1)_STAGE_GATES        ?= place=$$($(1)_PLACE_SETUP_MARGIN) cts=$$($(1)_CTS_SETUP_GATE) grt=$$($(1)_GRT_SETUP_MARGIN)
$(1)_STAGE_HOLD_MARGINS ?= cts=$$($(1)_CTS_HOLD_MARGIN) grt=$$(call stage_hold_margin,$(1))
$(1)_STAGE_HOLD_GATES   ?= cts=none grt=none

.PHONY: stage-margins-$(1)

stage-margins-$(1):
	@for file in $$($(1)_STAGE_DATABASES) $$($(1)_STAGE_LIBERTY) $$($(1)_STAGE_SIGNOFF); do \
	    [ -f $$$$file ] || { echo "stage-margins: $$$$file not found"; exit 1; }; \
	done
	rm -rf $(ANALYSIS)/stages_$(1)
	mkdir -p $(ANALYSIS)/stages_$(1)
	cp $$($(1)_STAGE_DATABASES) $(ANALYSIS)/stages_$(1)/
	cd $(ANALYSIS)/stages_$(1) && md5sum *.odb $$($(1)_STAGE_LIBERTY) $$($(1)_STAGE_SIGNOFF) > inputs.md5
	CLOCK_GATE_LATENCY=$$($(1)_CLOCK_GATE_LATENCY) $$($(1)_BLOCK_LATENCY_ENV) \
	$(PYTHON) $(FLOW_COMMON)/stage_margins.py --level $(1) --pnr "$(ANALYSIS_PNR)" \
	    --flow-common $(FLOW_COMMON) --sdc-dir $(ROOT)/sdc \
	    --corner $$(call stage_corner,$(STAGE_SETUP_CORNER)) \
	    --liberty $$(call stage_liberty,$(1),$(STAGE_SETUP_CORNER)) \
	    --place-liberty $$(call stage_place_liberty,$(1)) \
	    $$(foreach corner,$(STAGE_HOLD_CORNERS), \
	        --hold-corner $$(call stage_corner,$$(corner)) $$(call stage_liberty,$(1),$$(corner))) \
	    --place-db $(ANALYSIS)/stages_$(1)/3_place.odb \
	    --cts-db $(ANALYSIS)/stages_$(1)/4_cts.odb \
	    --grt-db $(ANALYSIS)/stages_$(1)/5_1_grt.odb \
	    --final-db $(ANALYSIS)/stages_$(1)/6_final.odb \
	    --spef-dir $$($(1)_ANALYSIS_SIGNOFF)/parasitics --signoff $$($(1)_ANALYSIS_SIGNOFF)/timing \
	    --modes $$($(1)_SDC_MODES) --judged-mode func --hold-judged-modes $$($(1)_SDC_MODES) \
	    --margins $$($(1)_STAGE_MARGINS) --gates $$($(1)_STAGE_GATES) \
	    --hold-margins $$($(1)_STAGE_HOLD_MARGINS) --hold-gates $$($(1)_STAGE_HOLD_GATES) \
	    --out $(ANALYSIS)/stages_$(1)
endef

$(foreach level,rim_beam rim_top,$(eval $(call stage_margins_level,$(level))))

# ----------------------------------------------------------------------------
# Both checks on known bad cases
# ----------------------------------------------------------------------------

# Each case holds a bad input that its check must fail on. The stage cases
# lose too much setup, lose too much hold, and lack an endpoint.
analysis-selftest:
	$(PYTHON) $(FLOW_COMMON)/rc_correlate.py --selftest $(ROOT)/tests/cases/rc
	! $(PYTHON) $(FLOW_COMMON)/rc_correlate.py --lengths $(ROOT)/tests/cases/rc/lengths.tsv \
	    $(foreach corner,slow typ fast,--spef $(corner)=$(ROOT)/tests/cases/rc/$(corner).spef) \
	    --layer-rc $(ROOT)/tests/cases/rc/layer_rc_bad.csv --out $(ANALYSIS)/selftest_rc
	$(PYTHON) $(FLOW_COMMON)/stage_margins.py --selftest $(ROOT)/tests/cases/stage
