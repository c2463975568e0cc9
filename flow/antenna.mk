# ============================================================================
# antenna.mk
# Stricter antenna check of the final GDS
# ============================================================================

# Included after flow/backend.mk. The router's abstract of a hard block
# carries no antenna values, so a net crossing a partition's edge is
# checked here on the merged GDS. The deck is the PDK's KLayout antenna
# deck, made stricter at every run by flow/common/antenna_deck.py. A diode
# then protects only the layers from the one that joins it to the gate
# upwards, and every other layer is held to the limit without a diode. The
# targets read a final GDS already built and never rebuild it.
# LEVEL_ANTENNA_GDS can point at a frozen copy.

ANTENNA_BUILD    := $(ROOT)/$(BUILD)/antenna
ANTENNA_THREADS  ?= 4
ANTENNA_KIT_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
KLAYOUT          ?= klayout

.PHONY: antenna-selftest

# ----------------------------------------------------------------------------
# Final GDS of each level
# ----------------------------------------------------------------------------

# KLayout exits with 0 when it cannot write its report, so each run starts
# from an empty folder and the summary fails on a missing report.
# $(1) is the level
define antenna_level
$(1)_ANTENNA_GDS ?= $$($(1)_BACK_RESULTS)/6_final.gds

.PHONY: antenna-$(1)

antenna-$(1):
	@for file in $$($(1)_ANTENNA_GDS) $(ANTENNA_KIT_DECK); do \
	    [ -f $$$$file ] || { echo "antenna-$(1): $$$$file not found"; exit 1; }; \
	done
	rm -rf $(ANTENNA_BUILD)/$(1)
	mkdir -p $(ANTENNA_BUILD)/$(1)
	cd $(ANTENNA_BUILD)/$(1) && md5sum $$($(1)_ANTENNA_GDS) $(ANTENNA_KIT_DECK) > inputs.md5
	$(PYTHON) $(FLOW_COMMON)/antenna_deck.py --deck $(ANTENNA_KIT_DECK) --out $(ANTENNA_BUILD)/$(1)/antenna_strict.drc
	$(KLAYOUT) -b -r $(ANTENNA_BUILD)/$(1)/antenna_strict.drc -rd input=$$($(1)_ANTENNA_GDS) -rd topcell=$(1) \
	    -rd report=$(ANTENNA_BUILD)/$(1)/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_BUILD)/$(1)/antenna.log 2>&1 \
	    || { tail -n 20 $(ANTENNA_BUILD)/$(1)/antenna.log; echo "antenna-$(1): the deck did not run"; exit 1; }
	$(PYTHON) $(FLOW_COMMON)/antenna_summary.py --report $(ANTENNA_BUILD)/$(1)/antenna.lyrdb --top $(1) \
	    --out $(ANTENNA_BUILD)/$(1)/summary.txt
endef

$(foreach level,rim_beam rim_top,$(eval $(call antenna_level,$(level))))

# ----------------------------------------------------------------------------
# Single-gate cases
# ----------------------------------------------------------------------------

# The cases are drawn by flow/common/antenna_cases.py. The plate fails, and
# so does the plate whose diode is joined on Metal2 alone, which the PDK's
# own deck passes, while the pad and the plate with a diode on Metal1 pass.
# A copy of the PDK deck with its diode flag changed must be refused by the
# deck generator.
ANTENNA_SELFTEST := $(ANTENNA_BUILD)/selftest
ANTENNA_CASES    := plate pad plate_diode plate_diode_metal2
ANTENNA_FAILING  := plate plate_diode_metal2

antenna-selftest:
	@[ -f $(ANTENNA_KIT_DECK) ] || { echo "antenna-selftest: $(ANTENNA_KIT_DECK) not found"; exit 1; }
	rm -rf $(ANTENNA_SELFTEST)
	mkdir -p $(ANTENNA_SELFTEST)
	$(PYTHON) $(FLOW_COMMON)/antenna_deck.py --deck $(ANTENNA_KIT_DECK) --out $(ANTENNA_SELFTEST)/antenna_strict.drc
	$(KLAYOUT_PYTHON) $(FLOW_COMMON)/antenna_cases.py --out $(ANTENNA_SELFTEST)
	@for name in $(ANTENNA_CASES); do \
	    $(KLAYOUT) -b -r $(ANTENNA_SELFTEST)/antenna_strict.drc -rd input=$(ANTENNA_SELFTEST)/$$name.gds \
	        -rd topcell=$$name -rd report=$(ANTENNA_SELFTEST)/$$name.lyrdb -rd threads=$(ANTENNA_THREADS) \
	        > $(ANTENNA_SELFTEST)/$$name.log 2>&1 \
	        || { echo "antenna-selftest: the deck did not run on $$name"; exit 1; }; \
	    $(PYTHON) $(FLOW_COMMON)/antenna_summary.py --report $(ANTENNA_SELFTEST)/$$name.lyrdb --top $$name \
	        > $(ANTENNA_SELFTEST)/$$name.txt; \
	    status=$$?; \
	    case " $(ANTENNA_FAILING) " in \
	        *" $$name "*) test $$status -eq 1 && grep -q "^Ant\.b_Metal1  *[1-9]" $(ANTENNA_SELFTEST)/$$name.txt ;; \
	        *)            test $$status -eq 0 ;; \
	    esac || { cat $(ANTENNA_SELFTEST)/$$name.txt; \
	              echo "antenna-selftest: $$name was not judged as expected (exit $$status)"; exit 1; }; \
	    echo "antenna-selftest: $$name: $$(tail -n 1 $(ANTENNA_SELFTEST)/$$name.txt)"; \
	done
	sed "s/area(d) > 0.16 ? 1 : 0/area(d) > 0.5 ? 1 : 0/" $(ANTENNA_KIT_DECK) > $(ANTENNA_SELFTEST)/changed.drc
	@$(PYTHON) $(FLOW_COMMON)/antenna_deck.py --deck $(ANTENNA_SELFTEST)/changed.drc \
	    --out $(ANTENNA_SELFTEST)/changed_strict.drc > $(ANTENNA_SELFTEST)/changed.txt 2>&1; \
	status=$$?; \
	test $$status -eq 1 && grep -q "diode flag: found 0 times" $(ANTENNA_SELFTEST)/changed.txt \
	    || { cat $(ANTENNA_SELFTEST)/changed.txt; \
	         echo "antenna-selftest: the changed PDK deck was not refused (exit $$status)"; exit 1; }
	@echo "antenna-selftest: the changed PDK deck was refused: $$(cat $(ANTENNA_SELFTEST)/changed.txt)"
