# ============================================================================
# handoff.mk
# Hand-off views of each level for chip integration
# ============================================================================

HANDOFF_BUILD := $(ROOT)/$(BUILD)/handoff

.PHONY: handoff $(addprefix handoff-,$(BACKEND_LEVELS))

handoff: $(addprefix handoff-,$(BACKEND_LEVELS))

# $(1) is the level
define handoff_level

# GDS with its SRAMs (and partitions) merged, abstract and timing views per
# corner, netlist, the flow's extracted parasitics and the constraints of
# each mode, with a checksum list
handoff-$(1): views-$(1)-routed
	rm -rf $(HANDOFF_BUILD)/$(1)
	mkdir -p $(HANDOFF_BUILD)/$(1)
	cp $$($(1)_BACK_RESULTS)/6_final.gds $(HANDOFF_BUILD)/$(1)/$(1).gds
	cp $$($(1)_BACK_RESULTS)/6_final.v $(HANDOFF_BUILD)/$(1)/$(1).v
	cp $$($(1)_BACK_RESULTS)/6_final.spef $(HANDOFF_BUILD)/$(1)/$(1).spef
	cp $$($(1)_BACK_VIEWS)/$(1).lef $(HANDOFF_BUILD)/$(1)/$(1).lef
	cp $$(foreach corner,$(BACKEND_CORNERS),$$($(1)_BACK_VIEWS)/$(1)_$$(corner).lib) $(HANDOFF_BUILD)/$(1)/
	cp $$(foreach mode,$$($(1)_SDC_MODES),$(ROOT)/sdc/$(1)_$$(mode).sdc) $(HANDOFF_BUILD)/$(1)/
	cd $(HANDOFF_BUILD)/$(1) && sha256sum * > SHA256SUMS

endef

$(foreach level,$(BACKEND_LEVELS),$(eval $(call handoff_level,$(level))))
