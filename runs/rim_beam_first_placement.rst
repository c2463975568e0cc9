.. ============================================================================
.. rim_beam_first_placement.rst
.. First placement of the partition
.. ============================================================================

==================================
Run P1: first placement of rim_beam
==================================

Run P1 placed ``rim_beam`` at commit b4de4aa (``LAG_ENGINES`` still 32) with
``make place-rim_beam``: synthesis, floorplan with every flop swapped for its
scan flop, the four 256x64 strips in one column at the north-west corner,
pins on the south edge, and timing-driven global placement with repair. The
whole run took 36 s on 6 threads.

==================================  ==========================
Figure                              P1
==================================  ==========================
Die                                 1401.6 x 1402.4 um
Standard-cell area, scan flops      960,233 um2
SRAM area                           372,722 um2
Utilization at floorplan            61.94%
Utilization after placement         64.80%
Placed cells                        48,841
func setup WNS / TNS                -2.938 ns / -138.0 ns
Failing setup endpoints             157 of 21,118
func hold WNS                       -0.643 ns (299 endpoints)
shift setup and hold                met
==================================  ==========================

The worst setup paths end at the accumulators' SRAM mask and write-enable
pins. One register (``u_accumulate.staged_lane[1]``) drives all 64 mask bits
of a strip through a single ``sg13g2_buf_1`` loaded with 0.58 pF, and the
repair step left slew faults of up to 2.0 ns (limit 0.6 ns) on those pins.
Hold fails only at SRAM inputs, which is expected before hold repair.

The fix is to register and duplicate the lane write enables so that no net
fans out beyond eight, and to find why repair left the slew faults. The die
is square, while a quadrant of the 3:2 top needs a partition about 1.4 times
as wide as it is high. The floorplan check passed 29 of 29 items, and the
early sign-off run on the placed DEF gave SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passing. Power-grid drop was not analysed.
