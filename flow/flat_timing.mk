# ============================================================================
# flat_timing.mk
# Flat timing of rim_top across its partitions
# ============================================================================

# Included after flow/flow.mk and flow/backend.mk, whose variables it reads.
# Each mode and corner is one session on the final netlists and SPEF of the
# top and of the partition, which every copy of it shares.

FLAT_TIMING_OUT     := $(ROOT)/$(BUILD)/flat_timing
FLAT_TIMING_CASE    := $(ROOT)/tests/cases/flat_timing
FLAT_TIMING_SCRIPT  := $(ROOT)/flow/common/flat_timing.py

FLAT_TIMING_INPUTS  := $(rim_top_BACK_RESULTS)/6_final.v $(rim_top_BACK_RESULTS)/6_final.spef \
                       $(rim_beam_BACK_RESULTS)/6_final.v $(rim_beam_BACK_RESULTS)/6_final.spef

FLAT_TIMING_ARGS     = --top rim_top --partition rim_beam --instances u_beam0 u_beam1 u_beam2 u_beam3 \
                       --modes $(rim_top_SDC_MODES) --sdc-dir $(ROOT)/sdc \
                       $(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(VIEW_CELLS_$(corner)),$(VIEW_MACROS_$(corner))) \
                       --macros $(rim_top_MACROS) $(rim_beam_MACROS) --platform $(FLOW_PLATFORM)

.PHONY: flat-timing-rim_top flat-timing-selftest

# The final results are checked as files, never made here, so this target
# cannot start a layout run
flat-timing-rim_top:
	@for file in $(FLAT_TIMING_INPUTS); do \
	    test -f $$file || { echo "flat-timing-rim_top: $$file is missing"; exit 1; }; \
	done
	$(PYTHON) $(FLAT_TIMING_SCRIPT) $(FLAT_TIMING_ARGS) \
	    --top-netlist $(rim_top_BACK_RESULTS)/6_final.v --top-spef $(rim_top_BACK_RESULTS)/6_final.spef \
	    --partition-netlist $(rim_beam_BACK_RESULTS)/6_final.v \
	    --partition-spef $(rim_beam_BACK_RESULTS)/6_final.spef \
	    --pnr "$(PNR_EXE) -threads $(FLOW_THREADS) -no_splash -exit" \
	    --pending $(ROOT)/signoff/pending --out $(FLAT_TIMING_OUT)

# Three bad cases that must fail: a summary with negative setup slack, a
# summary without its hold slack, and a missing SPEF. The first must pass
# as open once its key is listed.
flat-timing-selftest:
	@rm -rf $(FLAT_TIMING_OUT)/selftest
	@mkdir -p $(FLAT_TIMING_OUT)/selftest/negative_slack $(FLAT_TIMING_OUT)/selftest/broken_summary
	@cp $(FLAT_TIMING_CASE)/negative_slack/func_slow.json $(FLAT_TIMING_OUT)/selftest/negative_slack/
	@cp $(FLAT_TIMING_CASE)/broken_summary/func_slow.json $(FLAT_TIMING_OUT)/selftest/broken_summary/
	@echo "rim_top_flat_timing  case of the self-test" > $(FLAT_TIMING_OUT)/selftest/pending
	$(PYTHON) $(FLAT_TIMING_SCRIPT) --summaries-only --modes func --corner slow=cells,macros \
	    --instances u_beam0 --pending /dev/null --out $(FLAT_TIMING_OUT)/selftest/negative_slack \
	    > $(FLAT_TIMING_OUT)/selftest/negative_slack.txt; \
	status=$$?; cat $(FLAT_TIMING_OUT)/selftest/negative_slack.txt; \
	test $$status -eq 1 && grep -q "^FAIL func slow: setup WNS -0.1200 ns" $(FLAT_TIMING_OUT)/selftest/negative_slack.txt \
	    || { echo "flat-timing-selftest: the negative slack was not caught (exit $$status)"; exit 1; }
	$(PYTHON) $(FLAT_TIMING_SCRIPT) --summaries-only --modes func --corner slow=cells,macros \
	    --instances u_beam0 --pending $(FLAT_TIMING_OUT)/selftest/pending \
	    --out $(FLAT_TIMING_OUT)/selftest/negative_slack > $(FLAT_TIMING_OUT)/selftest/listed.txt; \
	status=$$?; cat $(FLAT_TIMING_OUT)/selftest/listed.txt; \
	test $$status -eq 0 && grep -q "^OPEN func slow: setup WNS -0.1200 ns" $(FLAT_TIMING_OUT)/selftest/listed.txt \
	    || { echo "flat-timing-selftest: the listed negative slack did not pass as open (exit $$status)"; exit 1; }
	$(PYTHON) $(FLAT_TIMING_SCRIPT) --summaries-only --modes func --corner slow=cells,macros \
	    --instances u_beam0 --pending $(FLAT_TIMING_OUT)/selftest/pending \
	    --out $(FLAT_TIMING_OUT)/selftest/broken_summary > $(FLAT_TIMING_OUT)/selftest/broken_summary.txt; \
	status=$$?; cat $(FLAT_TIMING_OUT)/selftest/broken_summary.txt; \
	test $$status -eq 1 && grep -q "^FAIL func slow: cannot read" $(FLAT_TIMING_OUT)/selftest/broken_summary.txt \
	    || { echo "flat-timing-selftest: the broken summary was not caught (exit $$status)"; exit 1; }
	$(PYTHON) $(FLAT_TIMING_SCRIPT) $(FLAT_TIMING_ARGS) \
	    --top-netlist $(FLAT_TIMING_CASE)/absent/rim_top.v --top-spef $(FLAT_TIMING_CASE)/absent/rim_top.spef \
	    --partition-netlist $(FLAT_TIMING_CASE)/absent/rim_beam.v \
	    --partition-spef $(FLAT_TIMING_CASE)/absent/rim_beam.spef \
	    --pnr false --pending $(FLAT_TIMING_OUT)/selftest/pending --out $(FLAT_TIMING_OUT)/selftest/missing \
	    > $(FLAT_TIMING_OUT)/selftest/missing.txt; \
	status=$$?; cat $(FLAT_TIMING_OUT)/selftest/missing.txt; \
	test $$status -eq 1 && grep -q "^FAIL missing input: .*rim_beam.spef" $(FLAT_TIMING_OUT)/selftest/missing.txt \
	    || { echo "flat-timing-selftest: the missing SPEF was not caught (exit $$status)"; exit 1; }
	@echo "flat-timing-selftest: every bad case failed as expected"
