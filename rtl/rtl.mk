# ============================================================================
# rtl.mk
# Verilator lint of the RTL
# ============================================================================

RTL_SRAM_DIR    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_LINT_ENGINES ?= 16 29 32 40

RTL_LINT_MODELS = tb/models/sg13g2_slgcp_1.sv \
                  $(RTL_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(RTL_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(RTL_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v

RTL_LINT_FLAGS  = --lint-only -Wall -DFUNCTIONAL rtl/beam/lint.vlt

.PHONY: lint-rtl lint-beam lint-top

lint-rtl: lint-beam lint-top

# The partition at the ends and inside of its legal range of lanes
lint-beam:
	@for engines in $(RTL_LINT_ENGINES); do \
	    echo "lint rim_beam LAG_ENGINES=$$engines"; \
	    verilator $(RTL_LINT_FLAGS) --top-module rim_beam -GLAG_ENGINES=$$engines \
	        $(RTL_LINT_MODELS) rtl/common/*.sv rtl/beam/*.sv || exit 1; \
	done

lint-top:
	@echo "lint rim_top"
	@verilator $(RTL_LINT_FLAGS) --top-module rim_top \
	    $(RTL_LINT_MODELS) rtl/common/*.sv rtl/beam/*.sv rtl/top/*.sv
