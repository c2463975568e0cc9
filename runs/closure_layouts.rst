.. ============================================================================
.. closure_layouts.rst
.. Partition at 62% and the top around it
.. ============================================================================

=================================================================
Runs BG1 to BG9 and TG11 to TG21: the partition at 62%, the top
=================================================================

1 Partition
===========

1.1 Cause
---------

Sizing the partition's floorplan for 55.8% at the floorplan, with a core
margin of 3.78 um, brings its final layout to 62% on a die of 1607.52 x
1152.90 um (1.853 mm2, under the goal of 1.859 mm2). With the SRAM column
flush with the core's west edge, global routing overflowed on one Metal2
edge at the die's west edge beside a pin channel (run BG1). The logic
south of the column sends the rank words, staged selects and their repair
buffers to the pin channels between the SRAMs, and the SRAMs block Metal1
to Metal4, so every such net passes the column at its west or east end.
On BG3's database 91 repair-buffer nets, 14 clock nets and 3 reset nets
with pins below and above an SRAM lay within 400 um of the west edge, for
example::

    net11725: rebuffer11725/X@33,463 _63795_/A2@299,622 _64153_/A2@287,977 _63967_/A2@289,795

1.2 Runs
--------

Each run repeated the partition from its floorplan to global routing, and
from BG5 on to the final layout, on six or eight threads. The table below
gives the overflow and slow setup at global routing and what stopped the
run.

=====  ==============================================  ========  ==========  ==================================
Run    Change                                          Overflow  Setup (ns)  Result
=====  ==============================================  ========  ==========  ==================================
BG1    column flush with the core                      1         n/a         Metal2 at x 0 to 28.8 um
BG2    column 4.32 um from the core's edge             4         +0.488      Metal4 at the west edge
BG3    8.64 um                                         2         +0.438      Metal2 and Metal4
BG4    17.28 um                                        13        +0.469      in the strip, 16 to 18 tracks a
                                                                             7.2 um gcell
BG5    34.56 um, TopMetal1 straps east of the strip    0         +0.524      rails in the strip cut off
BG6    rows beside the SRAMs removed from the strip    0         +0.559      rails at SRAM edges cut off
BG7    rows along the SRAM edges trimmed as well       0         +0.506      final passes, 62.24%
BG8    rows 2.2 um clear above each SRAM, no row       0         +0.547      final passes, 61.88%
       in the strip
BG9    RC table fitted to F6                           0         +0.501      final passes, 61.48%
=====  ==============================================  ========  ==========  ==================================

In BG4 the strip held the first TopMetal1 strap of the core grid, whose
via stacks down to the rails of every row halved its Metal2 to Metal4, so
from BG5 on the straps start 13.60 um plus the strip east of the core's
edge. BG5's flow power check then found the short rows beside the SRAMs
in the strip cut off (``PSM-0069``), since no strap crosses them, and BG6
the stubs that the back end's row cut leaves at each SRAM's lower edge.
From BG7 the strip holds no row.

The first whole sign-off run of BG7 (run F5) failed its rule check on
NW.b1 with 780 markers along the upper edges of three SRAMs::

    fail rule/NW.b1: 780 of '5.1.NW.b1 : Min. PWell width between NWell
    regions (different net) is 1.8 um' at (724.33, 966.39) in rim_beam

The row that begins 2.18 um above each SRAM holds cells whose n-well
reaches 0.39 um below the row, 1.79 um from the SRAM's own n-well. The
topmost SRAM has no row above it and passed. In BG8 the back end cuts
back every row that begins less than 2.2 um above a macro over the
macro's width, and the whole sign-off run F6 passed every check but the
record of figures, which a run with ``--record`` then renewed.

1.3 Result
----------

After the RC table was fitted again to F6's extraction (run RC5), run BG9
(commit dd6caad) rebuilt the partition, and its whole sign-off run F7 gave
SIGNOFF PASS. The table below gives BG9 from the flow's own report and
``make utilization-rim_beam`` (run U2), and sign-off's figures from F6 and
F7.

==============================  ===================  ===================
Figure                          BG8, F6              BG9, F7
==============================  ===================  ===================
Die (um)                        1607.52 x 1152.90    1607.52 x 1152.90
Die (mm2)                       1.853                1.853
Standard-cell area (um2)        903,237              897,324
Utilization                     61.88%               61.48%
Placed setup, func              -0.051 ns            -0.874 ns
Setup after the tree            +0.324 ns            +0.528 ns
Setup after global routing      +0.547 ns            +0.501 ns
Sign-off setup                  +0.859 ns            +0.777 ns
Sign-off hold                   +0.090 ns            +0.109 ns
Sign-off verdict                record only failed   SIGNOFF PASS
==============================  ===================  ===================

Placement misses its margin of 0.15 ns at one endpoint in each run, from
the logic south of the SRAM column into a pin channel between the SRAMs:
``u_rank.step[6]`` to ``u_accumulate.rank_pending[1]`` in BG8 and
``u_accumulate.staged_value[17]`` to ``u_accumulate.overflow[1]`` in BG9.
The next endpoint has +0.56 ns. The estimate at placement draws the wire
straight over the column, and the tree's repair, with the wires that pass
the column's end, leaves +0.33 to +0.53 ns. The miss is listed in
``signoff/pending``.

2 Top
=====

2.1 Cause
---------

With the partitions at 1607.52 x 1152.90 um the top of commit 2d3eacb
(spine 690 um, band 185 um, SRAMs on the tree's leaves) overflowed at
global routing on 17 Metal3 edges in the band at the spine's east edge,
where ``crossings.tcl`` counts 703 crossing nets, and its slack after
global routing stopped at +0.152 ns on the read data of capture buffer 5
(run TG11, the same as TO1 in the record "Runs TO1 to TO5 and TA1 to
TA8").

2.2 Runs
--------

Each run repeated the top from its floorplan to global routing on six
threads. The table below gives the results.

=====  ==============================================  ========  ==========  ====================================
Run    Change                                          Overflow  Setup (ns)  Where
=====  ==============================================  ========  ==========  ====================================
TG11   commit 2d3eacb                                  17        +0.152      band at the spine's east edge
TG12   band 196 um, SRAMs on early clock taps          4         +0.430      spine channels, FFT store corner
TG13   and spine 720 um                                n/a       -0.434      stopped: placed -0.169 ns, tree
                                                                             -0.434 ns
TG14   spine 690 um, placement density 0.45            0         +0.413      final +0.327 ns (commit de8e515)
TG15   TG14 on the partition of BG8                    5         +0.489      FFT store corner, spine east edge
TG16   gap of 18.90 um under the band                  5         +0.457      SRAM east edges
TG17   and macro halo 8 x 2 um                         2         +0.456      FFT store corner, partition corner
TG18   gap of 26.46 um                                 1         +0.459      FFT store east edge
TG19   stacks 9.6 um west of the centre line           4         +0.444      FFT store, spine east edge
TG20   keep-out beside the SRAMs next to the band      1         +0.264      corner of u_beam0
TG21   partition edges on the 7.2 um gcell grid        n/a       -1.475      stopped: tree -1.475 ns
=====  ==============================================  ========  ==========  ====================================

Every overflow from TG12 to TG20 lay where the nets from the band turn
into the channels beside the SRAM stacks, at the FFT store's upper corner
or at the spine's edges under the band, and each change moved it rather
than removed it. TG14's pass did not survive the partition's next layout.
The floorplan was then rebuilt from the crossing counts (section 3 of the
record "Runs TO1 to TO5 and TA1 to TA12"), which stands the stacks against
the die edges and keeps the channels beside them free of cells.

2.3 Not done
------------

The runs from TG15 on changed one setting at a time round a floorplan
that had passed once, and they were judged at global routing only. None
reached detailed routing.
