# ============================================================================
# bench.mk
# Make targets for the Verilator testbenches
# ============================================================================

BENCH_PYTHON ?= python3
BENCH_JOBS   ?= 3
BENCH_WORK   ?= $(BUILD)/tb

.PHONY: bench bench-beam bench-top

bench: bench-beam bench-top

bench-beam:
	$(BENCH_PYTHON) tb/run_bench.py beam --jobs $(BENCH_JOBS) --work $(BENCH_WORK)

bench-top:
	$(BENCH_PYTHON) tb/run_bench.py top --jobs $(BENCH_JOBS) --work $(BENCH_WORK)
