.. ============================================================================
.. rim_beam_first_synthesis.rst
.. First synthesis of the partition and the LAG_ENGINES choice
.. ============================================================================

=============================================
Run S1 and S2: first synthesis of rim_beam
=============================================

Run S1 synthesized ``rim_beam`` at commit 4c8ed8f, the first commit whose RTL
elaborated, with ``LAG_ENGINES`` at the planned 32, every unit and all four
SRAMs in place (``make synth-rim_beam``, slow corner Liberty, 6 threads). The
count below is from the synthesized netlist, before the scan flops are swapped
in at the floorplan.

==============================  ==========  ==========
Figure                          S1 (K=32)   S2 (K=29)
==============================  ==========  ==========
Commit                          4c8ed8f     c8d4942
Standard cells                  42,927      40,105
Flip-flops                      9,701       9,142
Standard-cell area (um2)        824,250     766,883
==============================  ==========  ==========

The estimate was 28,000 cells per partition, so S1 came out 53% over. Most of
the excess is registers: the lanes hold 2 x 16 accumulator bits each, and the
magnitude unit's rotating lane sums and the max-hold unit's whole-batch
metrics add 16 bits per lane and reference each, which the estimate did not
count.

The count falls by about 940 cells per lag engine. Taken over the whole range
of 16 to 40 engines, 16 would come nearest 28,000 cells, but the partition
must complete 100 lags per 1,000 cycles, which needs at least 29 engines
(section *Throughput* of the specification), and at 16 the history ring is
overrun for long bin windows. ``LAG_ENGINES`` was therefore set once, to 29,
the value in the range that meets the throughput goal with the fewest cells.
Run S2 is the synthesis at that value. The partition bench then printed
``FIGURE lags_per_kcycle 101`` under the sign-off command's bench check.

The count remains 43% over the estimate at 29 engines. No function was cut
and nothing was padded. The area work that follows is recorded in the
placement runs.
