.. ============================================================================
.. rim_beam_area.rst
.. Flops removed from rim_beam without changing its function
.. ============================================================================

=====================
rim_beam flop savings
=====================

The changes below removed registers that the function does not need and
added a few that timing does. Each synthesis figure is the cell count that
``make synth-rim_beam`` writes to ``build/flow/cellcount_rim_beam.txt``, and
each change passed all eleven runs of the partition bench
(``python3 tb/run_bench.py beam``). The last row, P14, is commit 49eb667.

Changes
=======

The max-hold unit kept the K whole-batch metrics of each reference, 1,392
flops at K = 29, to pair each half-sample metric with its own position's
whole metric. A block of K positions touches at most five bins, and the bin
maximum is the same when each half metric is paired with the maximum of the
block's whole metrics in its own bin, because every whole metric of the bin
then enters the running maximum. The unit keeps five such bin maxima per
reference, and its flops fell from 1,578 to 433.

Each SRAM's 64 mask pins were driven by 64 registers holding four distinct
values. Sixteen registers now drive four pins each, which keeps the mask nets
within the fanout limit with the scan chain. The magnitude unit's collection
register and the lane groups' result registers were removed after placed
timing showed +0.56 ns on those paths. The per-lane adders of the
accumulators, the per-reference copies of the write sequence and the rank's
registers were added for timing.

=====================================================  =======  ======  =====  =======
Change                                                 Commit   Cells   Flops  um2
=====================================================  =======  ======  =====  =======
Baseline, ``LAG_ENGINES`` = 29                         e9a99de  40,105  9,142  766,883
Bin maxima, 8 mask registers an SRAM, rank lane stage  P3       39,778  7,852  712,913
Adder for each accumulator lane                        P4       40,385  7,846  717,500
Write sequence for each reference                      d04a9b7  40,643  7,868  723,361
Registered rank reads and saturation flags             43e65fa  40,522  7,914  722,368
Magnitude collection register removed                  P11      40,589  7,813  718,303
16 mask registers an SRAM                              b574637  40,735  7,845  721,046
Lane group result registers removed                    49eb667  40,427  7,456  702,863
=====================================================  =======  ======  =====  =======

After placement (P14) the standard cells take 848,693 um2, against
941,485 um2 at the baseline, with scan flops, buffers and ties. That is the
"Design area" of the detailed placement log less the 372,722 um2 of the
four SRAMs. The placement has 989 tie-high and 693 tie-low cells. The tie-low
cells hold the SRAMs' BIST pins, which the repair gives a tie of their own.
Every flop of the kit has a reset pin, so the 6,790 flops without a reset
keep a tie-high cell for every few of them.

The spec's estimate of 0.58 to 0.67 mm2 of cells is still exceeded. The lane
accumulators (2,784 flops at K = 29) and the magnitude unit's per-lane sums
(1,392 flops) are needed by the schedule of the Palembango-RIM
specification, section 4.8 (Lag engine schedule), and remain the largest
part. Not checked: equivalence of the
changed RTL against the earlier RTL, which the bench covers only through its
runs. A mutant that takes the saturation flag from every lane of a word, not
only the staged lane, survives all eleven bench runs.
