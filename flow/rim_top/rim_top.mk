# ============================================================================
# rim_top.mk
# Sources, partition views and checks of the rim_top level
# ============================================================================

FLOW_LEVELS += rim_top

rim_top_RTL        = $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/rtl/top/*.sv)) \
                     $(ROOT)/rtl/beam/rim_beam.sv
rim_top_SDC        = sdc/rim_top_func.sdc
rim_top_SDC_MODES  = func shift
rim_top_MACROS     = RM_IHPSG13_1P_256x32_c2_bm_bist
rim_top_CLOCK_PORTS = clk aclk

# Placement: clock gates moved to their registers ahead of the placement
# repair, ideal latency at the gates' clock pins (ns), and the setup margin
# of the placement repair and its gate (ns). The tree moves a gate to its
# registers and clocks it ahead of them: on layout TB29 it moved
# u_merge.u_store_gate 499 um, and the gate's enable lost 1.47 ns from
# placement to sign-off. The latency is the gates' delay to their registers
# at the slow corner on TB29, 0.75 ns at the median register (0.50 ns at
# the median gate). With hold repaired after global routing alone,
# placement lost up to 0.207 ns to sign-off (run TH9). On the wider
# partitions it lost 0.330 ns at a scan input with a margin of 0.30 ns
# (probe TH24), 0.743 ns at the sequencer's state with 0.33 ns (TH26) and
# 0.012 ns with 0.40 ns (TH27).
rim_top_CLOCK_GATE_PLACE   ?= 1
rim_top_CLOCK_GATE_LATENCY ?= -0.75
rim_top_PLACE_SETUP_MARGIN ?= 0.40

# Early latency at the partitions' clock pins before the tree (ns), on top
# of the view's shortest clock tree path (0.811 ns, slow). On layout TB27
# at the slow corner u_beam2/clk was clocked 0.637 ns after the port and
# the sequencer register that drives its pk_ready 2.559 ns after it, which
# is 1.922 ns in all, where placement had taken 0.811 ns.
rim_top_BLOCK_CLOCK_LATENCY ?= -1.11

# Setup margins of the repairs after the tree and after global routing
# (ns), and their gates. Global routing's margin is at least the loss that
# the stage-margin record measured there (0.530 ns, run SM11). The tree's
# repair reached only 0.43 ns when asked for that stage's loss of 0.68 ns
# (run TA16), held back by kept port buffers too weak for their wires. With
# those sized it aims at that loss, and reached 0.79 ns on one partition
# (run TB9) and 0.627 ns on the next (run TB16), at a partition's config
# input. That input is the gain shift into the west partitions, 1.4 mm of
# repeated wire from the die's centre at best. After the RTL mends it read
# 0.345 ns after the tree and 0.451 ns after global routing, while no
# endpoint of the level read below 0.818 ns on the routed database after
# the ECO (run TB27). Both gates therefore stand below their margins.
rim_top_CTS_SETUP_MARGIN ?= 0.70
rim_top_CTS_SETUP_GATE   ?= 0.30
rim_top_GRT_SETUP_MARGIN ?= 0.53
rim_top_GRT_SETUP_GATE   ?= 0.40

# Hold is repaired after global routing alone, with the delay cells, at
# HOLD_SLACK_MARGIN (config.mk), and on the routed database at 0.10 ns.
# The estimate from the placement lost up to 0.302 ns of hold at the fast
# corner to sign-off (run TH6), and a hold margin after the tree that
# covers it took 7,905 cells (run TH5); the routed repair works on the
# extraction, which sign-off's loses nothing to.
rim_top_CTS_HOLD_MARGIN      ?= none
rim_top_GRT_HOLD_DELAY_CELLS ?= 1
rim_top_ECO_HOLD_MARGIN      ?= 0.10

# Clock tree: each SRAM is clocked from this net level below the port (0
# leaves it on the tree's leaves)
rim_top_SRAM_CLOCK_LEVEL ?= 2

rim_top_CLOCK_LIBS  = $(filter %_slow.lib,$(rim_top_VIEW_LIBS))
rim_top_BLACKBOXES = rim_beam
rim_top_PARAMETERS =

# The shared floorplan check is written for a partition; the top's own
# rules are held by check-top-floorplan-rim_top
rim_top_CHECK_ARGS = --macro-count 14

.PHONY: partition-views-rim_top check-outline-rim_top check-top-floorplan-rim_top check-top-floorplan-selftest \
        timing-rim_top picture-rim_top check-tm2-rim_top check-tm2-selftest clock-window-rim_top

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The top reads the LEF that views-rim_beam writes from the partition's
# placed database, and the slow, typical and fast Liberty that
# views-rim_beam-routed writes from its routed database with sign-off's
# extraction, each corner in a session of its own. With ideal clocks the
# timer puts the view's clock tree path back on the partition's clock pin
# as negative latency, so placement sees the routed partition's own paths.
RIM_TOP_VIEWS      := $(FLOW_BUILD)/rim_beam/views
RIM_TOP_ROUTED_VIEWS := $(ROOT)/$(BUILD)/backend/rim_beam/views
rim_top_VIEW_LEFS   = $(RIM_TOP_VIEWS)/rim_beam.lef
rim_top_VIEW_LIBS   = $(foreach corner,slow fast typ,$(RIM_TOP_ROUTED_VIEWS)/rim_beam_$(corner).lib)

# The partition view is no platform macro, so the floorplan check gets its
# LEF beside the level's own. Synthesis stays without it.
check-floorplan-rim_top: private rim_top_LEFS += $(rim_top_VIEW_LEFS)

# No stage of the shared flow hashes the views, so new views clear the top's
# stamps from the floorplan on and every later stage runs again.
partition-views-rim_top: views-rim_beam views-rim_beam-routed
	$(STAMP) --stamp $(rim_top_STAMPS)/views.stamp \
	    --input $(rim_top_VIEW_LEFS) $(rim_top_VIEW_LIBS) \
	    -- bash -c 'mkdir -p $(rim_top_STAMPS); \
	        find $(rim_top_STAMPS) -name "*.stamp" ! -name synth.stamp ! -name views.stamp -delete'

floorplan-rim_top: partition-views-rim_top

# ----------------------------------------------------------------------------
# Die outline against its limit
# ----------------------------------------------------------------------------

check-outline-rim_top: floorplan-rim_top
	@cat $(rim_top_REPORTS)/floorplan_outline.txt
	@grep -q "^die_limit_met *yes$$" $(rim_top_REPORTS)/floorplan_outline.txt \
	    || { echo "check-outline-rim_top: the die is over its area limit"; exit 1; }

# ----------------------------------------------------------------------------
# Floorplan rules of the top
# ----------------------------------------------------------------------------

# The shared floorplan check is written for a partition (one pin edge, every
# macro in R0), so the top is held to rules of its own
check-top-floorplan-rim_top: place-rim_top partition-views-rim_top
	$(PYTHON) $(ROOT)/flow/rim_top/check_top_floorplan.py --def $(rim_top_RESULTS)/3_place.def \
	    --lef $(FLOW_PLATFORM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(rim_top_VIEW_LEFS) \
	    --config $(ROOT)/flow/rim_top/config.mk

# The bad case turns one partition and one SRAM wrongly and moves one output
# bit off its input's row. It must fail on exactly the rules in expected.txt.
TOP_FLOORPLAN_CASE := $(ROOT)/tests/cases/top_floorplan

check-top-floorplan-selftest:
	@mkdir -p $(FLOW_BUILD)/rim_top
	$(PYTHON) $(ROOT)/flow/rim_top/check_top_floorplan.py --def $(TOP_FLOORPLAN_CASE)/bad.def \
	    --lef $(TOP_FLOORPLAN_CASE)/blocks.lef --config $(TOP_FLOORPLAN_CASE)/settings.mk \
	    --partition test_block --sram test_sram --srams-per-half 2 \
	    > $(FLOW_BUILD)/rim_top/top_floorplan_selftest.txt; \
	status=$$?; \
	cat $(FLOW_BUILD)/rim_top/top_floorplan_selftest.txt; \
	grep "^FAIL" $(FLOW_BUILD)/rim_top/top_floorplan_selftest.txt | cut -c7-22 | sed "s/ *$$//" \
	    | diff - $(TOP_FLOORPLAN_CASE)/expected.txt && test $$status -eq 1 \
	    || { echo "check-top-floorplan-selftest: the bad case did not fail as expected (exit $$status)"; exit 1; }
	@echo "check-top-floorplan-selftest: the bad case failed as expected"

# ----------------------------------------------------------------------------
# TopMetal2 wide-line spacing (TM2.bR)
# ----------------------------------------------------------------------------

check-tm2-rim_top: place-rim_top
	$(PYTHON) $(ROOT)/flow/rim_top/check_tm2_spacing.py $(rim_top_RESULTS)/3_place.def \
	    --lef $(FLOW_PLATFORM)/lef/sg13g2_tech.lef \
	    --report $(rim_top_BUILD)/tm2_spacing.txt

# The bad case has one pair of wide straps 3 um apart over 400 um, and must
# fail with exactly that violation
check-tm2-selftest:
	@mkdir -p $(FLOW_BUILD)/rim_top
	$(PYTHON) $(ROOT)/flow/rim_top/check_tm2_spacing.py $(ROOT)/tests/cases/tm2/bad_straps.def \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    --report $(FLOW_BUILD)/rim_top/tm2_selftest.txt; \
	status=$$?; \
	test $$status -eq 1 && grep -q ", 1 violations$$" $(FLOW_BUILD)/rim_top/tm2_selftest.txt \
	    || { echo "check-tm2-selftest: the bad case was not caught (exit $$status)"; exit 1; }
	@echo "check-tm2-selftest: the bad case failed as expected"

# ----------------------------------------------------------------------------
# Placed timing with the partition views, and use of the band and spine
# ----------------------------------------------------------------------------

timing-rim_top: place-rim_top partition-views-rim_top
	for mode in $(rim_top_SDC_MODES); do \
	    RIM_TOP_VIEW_LIBS="$(filter %_slow.lib,$(rim_top_VIEW_LIBS))" TIMING_MODE=$$mode \
	        $(rim_top_PNR) $(ROOT)/flow/rim_top/timing_views.tcl || exit 1; \
	done
	$(rim_top_PNR) $(ROOT)/flow/rim_top/region_report.tcl

# ----------------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------------

# Drawn from the DEF by a script of the top's own, which reads the partition
# view and keeps the file under 300 kB on the larger die
picture-rim_top: place-rim_top partition-views-rim_top
	$(STAMP) --stamp $(rim_top_STAMPS)/picture.stamp \
	    --input $(rim_top_STAMPS)/place.stamp $(rim_top_STAMPS)/views.stamp $(ROOT)/flow/rim_top/save_image.py \
	    --output $(ROOT)/doc/images/rim_top_place.png \
	    -- $(PYTHON) $(ROOT)/flow/rim_top/save_image.py --def $(rim_top_RESULTS)/3_place.def \
	           --lef $(rim_top_LEFS) $(rim_top_VIEW_LEFS) --output $(ROOT)/doc/images/rim_top_place.png
	@test $$(stat -c %s $(ROOT)/doc/images/rim_top_place.png) -lt 307200 \
	    || { echo "picture-rim_top: doc/images/rim_top_place.png is 300 kB or more"; exit 1; }

# ----------------------------------------------------------------------------
# Back end
# ----------------------------------------------------------------------------

# From the clock tree on, the top times the partition by its routed views,
# and the GDS merge takes the partition's final GDS
cts-rim_top: views-rim_beam-routed

# ----------------------------------------------------------------------------
# Window of skew between clk and aclk
# ----------------------------------------------------------------------------

# Worst crossings between the clocks at each corner, one session a corner,
# on the routed top with sign-off's extraction
CLOCK_WINDOW_OUT ?= $(ROOT)/$(BUILD)/analysis/clock_window_rim_top

clock-window-rim_top: final-rim_top
	rm -rf $(CLOCK_WINDOW_OUT)
	mkdir -p $(CLOCK_WINDOW_OUT)
	for corner in $(BACKEND_CORNERS); do \
	    case $$corner in slow) cells=$(VIEW_CELLS_slow); macros=$(VIEW_MACROS_slow);; \
	        typ) cells=$(VIEW_CELLS_typ); macros=$(VIEW_MACROS_typ);; \
	        fast) cells=$(VIEW_CELLS_fast); macros=$(VIEW_MACROS_fast);; esac; \
	    spef=$(rim_top_BACK_EXTRACTION)/parasitics/$${cells#sg13g2_stdcell_}.spef; \
	    [ -f $$spef ] || { echo "clock-window-rim_top: $$spef not found"; exit 1; }; \
	    WINDOW_CORNER=$$corner WINDOW_SPEF=$$spef WINDOW_SDC=$(ROOT)/$(rim_top_SDC) \
	    WINDOW_DB=$(rim_top_BACK_RESULTS)/6_final.odb WINDOW_OUT=$(CLOCK_WINDOW_OUT)/$$corner.tsv \
	    WINDOW_LIBERTY="$(FLOW_PLATFORM)/lib/$$cells.lib $(FLOW_PLATFORM)/lib/$(rim_top_MACROS)_$$macros.lib $(RIM_TOP_ROUTED_VIEWS)/rim_beam_$$corner.lib" \
	        $(PNR_EXE) -threads 4 -no_splash -exit $(FLOW_COMMON)/clock_window.tcl \
	        > $(CLOCK_WINDOW_OUT)/$$corner.log 2>&1 || { tail $(CLOCK_WINDOW_OUT)/$$corner.log; exit 1; }; \
	done
	cat $(CLOCK_WINDOW_OUT)/*.tsv
