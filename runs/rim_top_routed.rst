.. ============================================================================
.. rim_top_routed.rst
.. Top floorplan for routing, runs TG6 to TR5
.. ============================================================================

============================================
Runs TG6 to TR5: a top floorplan that routes
============================================

1. Cause
========

Global routing of the first top floorplan overflowed on 5,130 gcell edges
(run TG5, record "Runs TK1 to TK4"). The partitions block Metal1 to
TopMetal1 and the top's signals stop at Metal5, so every top wire runs in
the band or the spine. Beside each 416.64 um SRAM the 546 um spine left two
channels of about 65 um, that is 538 upright tracks on Metal2 and Metal4,
and 611 nets had to pass them into the south half: the write and read data
of three capture buffers, the FFT store and the peak list, and the
configuration that the AXI register file sends north.

2. Runs
=======

Each run below repeated floorplan, placement, clock tree and global routing
of the top from its synthesized netlist (about two minutes). The first four
were made on commit a430641 with the change named in the working tree; the
settings of TG10 are those of commit 226e5df.

=====  ==========================================  ========  ==========  ==========  ========
Run    Change                                      Die mm2   Overflow    Setup (ns)  Tightest
=====  ==========================================  ========  ==========  ==========  ========
TG5    first floorplan, spine 546 um, band 140 um  8.724     5,130       +0.046      207%
TG6    spine at least 690 um                       9.074     636         -0.070      149%
TG7    and band 170 um                             9.175     59          +0.104      126%
TG8    and band 185 um                             9.232     1           +0.286      120%
TG9    and a gap of 11.34 um under the band        9.232     3           +0.087      121%
TG10   and 100 rip-up passes in place of 30        9.232     0           +0.087      121%
=====  ==========================================  ========  ==========  ==========  ========

Setup is the flow's own at the slow corner after global routing. With the
spine at 690 um each channel is about 137 um wide and holds 1,140 upright
tracks, about twice the demand, and Metal2 and Metal4 lost all but ten of
their crowded edges (TG6). The remaining overflow then lay across the band,
on Metal3 and Metal5, about 150 um west of the spine, where the frequency
shift, the beamformer and the pass-through cross over::

    violation type: Horizontal congestion
        comment: capacity:29 usage:34 congestion:5
        bbox = (1418.4000, 1123.2000) - (1425.6000, 1130.4000)

A band of 185 um gives it a third more horizontal tracks (TG8). The one edge
left in TG8 lay at the north-west corner of the FFT store, whose write data
turns round the SRAM to its pins on the south edge, so the south stack now
keeps a gap of three rows to the band (TG9). The last three edges of TG9
lay where wires drop from the band to the south-west partition's pin edge,
and cleared with more rip-up passes (TG10).

3. Detailed routing
===================

Run TR5 took TG10 through detailed routing, the ECO stage, fill and the
final report (``make final-rim_top`` on commit 226e5df, under a minute in
all). The router ended with no violation, and the final figures at the
flow's own extraction are these:

============================  ==========
Figure                        TR5
============================  ==========
Router violations             0
Setup, slow (ns)              +0.283
Hold, slow and fast (ns)      met
Slew, capacitance, fanout     0, 0, 0
Buffers ahead of aclk         12
Crossings, clk and aclk (ns)  2.379, 2.357
Cell area (um2)               793,825
Cells                         42,696
============================  ==========

4. Cost and what was not done
=============================

The die grows from 8.724 to 9.232 mm2, against the limit of 7 mm2 that the
first floorplan already missed (listed as ``rim_top_outline``). The spine
and band were not narrowed again to find the least size that routes, and a
turn of the south SRAMs to face the band (MX) was not tried.
