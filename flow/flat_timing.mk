# ============================================================================
# flat_timing.mk
# Flat timing of rim_top across its partitions
# ============================================================================

# Included after flow/flow.mk and flow/backend.mk, whose variables it reads.
# Each mode and corner is one session on netlists written from the final
# databases and on each level's sign-off extraction at that corner, the
# partition's being read for every copy of it.

FLAT_TIMING_OUT     := $(ROOT)/$(BUILD)/flat_timing
FLAT_TIMING_CASE    := $(ROOT)/tests/cases/flat_timing
FLAT_TIMING_SCRIPT  := $(ROOT)/flow/common/flat_timing.py

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FLAT_DB_rim_top     ?= $(rim_top_BACK_RESULTS)/6_final.odb
FLAT_DB_rim_beam    ?= $(rim_beam_BACK_RESULTS)/6_final.odb

# make signoff runs each level's sign-off into build/signoff/LEVEL_full
FLAT_SPEF_rim_top   ?= $(ROOT)/$(BUILD)/signoff/rim_top_full/parasitics
FLAT_SPEF_rim_beam  ?= $(ROOT)/$(BUILD)/signoff/rim_beam_full/parasitics

# Sign-off names each corner's SPEF after the corner of the cell library
FLAT_SPEF_NAME       = $(VIEW_CELLS_$(1):sg13g2_stdcell_%=%).spef

FLAT_TIMING_INPUTS   = $(FLAT_DB_rim_top) $(FLAT_DB_rim_beam) \
                       $(foreach corner,$(VIEW_CORNERS),$(FLAT_SPEF_rim_top)/$(call FLAT_SPEF_NAME,$(corner)) \
                           $(FLAT_SPEF_rim_beam)/$(call FLAT_SPEF_NAME,$(corner)))

FLAT_TIMING_ARGS     = --top rim_top --partition rim_beam --instances u_beam0 u_beam1 u_beam2 u_beam3 \
                       --modes $(rim_top_SDC_MODES) --sdc-dir $(ROOT)/sdc \
                       $(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(VIEW_CELLS_$(corner)),$(VIEW_MACROS_$(corner))) \
                       --macros $(rim_top_MACROS) $(rim_beam_MACROS) --platform $(FLOW_PLATFORM)

FLAT_TIMING_LEVELS   = --top-db $(FLAT_DB_rim_top) --partition-db $(FLAT_DB_rim_beam) \
                       $(foreach corner,$(VIEW_CORNERS), \
                           --top-spef $(corner)=$(FLAT_SPEF_rim_top)/$(call FLAT_SPEF_NAME,$(corner)) \
                           --partition-spef $(corner)=$(FLAT_SPEF_rim_beam)/$(call FLAT_SPEF_NAME,$(corner)))

FLAT_TIMING_PNR      = $(PNR_EXE) -threads $(FLOW_THREADS) -no_splash -exit

# The sessions sort the timer's warnings by the tool's own texts
export FLAT_TOOL_TCL

.PHONY: flat-timing-rim_top flat-timing-selftest

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The final results are checked as files, never made here, so this target
# cannot start a layout or sign-off run
flat-timing-rim_top:
	@for file in $(FLAT_TIMING_INPUTS); do \
	    test -f $$file || { echo "flat-timing-rim_top: $$file is missing"; exit 1; }; \
	done
	$(PYTHON) $(FLAT_TIMING_SCRIPT) $(FLAT_TIMING_ARGS) $(FLAT_TIMING_LEVELS) \
	    --pnr "$(FLAT_TIMING_PNR)" --pending $(ROOT)/signoff/pending --out $(FLAT_TIMING_OUT)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Bad cases that must fail: a summary with negative setup slack (which must
# pass as open once its key is listed), a summary without its hold slack,
# missing files, a corner without its SPEFs, a netlist without the
# database's diodes, a SPEF with names that the netlist lacks, and a SPEF
# that enters one net twice. These take the small netlists of the case
# folder, and a session on those with their own SPEFs must pass, as must
# one whose top net feeds two ports of the partition.

FLAT_SELFTEST        = $(FLAT_TIMING_OUT)/selftest
FLAT_SELFTEST_SMALL  = --top rim_top --partition rim_beam --instances u_beam0 --modes func \
                       --sdc-dir $(FLAT_TIMING_CASE)/small --platform $(FLOW_PLATFORM) \
                       --corner slow=$(VIEW_CELLS_slow),$(VIEW_MACROS_slow) --reuse-netlists \
                       --top-spef slow=$(FLAT_TIMING_CASE)/small/rim_top.spef \
                       --pnr "$(FLAT_TIMING_PNR)" --pending $(FLAT_SELFTEST)/pending

# Each case keeps its output in $(FLAT_SELFTEST)/CASE.txt, and the expected
# line and exit status follow the run
FLAT_SELFTEST_EXPECT = status=$$?; cat $(FLAT_SELFTEST)/$(1).txt; \
                       test $$status -eq $(3) && grep -q "$(2)" $(FLAT_SELFTEST)/$(1).txt \
                           || { echo "flat-timing-selftest: case $(1) did not end as expected (exit $$status)"; exit 1; }

flat-timing-selftest:
	@rm -rf $(FLAT_SELFTEST)
	@mkdir -p $(FLAT_SELFTEST)/negative_slack $(FLAT_SELFTEST)/broken_summary $(FLAT_SELFTEST)/no_diodes
	@cp $(FLAT_TIMING_CASE)/negative_slack/func_slow.json $(FLAT_SELFTEST)/negative_slack/
	@cp $(FLAT_TIMING_CASE)/broken_summary/func_slow.json $(FLAT_SELFTEST)/broken_summary/
	@cp $(FLAT_TIMING_CASE)/small/rim_top.v $(FLAT_TIMING_CASE)/small/rim_top.json $(FLAT_SELFTEST)/no_diodes/
	@cp $(FLAT_TIMING_CASE)/no_diodes/rim_beam.v $(FLAT_TIMING_CASE)/no_diodes/rim_beam.json $(FLAT_SELFTEST)/no_diodes/
	@echo "rim_top_flat_timing  case of the self-test" > $(FLAT_SELFTEST)/pending

	$(PYTHON) $(FLAT_TIMING_SCRIPT) --summaries-only --modes func --corner slow=cells,macros \
	    --instances u_beam0 --pending /dev/null --out $(FLAT_SELFTEST)/negative_slack \
	    > $(FLAT_SELFTEST)/negative_slack.txt; \
	$(call FLAT_SELFTEST_EXPECT,negative_slack,^FAIL func slow: setup WNS -0.1200 ns,1)

	$(PYTHON) $(FLAT_TIMING_SCRIPT) --summaries-only --modes func --corner slow=cells,macros \
	    --instances u_beam0 --pending $(FLAT_SELFTEST)/pending --out $(FLAT_SELFTEST)/negative_slack \
	    > $(FLAT_SELFTEST)/listed.txt; \
	$(call FLAT_SELFTEST_EXPECT,listed,^OPEN func slow: setup WNS -0.1200 ns,0)

	$(PYTHON) $(FLAT_TIMING_SCRIPT) --summaries-only --modes func --corner slow=cells,macros \
	    --instances u_beam0 --pending $(FLAT_SELFTEST)/pending --out $(FLAT_SELFTEST)/broken_summary \
	    > $(FLAT_SELFTEST)/broken_summary.txt; \
	$(call FLAT_SELFTEST_EXPECT,broken_summary,^FAIL func slow: cannot read,1)

	$(PYTHON) $(FLAT_TIMING_SCRIPT) $(FLAT_TIMING_ARGS) \
	    --top-db $(FLAT_TIMING_CASE)/absent/rim_top.odb --partition-db $(FLAT_TIMING_CASE)/absent/rim_beam.odb \
	    $(foreach corner,$(VIEW_CORNERS),--top-spef $(corner)=$(FLAT_TIMING_CASE)/absent/rim_top_$(corner).spef \
	        --partition-spef $(corner)=$(FLAT_TIMING_CASE)/absent/rim_beam_$(corner).spef) \
	    --pnr false --pending $(FLAT_SELFTEST)/pending --out $(FLAT_SELFTEST)/missing \
	    > $(FLAT_SELFTEST)/missing.txt; \
	$(call FLAT_SELFTEST_EXPECT,missing,^FAIL missing input: .*absent/rim_beam_slow.spef,1)

	$(PYTHON) $(FLAT_TIMING_SCRIPT) $(FLAT_SELFTEST_SMALL) --corner typ=$(VIEW_CELLS_typ),$(VIEW_MACROS_typ) \
	    --top-spef typ=$(FLAT_TIMING_CASE)/small/rim_top.spef \
	    --partition-spef slow=$(FLAT_TIMING_CASE)/small/rim_beam.spef \
	    --netlist-dir $(FLAT_TIMING_CASE)/small --out $(FLAT_SELFTEST)/missing_corner \
	    > $(FLAT_SELFTEST)/missing_corner.txt; \
	$(call FLAT_SELFTEST_EXPECT,missing_corner,^FAIL corner typ: no SPEF of rim_beam given,1)

	$(PYTHON) $(FLAT_TIMING_SCRIPT) $(FLAT_SELFTEST_SMALL) \
	    --partition-spef slow=$(FLAT_TIMING_CASE)/small/rim_beam.spef \
	    --netlist-dir $(FLAT_SELFTEST)/no_diodes --out $(FLAT_SELFTEST)/no_diodes \
	    > $(FLAT_SELFTEST)/no_diodes.txt; \
	$(call FLAT_SELFTEST_EXPECT,no_diodes,^FAIL rim_beam: 0 antenna diodes in .* 1 in the database,1)

	$(PYTHON) $(FLAT_TIMING_SCRIPT) $(FLAT_SELFTEST_SMALL) \
	    --partition-spef slow=$(FLAT_TIMING_CASE)/unmatched/rim_beam.spef \
	    --netlist-dir $(FLAT_TIMING_CASE)/small --out $(FLAT_SELFTEST)/unmatched \
	    > $(FLAT_SELFTEST)/unmatched.txt; \
	$(call FLAT_SELFTEST_EXPECT,unmatched,^FAIL func slow: .*unmatched/rim_beam.spef at u_beam0: 1 nets not in the netlist,1)
	@grep -q "^FAIL func slow: .*unmatched/rim_beam.spef at u_beam0: 1 pins not in the netlist" \
	    $(FLAT_SELFTEST)/unmatched.txt || { echo "flat-timing-selftest: the unmatched pin was not caught"; exit 1; }

	$(PYTHON) $(FLAT_TIMING_SCRIPT) $(FLAT_SELFTEST_SMALL) \
	    --partition-spef slow=$(FLAT_TIMING_CASE)/small/rim_beam.spef \
	    --netlist-dir $(FLAT_TIMING_CASE)/small --out $(FLAT_SELFTEST)/small \
	    > $(FLAT_SELFTEST)/small.txt; \
	$(call FLAT_SELFTEST_EXPECT,small,^func   slow .* PASS$$,0)

	$(PYTHON) $(FLAT_TIMING_SCRIPT) $(FLAT_SELFTEST_SMALL) \
	    --partition-spef slow=$(FLAT_TIMING_CASE)/summed/rim_beam.spef \
	    --netlist-dir $(FLAT_TIMING_CASE)/small --out $(FLAT_SELFTEST)/summed \
	    > $(FLAT_SELFTEST)/summed.txt; \
	$(call FLAT_SELFTEST_EXPECT,summed,^FAIL func slow: .*summed/rim_beam.spef at u_beam0: 1 other warnings,1)

	$(PYTHON) $(FLAT_TIMING_SCRIPT) --top rim_top --partition rim_beam --instances u_beam0 --modes func \
	    --sdc-dir $(FLAT_TIMING_CASE)/port_pair --platform $(FLOW_PLATFORM) \
	    --corner slow=$(VIEW_CELLS_slow),$(VIEW_MACROS_slow) --reuse-netlists \
	    --top-spef slow=$(FLAT_TIMING_CASE)/port_pair/rim_top.spef \
	    --partition-spef slow=$(FLAT_TIMING_CASE)/port_pair/rim_beam.spef \
	    --pnr "$(FLAT_TIMING_PNR)" --pending $(FLAT_SELFTEST)/pending \
	    --netlist-dir $(FLAT_TIMING_CASE)/port_pair --out $(FLAT_SELFTEST)/port_pair \
	    > $(FLAT_SELFTEST)/port_pair.txt; \
	$(call FLAT_SELFTEST_EXPECT,port_pair,^PASS func slow: .*port_pair/rim_beam.spef at u_beam0: 1 nets feed two or more ports,0)

	@echo "flat-timing-selftest: every bad case failed as expected and the small cases passed"
