# ============================================================================
# model.mk
# Make targets for the model tables and test cases
# ============================================================================

MODEL_DIR    ?= model
MODEL_PYTHON ?= python3

MODEL_TABLES = rtl/beam/rim_pss_coef_rom.sv \
               rtl/top/rim_nco_table.sv \
               rtl/top/rim_twiddle_rom.sv \
               rtl/top/rim_pss_seq_rom.sv \
               rtl/top/rim_sss_seq_rom.sv

.PHONY: tables cases model-test sweep

tables:
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_tables.py

cases:
	OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 $(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py

model-test:
	OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 $(MODEL_PYTHON) $(MODEL_DIR)/test_model.py

sweep:
	OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 $(MODEL_PYTHON) $(MODEL_DIR)/sweep_ident.py
