# ============================================================================
# handoff.mk
# Hand-off views of each level for chip integration
# ============================================================================

# Included after flow/flow.mk and flow/backend.mk, whose variables it reads.
# The final layouts and the sign-off extraction are taken as files and never
# made here, so these targets cannot start a layout or sign-off run. Every
# input is looked for first, and every view after, and a missing one fails
# the target.

HANDOFF_BUILD   ?= $(ROOT)/$(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_PNR      = $(PNR_EXE) -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_CHECK   := $(FLOW_COMMON)/check_handoff.py
HANDOFF_CASE    := $(ROOT)/tests/cases/handoff

# Levels whose LEF and Liberty are written here from the final database.
# The others hand on those of the back end's views stage.
HANDOFF_OWN_VIEWS ?= rim_top

# The top's views time each partition by the partition's hand-off Liberty
rim_top_HANDOFF_BLOCKS = rim_beam

# Sign-off names its extraction of each corner after the cells' corner
handoff_extraction = $(patsubst sg13g2_stdcell_%,%,$(VIEW_CELLS_$(1)))

.PHONY: handoff handoff-check handoff-selftest handoff-cases \
        $(addprefix handoff-,$(BACKEND_LEVELS)) $(addprefix handoff-check-,$(BACKEND_LEVELS))

handoff: $(addprefix handoff-,$(BACKEND_LEVELS))

handoff-check: $(addprefix handoff-check-,$(BACKEND_LEVELS))

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# $(1) is the level, $(2) the corner
handoff_libraries = $(FLOW_PLATFORM)/lib/$(VIEW_CELLS_$(2)).lib \
    $(foreach macro,$($(1)_MACROS),$(FLOW_PLATFORM)/lib/$(macro)_$(VIEW_MACROS_$(2)).lib) \
    $(foreach block,$($(1)_HANDOFF_BLOCKS),$(HANDOFF_BUILD)/$(block)/$(block)_$(2).lib)

handoff_session = HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_BUILD)/$(1) \
    HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_SDC=$(HANDOFF_BUILD)/work/$(1)/$(1)_views.sdc \
    HANDOFF_SPEF=$(HANDOFF_PARASITICS_$(1))/$(call handoff_extraction,$(2)).spef \
    HANDOFF_LIBERTY="$(call handoff_libraries,$(1),$(2))" \
    HANDOFF_LEF=$(if $(filter slow,$(2)),1,0)

# $(1) is the level
define handoff_level

# Final results, the folder of the partition's views and the sign-off
# command's extraction of the final layout, by default those of
# final-LEVEL, views-LEVEL-routed and extraction-LEVEL
HANDOFF_FINAL_$(1)       ?= $$($(1)_BACK_RESULTS)
HANDOFF_DB_$(1)          ?= $$(HANDOFF_FINAL_$(1))/6_final.odb
HANDOFF_VIEWS_$(1)       ?= $$($(1)_BACK_VIEWS)
HANDOFF_PARASITICS_$(1)  ?= $$($(1)_BACK_EXTRACTION)/parasitics

$(1)_HANDOFF_OWN    = $$(filter $(1),$(HANDOFF_OWN_VIEWS))
$(1)_HANDOFF_INPUTS = $$(addprefix $$(HANDOFF_FINAL_$(1))/6_final.,gds v sdc) \
    $$(foreach corner,$(BACKEND_CORNERS),$$(HANDOFF_PARASITICS_$(1))/$$(call handoff_extraction,$$(corner)).spef) \
    $$(foreach mode,$$($(1)_SDC_MODES),$(ROOT)/sdc/$(1)_$$(mode).sdc) \
    $$(if $$($(1)_HANDOFF_OWN), \
        $$(HANDOFF_DB_$(1)) $$(foreach corner,$(BACKEND_CORNERS),$$(call handoff_libraries,$(1),$$(corner))), \
        $$(HANDOFF_VIEWS_$(1))/$(1).lef $$(foreach corner,$(BACKEND_CORNERS),$$(HANDOFF_VIEWS_$(1))/$(1)_$$(corner).lib))
$(1)_HANDOFF_VIEWS  = $(1).gds $(1).v $(1).lef \
    $$(foreach corner,$(BACKEND_CORNERS),$(1)_$$(corner).lib $(1)_$$(corner).spef) \
    $$(foreach mode,$$($(1)_SDC_MODES),$(1)_$$(mode).sdc)

# GDS with its SRAMs (and partitions) merged, abstract, timing model and
# sign-off parasitics per corner, final netlist and the constraints of
# each mode, with a checksum list
handoff-$(1): $$(addprefix handoff-,$$($(1)_HANDOFF_BLOCKS)) $$(if $$(filter command line,$$(origin HANDOFF_FINAL_$(1))),,views-$(1)-routed)
	@missing=0; for file in $$($(1)_HANDOFF_INPUTS); do \
	    test -s $$$$file || { echo "handoff-$(1): $$$$file is missing"; missing=1; }; \
	done; exit $$$$missing
	rm -rf $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/work/$(1)
	mkdir -p $(HANDOFF_BUILD)/$(1) $(HANDOFF_BUILD)/work/$(1)
	cp $$(HANDOFF_FINAL_$(1))/6_final.gds $(HANDOFF_BUILD)/$(1)/$(1).gds
	cp $$(HANDOFF_FINAL_$(1))/6_final.v $(HANDOFF_BUILD)/$(1)/$(1).v
	$$(foreach corner,$(BACKEND_CORNERS),cp $$(HANDOFF_PARASITICS_$(1))/$$(call handoff_extraction,$$(corner)).spef \
	    $(HANDOFF_BUILD)/$(1)/$(1)_$$(corner).spef;)
	$$(if $$($(1)_HANDOFF_OWN), \
	    grep -v '^[[:space:]]*set_driving_cell' $$(HANDOFF_FINAL_$(1))/6_final.sdc > $(HANDOFF_BUILD)/work/$(1)/$(1)_views.sdc; \
	    $$(foreach corner,$(BACKEND_CORNERS),env $$(call handoff_session,$(1),$$(corner)) \
	        $$(HANDOFF_PNR) $(FLOW_COMMON)/handoff_views.tcl > $(HANDOFF_BUILD)/work/$(1)/views_$$(corner).log \
	        || { echo "handoff-$(1): the $$(corner) views failed, see $(HANDOFF_BUILD)/work/$(1)/views_$$(corner).log"; exit 1; };), \
	    cp $$(HANDOFF_VIEWS_$(1))/$(1).lef $$(foreach corner,$(BACKEND_CORNERS),$$(HANDOFF_VIEWS_$(1))/$(1)_$$(corner).lib) \
	        $(HANDOFF_BUILD)/$(1)/)
	cp $$(foreach mode,$$($(1)_SDC_MODES),$(ROOT)/sdc/$(1)_$$(mode).sdc) $(HANDOFF_BUILD)/$(1)/
	@missing=0; for view in $$($(1)_HANDOFF_VIEWS); do \
	    test -s $(HANDOFF_BUILD)/$(1)/$$$$view || { echo "handoff-$(1): $$$$view was not written"; missing=1; }; \
	done; exit $$$$missing
	cd $(HANDOFF_BUILD)/$(1) && sha256sum * > SHA256SUMS

# LEF and Liberty read back, each in a session of its own, and held to the
# pin plan and to flat timing on the hand-off netlist and parasitics
handoff-check-$(1): handoff-$(1)
	$(PYTHON) $(HANDOFF_CHECK) --level $(1) --views $(HANDOFF_BUILD)/$(1) --sdc $$(HANDOFF_FINAL_$(1))/6_final.sdc \
	    --die-def $$(HANDOFF_FINAL_$(1))/6_final.def \
	    --platform $(FLOW_PLATFORM) --macros $$($(1)_HANDOFF_MACROS) \
	    $$(foreach corner,$(BACKEND_CORNERS),--corner $$(corner)=$$(VIEW_CELLS_$$(corner)),$$(VIEW_MACROS_$$(corner))) \
	    $$($(1)_HANDOFF_CHECK_ARGS) --pnr "$$(HANDOFF_PNR)" --out $(HANDOFF_BUILD)/check/$(1)

endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------------
# Pin plans and flat timing of the levels
# ----------------------------------------------------------------------------

# The partition's pins follow its PIN_EDGE and PIN_LAYER. The top's follow
# flow/rim_top/pins.tcl: the sample buses on Metal3 at the west and east
# edges, every other port on Metal2 at the south edge.
rim_beam_HANDOFF_MACROS     = $(rim_beam_MACROS)
rim_beam_HANDOFF_CHECK_ARGS = --plan-config $(ROOT)/flow/rim_beam/config.mk

rim_top_HANDOFF_MACROS      = $(rim_top_MACROS) $(rim_beam_MACROS)
rim_top_HANDOFF_CHECK_ARGS  = --plan 'smp_in_*=west,Metal3' 'smp_out_*=east,Metal3' '*=south,Metal2' \
                              --partition rim_beam --instances u_beam0 u_beam1 u_beam2 u_beam3 \
                              --partition-views $(HANDOFF_BUILD)/rim_beam

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

# Cut-down partition views, each with one fault, which must fail on exactly
# the faults in expected.txt. The Liberty cases are timed against the
# partition's hand-off netlist and parasitics at the typical corner.
handoff-selftest: handoff-rim_beam
	$(PYTHON) $(HANDOFF_CHECK) --selftest $(HANDOFF_CASE) --level rim_beam --views $(HANDOFF_BUILD)/rim_beam \
	    --sdc $(HANDOFF_FINAL_rim_beam)/6_final.sdc --platform $(FLOW_PLATFORM) --macros $(rim_beam_HANDOFF_MACROS) \
	    $(foreach corner,$(BACKEND_CORNERS),--corner $(corner)=$(VIEW_CELLS_$(corner)),$(VIEW_MACROS_$(corner))) \
	    $(rim_beam_HANDOFF_CHECK_ARGS) --case-corner typ --pnr "$(HANDOFF_PNR)" --out $(HANDOFF_BUILD)/selftest

# The cases are cut from the partition's hand-off views and committed
handoff-cases: handoff-rim_beam
	$(PYTHON) $(HANDOFF_CASE)/make_cases.py --lef $(HANDOFF_BUILD)/rim_beam/rim_beam.lef \
	    --liberty $(HANDOFF_BUILD)/rim_beam/rim_beam_typ.lib --netlist $(HANDOFF_BUILD)/rim_beam/rim_beam.v \
	    --out $(HANDOFF_CASE)
