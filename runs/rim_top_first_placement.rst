.. ============================================================================
.. rim_top_first_placement.rst
.. First placement of the top level
.. ============================================================================

===================================
Run T1: first placement of rim_top
===================================

Run T1 synthesized and placed ``rim_top`` at full size with the four
partitions as hardened blocks, read as a LEF and Liberty written from the
placed partition (``make views-rim_top place-rim_top timing-rim_top``, 4
threads). The die is derived by the floorplan script from the partition's
outline and the top's measured cell area, with every flop counted at its
scan-flop area.

==========================================  ============================
Figure                                      T1
==========================================  ============================
Top-level cells after synthesis             34,382 (11,246 registers)
Top-level cells after placement             42,147
Partition outline                           1,569.6 x 1,126.4 um
Die                                         3,872.2 x 2,411.6 um, 9.338 mm2
Aspect ratio                                1.61
Band height, cells in band, use             143.6 um, 11,821, 59.2%
Spine width, cells in spine, use            712.8 um, 30,326, 66.4%
func setup WNS / TNS on clk (slow)          -0.268 ns / -1.741 ns
Failing setup endpoints                     11 of 23,922
func setup on aclk                          met
func hold WNS on clk (ideal clocks)         -0.501 ns, 74 SRAM data inputs
TM2.bR check                                0 violations
Top floorplan rules                         18 of 18 pass
==========================================  ============================

The worst setup paths are the FFT's partial products and the capture read
multiplexer into the FFT store's write data. The spine had to grow from the
planned 460 um to 712.8 um to hold the top's measured cell area beside the
ten SRAMs. Placed setup is within 5% of the period (-0.33 ns).

The outline misses its target. Four partitions of 1.77 mm2 each and the top
region give 9.34 mm2 against 7 mm2, and the shape is 1.61 to 1 against about
3 to 2. A 7 mm2 die needs partitions of about 1,170 x 865 um, that is about
0.57 mm2 of standard cells per partition against the 0.90 mm2 measured. A
region that held the frequency shift, decimators and beamformer near the
centre was tried and reverted, because total negative slack doubled. The
early sign-off run on the placed DEF passed lock, sdc, constrained and
exceptions (SIGNOFF PARTIAL). Nothing after placement has run.

Run T2 repeated the placement on a clean clone at commit 4b509f1, with the
partition from run P14 and its views written by ``views-rim_beam``
(``make place-rim_top timing-rim_top check-top-floorplan-rim_top``, 4
threads, 70 s wall). Placed func setup on clk was -0.336 ns with a TNS of
-1.260 ns on 6 of 23,613 endpoints, aclk met, and hold -0.490 ns on 50 SRAM
data inputs before hold repair. The top floorplan rules all passed. Eight
endpoints were reported unclocked, which must be explained before sign-off.
