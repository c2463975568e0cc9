# ============================================================================
# verify.mk
# Equivalence checks and the four-state reset simulation
# ============================================================================

VERIFY_BUILD   := $(ROOT)/$(BUILD)/verify
VERIFY_THREADS ?= 4

.PHONY: equivalence equivalence-selftest reset-sim reset-sim-selftest

# ----------------------------------------------------------------------------
# Equivalence of the layout netlist with the RTL
# ----------------------------------------------------------------------------

# EQUIVALENCE_STAGE picks the layout database that is checked: place, or final
# (routed and filled), which needs the level's back end from flow/backend.mk
EQCHECK_EXE      ?= eqcheck
EQUIVALENCE_STAGE ?= place
EQCHECK_SETTINGS := $(ROOT)/tools/eqcheck/settings.toml

eqcheck_db_place  = $($(1)_RESULTS)/3_place.odb
eqcheck_db_final  = $($(1)_BACK_RESULTS)/6_final.odb

ifeq ($(filter place final,$(EQUIVALENCE_STAGE)),)
$(error EQUIVALENCE_STAGE is $(EQUIVALENCE_STAGE), not place or final)
endif

# $(1) is the level, $(2) the target, $(3) the folder, $(4) further options
define eqcheck_run
$(2): $(EQUIVALENCE_STAGE)-$(1)
	$(PYTHON) $(ROOT)/tools/eqcheck/run_eqcheck.py --level $(1) --settings $(EQCHECK_SETTINGS) \
	    --odb $$(call eqcheck_db_$(EQUIVALENCE_STAGE),$(1)) --stages $$($(1)_BUILD)/synth/stages \
	    --sources $$($(1)_RTL) \
	    --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	              $$(foreach macro,$$($(1)_MACROS),$(FLOW_PLATFORM)/lib/$$(macro)_slow_1p08V_125C.lib) \
	    --blackbox $$($(1)_BLACKBOXES) \
	    --work $(3) --threads $(VERIFY_THREADS) \
	    --synth-exe $(SYNTH_EXE) --pnr-exe $(PNR_EXE) --eqcheck-exe $(EQCHECK_EXE) $(4)
endef

define eqcheck_level
.PHONY: equivalence-$(1) equivalence-selftest-$(1)
$(call eqcheck_run,$(1),equivalence-$(1),$(VERIFY_BUILD)/eqcheck/$(1))
$(call eqcheck_run,$(1),equivalence-selftest-$(1),$(VERIFY_BUILD)/eqcheck/$(1)_bad,--bad-case)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call eqcheck_level,$(level))))

equivalence: $(foreach level,$(FLOW_LEVELS),equivalence-$(level))

equivalence-selftest: $(foreach level,$(FLOW_LEVELS),equivalence-selftest-$(level))

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

RESET_SIM_EXE    ?= poppy
RESET_SIM_LEVELS := rim_beam rim_top

# Each bad case removes one reset assignment from a copy of the RTL, and
# every run of it must report an unknown output
RESET_BAD_FILE_rim_beam := rtl/beam/rim_beam_control.sv
RESET_BAD_LINE_rim_beam := "            sts_busy     <= 1'b0;"
RESET_BAD_FILE_rim_top  := rtl/top/rim_axi_slave.sv
RESET_BAD_LINE_rim_top  := "            s_axi_bvalid <= 1'b0;"

define reset_sim_level
.PHONY: reset-sim-$(1) reset-sim-selftest-$(1)

reset-sim-$(1):
	$(PYTHON) $(ROOT)/tools/reset_sim/run_reset_sim.py --design $(1) --poppy-exe $(RESET_SIM_EXE) \
	    --work $(VERIFY_BUILD)/reset_sim/$(1)

reset-sim-selftest-$(1):
	$(PYTHON) $(ROOT)/tools/reset_sim/run_reset_sim.py --design $(1) --poppy-exe $(RESET_SIM_EXE) \
	    --work $(VERIFY_BUILD)/reset_sim/$(1)_bad \
	    --remove-line $(RESET_BAD_FILE_$(1)) $(RESET_BAD_LINE_$(1))
endef

$(foreach level,$(RESET_SIM_LEVELS),$(eval $(call reset_sim_level,$(level))))

reset-sim-selftest: $(foreach level,$(RESET_SIM_LEVELS),reset-sim-selftest-$(level))

reset-sim: $(foreach level,$(RESET_SIM_LEVELS),reset-sim-$(level)) reset-sim-selftest
