.. ============================================================================
.. rim_top_first_route.rst
.. First clock tree and routing of the top
.. ============================================================================

========================================================
Runs TK1 to TK4: first clock tree and routing of rim_top
========================================================

``rim_top`` was taken from its placed database through the shared back end
(``make cts-rim_top``, ``grt-rim_top`` and ``route-rim_top``) with the
top's own settings in ``flow/rim_top/config_backend.mk``. The four
``rim_beam`` partitions are hardened blocks. From the tree on they are
timed by the partition's routed Liberty (``views-rim_beam-routed``), since
the placed views give no clock insertion delay. Slack below is the flow's
own at the slow corner (setup) and the fast corner (hold), unless another
session is named. The clock figures come from
``flow/rim_top/backend_clock_balance.tcl`` on the stage's database with the
placement estimate.

Clock tree
==========

The tree is built from the buffers and inverters of the clock cell list,
at most eight sinks a leaf, with the shared skew bound of 0.15 ns. The
tree builder takes the partitions' ``max_clock_tree_path`` into its
balance, so their clock pins are reached earlier than the top's registers
by about the partition's insertion delay. The clk tree starts from an
``sg13g2_buf_16`` put at the die centre. The centre lies in the band,
where the tree builder legalised the buffer 217 um to the west
(1614.72, 1194.48 um).

Run TK1 (commit 2c0aa18 with the settings on the working tree) built the
aclk tree alone, and aclk reached its crossing registers 1.06 ns before
clk. The two clocks are timed as synchronous, so a path from clk to aclk
lost that time. From run TK2 on, ``backend_clock_skew.tcl`` puts clock
buffers ahead of the aclk tree until the mean arrival at the crossing
registers comes within one buffer of clk's, before the shared repair.

========================================  =============  =============
Figure (placement estimate)               TK1            TK2
========================================  =============  =============
clk at top registers, mean (ns)           2.200          2.200
clk at SRAM clock pins, mean (ns)         2.167          2.167
Partition clock pins, mean (ns)           0.705          0.705
Partition registers, pin plus 1.391 ns    2.096          2.096
aclk at its registers, mean (ns)          1.144          2.204
Crossings, clk and aclk (ns)              2.204, 1.140   2.204, 2.156
Buffers ahead of aclk                     0              9
Setup, worst, slow (ns)                   +0.185         +0.182
Hold, worst, fast (ns)                    +0.100         +0.100
Cell area (um2)                           n/a            768,484
========================================  =============  =============

Hold was repaired with the 0.1 ns margin and met it at the fast corner.
The scan enable tree has 1,552 buffers to 7,532 sinks, at most eight a net.

Global routing
==============

Before global routing, ``backend_block_diodes.tcl`` puts an
``sg13g2_antennanp`` beside every partition input and beside every gate
that a partition output drives (735 diodes in TK2), because the placed
partition views carry no antenna figures. The partition's routed LEF now
states antenna areas, so the diodes may be more than needed.

Global routing of TK2 overflowed on 4,795 gcell edges (run TG1) and stopped
with GRT-0116. The router gave the cause, which the layout tool's log
excerpt in ``tools/`` quotes: 611 nets had to cross the edge of the area
from (14.4, 0.0) to (2109.6, 1108.8) um, which has 538 tracks across it at
these settings, so the route could not finish. That area is the south-west
partition and the south half of the spine. The partitions block Metal1 to
TopMetal1, and the FFT store SRAM fills the spine just below the band but
for two channels of 63 um, so every net into the south spine passes upright
through those channels. Most overflow lies on Metal2 and Metal4 in the
spine between 700 and 1,100 um up. A capacity adjustment of 0.10 in place
of 0.3 (TG2) gave the same tracks and the same overflow, and was dropped.
From TG3 on, global routing keeps its result when it overflows
(``-allow_congestion``), and the gate of ``grt-rim_top`` judges it and
fails.

================  =========  ==========  ==========  =========  ==========
Run               Overflow   Setup (ns)  TNS (ns)    Hold (ns)  Cell area
================  =========  ==========  ==========  =========  ==========
TG1 (TK2)         4,795      n/a         n/a         n/a        n/a
TG2 (TK2)         4,795      n/a         n/a         n/a        n/a
TG3 (TK2)         5,087      -1.770      -2.867      +0.000     787,595
================  =========  ==========  ==========  =========  ==========

The worst paths of TG3 ran from ``scan_in[7]`` and ``scan_in[1]`` to the
heads of their chains, over nets of 0.92 pF that the router led around the
crowded spine. Probe TP1 moved the south SRAM stack 40 um down from the band
on a scratch copy of the floorplan (``build/backend/rim_top_probe``) and
placed the top again. It overflowed on 5,288 edges, now across the whole
spine width in the new gap, so the crowding at the junction of band and
spine is not the FFT store's alone. It was not repeated with a wider
spine or band.

Detailed routing
================

Detailed routing was started past the failed gate
(``make -o grt-rim_top route-rim_top DRT_TIME_LIMIT=420``) so that the
layout could reach GDS and sign-off. Run TR1 was stopped by hand after its
first passes (742,562 violations after the first iteration). Run TR2, with
the 420 s limit, ended with 120,466 violations, and the router rested.

The ECO stage was left out, since extraction of a layout with shorts
fails. The fill and final steps were run with the back end's own command
(``do-5_3_fillcell do-5_route do-5_route.sdc``, then ``do-6_1_fill
do-6_1_fill.sdc do-6_final.sdc do-6_report`` and ``do-gds``) on the
detailed router's database. The final report stopped at extraction, on
3,642 faults of the layout and with no parasitics kept, after the database,
DEF and netlist were written. The GDS was merged with the SRAM and the partition's
GDS.

Rebuild on the newer partition views and RTL
============================================

The partition's back end wrote new routed views at 09:31, with an insertion
delay of 1.451 ns (1.391 before). Runs TK3, TG4 and TR3 (commit 5351b95)
repeated the chain from the same placement, and TK4, TG5 and TR4 (commit
dcf0b9e) from a new placement of the merge RTL of commit 7a5168d. TR4 is the
layout of the sign-off run (record "Run TS1: first sign-off of
rim_top"). Its final report stopped at extraction with 4,506 faults. On
TR4's final database with the placement estimate, clk reaches the top's
registers at 2.420 ns on average (2.359 to 2.500), the SRAMs at 2.409, and
the partitions' registers, by their pins and the Liberty's 1.451 ns, at
2.262. The partitions' registers are thus clocked 0.16 ns ahead of the
top's, just over the skew bound, and no useful skew was added at their
clock pins yet. aclk reaches its registers at 2.454 ns.

==========================  =============  =============
Figure                      TK3 to TR3     TK4 to TR4
==========================  =============  =============
Buffers ahead of aclk       13             11
Crossings, clk and aclk     2.351, 2.382   2.429, 2.382
Tree, setup slow (ns)       +0.201         +0.220
Tree, hold fast (ns)        +0.100         +0.100
Overflow                    5,078          5,130
Global route, setup (ns)    -1.098         +0.046
Global route, TNS (ns)      -3.024         0.0
Global route, hold (ns)     -0.145         +0.008
Cell area (um2)             n/a            792,644
Router violations           268,381        289,732
==========================  =============  =============

Partition supply
================

``check_power_grid`` found every shape of VDD and VSS connected on the
tree's database, and each partition's TopMetal1 supply pins are joined to
the top's TopMetal2 straps by 240 vias on VDD and 273 on VSS.

The partition's GDS carries metal fill on TopMetal2 (64,664 shapes over the
four copies), and its routed LEF therefore obstructs TopMetal2 over the
whole block, while the top runs its TopMetal2 straps across the
partitions. In TR2's GDS 18,644 of those fill shapes overlap a top strap and
5,428 more lie within 1.64 um of one. The top was placed with the placed
LEF, which has no TopMetal2 obstruction.

Not checked
===========

The stricter antenna deck was not run, and no routed timing exists, since
extraction failed. Hold at the partition inputs with the newer views was
seen only at global routing. The back end's stamps do not hash the
partition views or the top's own hooks, so the tree stage was started
again by removing its stamp.
