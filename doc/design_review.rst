.. ============================================================================
.. design_review.rst
.. Palembango-RIM design review findings and their dispositions
.. ============================================================================

=======================================
Palembango-RIM design review
=======================================

1 Findings
==========

The design was reviewed before RTL against its requirements of detection
range, sensitivity, throughput, reset and scan safety, and area. Each finding
below names the case that fails, its severity, the change the specification
now carries or the reason for none, and the test or run that covers it.
Sections are those of the Palembango-RIM specification.

The status column gives the run that covered each finding, from the run
record. Bench runs B1 (partition) and B2 (top) are the sign-off command's
bench check, and the layout runs are named in the run table.

.. list-table::
   :header-rows: 1
   :widths: 7 28 8 30 20 14

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-01
     - An SSB one synchronization-raster step (1.44 MHz) off the carrier
       centre falls partly into the transition band of the second half-band
       stage and lies 48 subcarriers off the reference. A 64-sample segment
       has zero gain at an offset of 120 kHz, so such an SSB is not found.
     - High
     - A programmable NCO and complex multiplier per antenna ahead of the
       decimator (specification, 4.3 Frequency shift).
     - Top bench cases offset1 and offset3
     - Passed in B2 (offset1, and offset3 in the workload run)
   * - DR-02
     - At 8 dB below the noise per subcarrier, 16 periods find the PSS, but a
       differential SSS metric over 126 subcarrier pairs reaches about 3.8 dB,
       where about 13 dB is needed to beat the 335 wrong hypotheses.
     - High
     - PSS and SSS are captured together and both transformed, and each
       hypothesis is tested coherently against a smoothed channel estimate
       from the PSS, with a best-to-second ratio (4.11 Capture to 4.13
       Identity test).
     - Model sweep of identification rate against SNR (model/sweep_ident.py),
       top bench case lowsnr
     - Passed in B2 (lowsnr); sweep identifies 22 of 24 cells at -12 dB
   * - DR-03
     - The accumulators are cleared only by the rank, so from an SRAM content
       of all ones after power-up every bin saturates.
     - High
     - The first period of a search writes its bins afresh, and the rank only
       reads (4.9 Max-hold, accumulation and rank).
     - Sign-off gate-level simulation from random and all-ones starts,
       partition bench runs abort-then-search and reset-then-search
     - Bench runs passed in B1; gate-level runs from random and all-ones
       starts passed in F3 (partition) and TS2 (top)
   * - DR-04
     - The bin window ends before the lags of its last positions and the SSS
       of its last candidates are complete.
     - High
     - The sample window is the bin window plus 257 samples, the capture
       window is 8 * BINS + 828 samples and starts 16 samples early, so every
       candidate's SSS lies inside it, and positions beyond the bin window are
       dropped (4.2 Sequencer and windows, 4.11 Capture).
     - Partition bench cases window1 and window1024, top bench cases one_bin
       and last_bin
     - Passed in B1 and B2 (last_bin); one_bin passes but is not in the run list
   * - DR-05
     - A partition's reset is driven by a scan flip-flop during shift.
     - High
     - Each partition has its own reset synchronizer in the top, cleared
       directly by rst_n, with the scan_mode bypass after its last stage (2.2
       Resets, 2.3 Scan).
     - Top-level scan shift simulation through all 16 chains, after scan
       insertion; partition bench run with clk stopped
     - clock_stop passed in B1; the top's shift simulation passed through
       all 16 chains on the final layout of TR5
   * - DR-06
     - The ten top-level SRAMs do not fit a 300 um spine, because a 256x32
       measures 416.64 um by 118.78 um.
     - High
     - A spine of about 460 um holds the macros unrotated, five in each half,
       with a band of about 140 um (11.2 Floorplan).
     - First placement of rim_top, its picture and its region utilization
     - Placed in T1 and T2; routing needed a spine of 690 um and a band of
       185 um (TG10, record "Runs TG6 to TR5")
   * - DR-07
     - The area budget has no margin.
     - High
     - The lane sums are kept at 16 bits and each segment magnitude is
       rounded by ``round_14``, the outline is checked at the first placement,
       and LAG_ENGINES can fall back to 29 or 30 (8 Word widths, 9 Throughput,
       11.1 Area and outline).
     - Cell and area counts at the first synthesis and placement of each level
       (runs/)
     - Open: cells 43% over the estimate, die 9.232 mm2 against 7 mm2 (S2,
       TR5), listed as rim_top_outline
   * - DR-08
     - A core reset or a configuration change during an access breaks the
       handshake from clk to aclk.
     - Medium
     - The core reset state is synchronized into the AXI domain and core
       resources answer SLVERR, the configuration is copied at search start,
       and rst_n has a minimum length (2.2 Resets, 5 Registers). The core's
       answer is a level that a reset clears and the AXI side never takes
       as an answer (interface, 3.4).
     - Top bench runs asserting rst_n in each core cycle of an AXI read and of
       an AXI write, reads of RESULTS and STATUS with rst_n falling in each
       clk cycle around them at two phases, and runs with aresetn and
       configuration writes during a search
     - Passed in B2 (resets, config, axi), B10 and B11 (resets); the reads
       across rst_n failed on the toggled answer before commit 9c76755 (B8)
   * - DR-09
     - The rank and the merge keep several entries for one strong cell.
     - Medium
     - The rank takes local maxima with neighbour suppression, the merge drops
       an entry within one bin of a stronger one of the same N_ID_2 on another
       beam, and a repeated cell ID is written once (4.9, 4.10 Merge, 4.14
       Results).
     - Top bench case beams
     - Passed in B2
   * - DR-10
     - The required lag rate is met only from 29 lag engines on.
     - Medium
     - None needed, because every value from 29 to 40 meets the rate, and 29
       or 30 remains the area fallback (9 Throughput).
     - Workload runs printing FIGURE lags_per_kcycle
     - 101 lags per 1,000 cycles at 29 engines (B1, B2)
   * - DR-11
     - A rotated SRAM would have its supply bars parallel to the Metal5 straps
       of the grid.
     - Medium
     - No SRAM is rotated (11.2 Floorplan).
     - Floorplan check of macro orientation, sign-off macro and grid checks
     - Floorplan checks pass (P14, T2); sign-off's macro and grid checks pass
       at both levels (F3, TS2)

2 Further cases
===============

Five further cases were examined. Each is listed below with its disposition
in this design.

.. list-table::
   :header-rows: 1
   :widths: 7 30 32 20 14

   * - ID
     - Case
     - Disposition
     - Covered by
     - Status
   * - C-1
     - When the SSB period exceeds the TDD period, the capture can fall into a
       TDD period without an SSB.
     - Fixed by SPACING and PHASE, with the capture SPACING periods after the
       last search period (4.2 Sequencer and windows).
     - Top bench cases ssb_period and ssb_phase_wrong
     - ssb_period passed in B2; ssb_phase_wrong passes but is not in the run list
   * - C-2
     - A coherent SSS test would be upset by the carrier phase step between
       the PSS and SSS symbols.
     - Fixed by scoring each hypothesis by the squared magnitude of its
       complex sum (4.13 Identity test). The stimulus restarts the carrier
       phase at each symbol.
     - Top bench case phase90 and every other top bench case
     - Passed in B2 (phase90 within the random run)
   * - C-3
     - An asynchronous reset assertion breaks the unsynchronized paths between
       the two clock domains.
     - Fixed by resetting every register that drives the other domain
       synchronously, through its D input (2.2 Resets). Zero-delay simulation
       cannot show metastability, so the structure is the defence, and the
       runs check only the logical outcome.
     - Top bench reset runs at each cycle of a transfer
     - Passed in B2 (resets) and in the four-state reset simulation
   * - C-4
     - The merge could discard a different cell with a similar delay on
       another beam.
     - Fixed, because an entry is dropped only for a stronger entry of the
       same N_ID_2 (4.10 Merge).
     - Top bench case beams
     - Passed in B2
   * - C-5
     - The accumulated bins have no headroom.
     - Fixed by ACC_SHIFT with rounding, a saturation flag in the results, and
       the earlier bin winning a tie (4.9 Max-hold, accumulation and rank).
     - Partition bench cases sat_shift0 and sat_shift3
     - Passed in B1

3 Open points in the specification
==================================

A check of the specification against its own figures found the points below,
which it left unclear. A testbench checks a point only once it is settled,
and each settled row names where and the bench cases that check it.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - ID
     - Point
     - Affects
   * - O-1
     - A lag-engine block needs samples up to ``jK + K + 256``, which lie
       beyond the ``8 * BINS + 257`` samples of the window whenever
       ``8 * BINS`` is not a multiple of ``K``. Settled in the specification:
       a block also starts once every sample of the window is written.
     - 4.8 Lag engine schedule, 6 Partition ports
   * - O-2
     - ``sts_lags`` counts one lag per position and phase, but it is not
       stated whether lanes of the last block at positions of ``8 * BINS``
       and above are counted. Settled: every lane of every block that runs
       counts, K lags per batch.
     - 4.8 Lag engine schedule, figure ``lags_per_kcycle``
   * - O-3
     - ``STATUS.CORE_RESET`` could never be read as 1, because ``STATUS`` is
       a core resource and answers SLVERR with data 0 while the core reset
       state is set. Settled: bit 2 reads 0, and SLVERR signals core reset.
     - 5 Registers
   * - O-4
     - The outcome is not defined for ``PHASE`` at or above ``SPACING`` (no
       period matches), ``SPACING`` from 17 to 31, ``BINS`` from 1025 to
       2047, addresses from 0x1400 to 0x1FFF, writes to ``RESULTS``, START
       and ABORT in one write, and START during core reset. Settled in the
       Palembango-RIM interface, sections 3.5 and 3.6. Checked by the top
       bench cases ``test_phase_unmatched``, ``test_spacing_wide`` and
       ``test_bins_clamp`` and the START and ABORT write during a search
       (run ``config``), ``test_start_abort_idle`` and
       ``test_start_in_reset`` (run ``axi``), and ``test_result_space`` (run
       ``fine_offset``). All pass in run B4.
     - 4.2 Sequencer and windows, 5 Registers
   * - O-5
     - The clearing of ``STATUS.DONE`` is not stated, nor whether
       ``IRQ_STATUS.DONE`` is set when ``IRQ_ENABLE.DONE`` is clear, nor
       which reset clears the search count. Settled in the Palembango-RIM
       interface, section 3.7, with a clear of ``IRQ_STATUS.DONE`` in the
       cycle of a new DONE in section 7. Checked by the top bench cases
       ``test_bins_clamp`` and ``test_irq_collision`` (run ``config``), the
       ABORT and ``aresetn`` step while idle of run ``resets``, and the DONE
       check of every top run while a search is busy. All pass in run B4.
     - 4.14 Results, 5 Registers
   * - O-6
     - The period numbering does not say whether the first numbered period
       is 0, nor what a ``frame_strobe`` away from the ``TDD_PERIOD`` wrap
       does to the position count. Settled in the Palembango-RIM interface,
       section 2.3. Checked by the top bench case ``test_numbering`` (run
       ``config``), which passes in run B4.
     - 4.2 Sequencer and windows
   * - O-7
     - Record word 0 bit 30 is 0 when the identity test did not run, but the
       case in which it does not run is not stated, nor whether the
       once-only rule for a cell ID applies to such records. Settled in the
       Palembango-RIM interface, section 3.8. Every top run checks that each
       record has bits 31:30 set and that no N_ID repeats within a search.
       The top bench case ``test_repeat`` (run ``fine_offset``) runs a case
       whose second candidate carries the N_ID of the first, twice, so the
       second search writes the cell again. All pass in run B4.
     - 4.14 Results

4 Review of the changed top floorplan
=====================================

The top floorplan was changed after the partition reached its 62% outline:
the SRAM stacks stand against the die edges with their own logic in their
pin channels (11.2 Floorplan). The changed plan was reviewed as the first
plan was, against the requirements alone. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 32 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F-1
     - Capture buffers 2 and 3 share one read gate a bit, but stand in
       different stacks, capture 2 at the north edge and capture 3 next to
       the band in the south, so their read data cross the band and at
       least 32 more nets pass every SRAM between them.
     - Medium
     - Not fixed. The order with the FFT store and captures 0 to 3 in the
       north and the peak list and captures 4 to 7 in the south overflowed
       on 8 Metal3 edges across the band 280 um west of the spine (run
       TA9), where the order of run TA5 routes. The split costs crossings
       but no timing.
     - Runs TA8 and TA9 in the record "Runs TO1 to TO5 and TA1 to TA12"
   * - F-2
     - The area table and the outline still gave the figures of the
       earlier floorplan, and the plan did not state the miss of the 7 mm2
       outline.
     - Medium
     - Fixed. 11.1 Area and outline gives the measured figures of the
       current layouts and the miss with its cause.
     - Utilization runs U2 and U3
   * - F-3
     - A cell that placement repair puts more than 100 um from every pin
       channel, for example on the strip beside capture 3 near the south
       bay, is not moved into a channel and is left to the legaliser.
     - Low
     - Kept. Such cells go to the nearest free rows, and in run TA5 none
       moved more than 200 um and 32 more than 50 um. The regions are
       fences for the detailed placer, and the cells that repair adds in
       a channel join its group.
     - Run TA5, placement gate of TA8
   * - F-4
     - With Metal5 straps of a coarse pitch over the stacks, some SRAMs'
       array supply (VDDARRAY!, a 73.3 um band of Metal4 bars) could get no
       via.
     - Low
     - Not a fault of this grid: each spine SRAM has a macro grid of its
       own with Metal5 straps 10 um apart across its whole height.
     - Sign-off grid, LVS and IR checks of the top
   * - F-5
     - The plan does not state the SRAMs' BIST inputs, and no memory test
       path exists.
     - Low
     - Documented. Every BIST input is tied inactive in the SRAM wrappers
       and the release has no memory test, which the requirements do not
       ask for (Palembango-RIM integration guide, 9 SRAMs, BIST and delay pins).
     - Sign-off equivalence and bench checks of both levels
