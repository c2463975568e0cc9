# ============================================================================
# kept_macros.mk
# Kept SRAM inputs, two registers deep, against async resets
# ============================================================================

# rst_n keeps the peak-list SRAM, and it asserts at any time, so no input of
# that macro may come from a register that rst_n clears or sets at once.
# The registers that load its input registers must not have such a clear
# either, because each clear reaches their inputs at its own time and an
# edge could then load a write with a partly cleared address or data word.
# The check elaborates the RTL of rim_top, flattens it and walks back two
# registers deep, from each input pin of the macro through combinational
# cells to its input registers and from every input of those but the clock
# to the registers that load them.

KEPT_BUILD     := $(ROOT)/$(BUILD)/kept_macros
KEPT_CASES     := $(ROOT)/tests/cases/kept_macros
KEPT_CHECK      = $(PYTHON) $(ROOT)/scripts/check_kept_macros.py
KEPT_SRAM_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
KEPT_CELL_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Macro type and the instance that holds it
KEPT_MACROS    := RM_IHPSG13_1P_256x32_c2_bm_bist:u_peak_list

.PHONY: check-kept-macros check-kept-macros-selftest

check-kept-macros:
	$(KEPT_CHECK) --design $(ROOT)/designs/rim_top.json $(addprefix --kept ,$(KEPT_MACROS)) \
	    $(foreach macro,$(FLOW_SRAMS),--liberty $(KEPT_SRAM_LIB)/$(macro)_typ_1p20V_25C.lib) \
	    --liberty $(KEPT_CELL_LIB) --work $(KEPT_BUILD)/rim_top

# ----------------------------------------------------------------------------
# Known bad input
# ----------------------------------------------------------------------------

# kept_bad clears the address register of its macro at once, which must be
# named with its pin. kept_deep_bad clears the write count that loads the
# data register at once, which must be named behind that register.
# kept_good has neither and must pass, and an instance that is not in the
# design must fail.
check-kept-macros-selftest:
	@mkdir -p $(KEPT_BUILD)/selftest
	@$(KEPT_CHECK) --design $(KEPT_CASES)/design.json --top kept_bad --kept $(KEPT_MACROS) \
	    --work $(KEPT_BUILD)/selftest/bad > $(KEPT_BUILD)/selftest/bad.txt 2>&1; \
	status=$$?; \
	test $$status -eq 1 && grep -q "pin A_ADDR comes from register u_writer.address_q" $(KEPT_BUILD)/selftest/bad.txt \
	    || { cat $(KEPT_BUILD)/selftest/bad.txt; \
	         echo "check-kept-macros-selftest: kept_bad was not refused on A_ADDR (exit $$status)"; exit 1; }
	@echo "check-kept-macros-selftest: kept_bad refused: $$(grep '^FAIL' $(KEPT_BUILD)/selftest/bad.txt | head -n 1)"
	@$(KEPT_CHECK) --design $(KEPT_CASES)/design.json --top kept_deep_bad --kept $(KEPT_MACROS) \
	    --work $(KEPT_BUILD)/selftest/deep_bad > $(KEPT_BUILD)/selftest/deep_bad.txt 2>&1; \
	status=$$?; \
	test $$status -eq 1 && grep -q "reaches register u_writer.data_q, which loads from register u_writer.count_q" \
	    $(KEPT_BUILD)/selftest/deep_bad.txt \
	    || { cat $(KEPT_BUILD)/selftest/deep_bad.txt; \
	         echo "check-kept-macros-selftest: kept_deep_bad was not refused on u_writer.count_q (exit $$status)"; \
	         exit 1; }
	@echo "check-kept-macros-selftest: kept_deep_bad refused:" \
	    "$$(grep '^FAIL' $(KEPT_BUILD)/selftest/deep_bad.txt | head -n 1)"
	@$(KEPT_CHECK) --design $(KEPT_CASES)/design.json --top kept_good --kept $(KEPT_MACROS) \
	    --work $(KEPT_BUILD)/selftest/good > $(KEPT_BUILD)/selftest/good.txt 2>&1 \
	    || { cat $(KEPT_BUILD)/selftest/good.txt; echo "check-kept-macros-selftest: kept_good was refused"; exit 1; }
	@echo "check-kept-macros-selftest: kept_good passed"
	@$(KEPT_CHECK) --design $(KEPT_CASES)/design.json --top kept_good \
	    --kept RM_IHPSG13_1P_256x32_c2_bm_bist:u_missing \
	    --work $(KEPT_BUILD)/selftest/missing > $(KEPT_BUILD)/selftest/missing.txt 2>&1; \
	status=$$?; \
	test $$status -eq 1 && grep -q "0 cells of type" $(KEPT_BUILD)/selftest/missing.txt \
	    || { cat $(KEPT_BUILD)/selftest/missing.txt; \
	         echo "check-kept-macros-selftest: a missing instance was not refused (exit $$status)"; exit 1; }
	@echo "check-kept-macros-selftest: missing instance refused"
