.. ============================================================================
.. die_goals.rst
.. Runs AR, TB and BG14, the die goals of both levels
.. ============================================================================

=====================================================================
Runs AR1 to AR22, TB1 to TB20 and BG14: the die goals of both levels
=====================================================================

Release 1.1 signed the partition off, but the top's die of 9.535 mm2
(run TA17) missed the specification's goal of 9.327 mm2 by 2.2%. The top's
die is twice the partition in each direction plus the spine, the band and
the edge gaps, so it shrinks with the partition's cell area as well as with
its own floorplan. The runs below took area out of the partition without a
change of function (runs AR1 to AR22), trimmed the top's floorplan to what
global routing needs (runs TB1 to TB20), and rebuilt both levels from the
committed files on six threads (runs BG14 and TB20, commit a17a486).

1 Partition area
================

1.1 Cause
---------

The partition's final layout of BG13 held 904,836 um2 of standard cells at
61.94%. Its setup slack at sign-off was +0.843 ns, far above the stage
margins (0.20 ns after the tree, 0.30 ns after global routing), and the
repairs had kept every cell that they added on the way there. Three
classes of run AC1 were also larger than their function asks for: 1,575
tie cells (999 ``sg13g2_tiehi``, 576 ``sg13g2_tielo``), 1,558 buffers and
inverters on ``scan_en`` where a tree of fanout 8 needs about 1,070, and
3,744 ``rebuffer`` cells of 28,649 um2 on paths with slack.

1.2 Changes
-----------

The partition's flow takes the changes below. The first three are set by
``AREA_RECOVERY``, ``TIE_SHARE_SPAN`` and ``SCAN_TREE_CELLS`` in the
partition's ``config.mk`` and leave the top unchanged.

* The repairs after placement, after the tree and after global routing
  give the slack above their own stage's margin back as area
  (``repair_timing -recover_power 100 -setup_margin`` of the stage). After
  global routing this runs between ``global_route -start_incremental`` and
  ``-end_incremental``, with a legalisation.
* Tied SRAM pins share a tie cell, eight pins within 40 um, and every
  later repair gives each pin its own tie again, so the ECO stage shares
  them once more after its last repair and routes the kept ties' nets.
* ``scan_en`` gets the planned tree of the reset (``reset_tree.tcl``) once
  the stitch has joined every scan enable to it, with ``sg13g2_inv_1`` and
  ``sg13g2_inv_2`` levels and ``sg13g2_buf_4`` above, kept from the
  repairs. The script checks that the inverting levels come in pairs, and
  was seen to fail on an odd count and on an inverted load.
* The SRAMs take their clock from the tree's first net below the port
  (``rim_beam_SRAM_CLOCK_LEVEL`` 1 for 2), from the next net down where
  that net has no room under the fanout limit. Sign-off had found a tap
  net with 9 and 10 loads on two intermediate layouts.
* The floorplan's utilization rises from 55.7% to 56.85%.

Rebuffer chains were not removed: only 154 um2 stand in chains of three or
more, and taking out 465 rebuffers with 1 ns of slack on both sides left
setup at -0.78 ns, after which the repairs added back more than they had
taken.

1.3 Results
-----------

Runs AR1 to AR22 built the partition in a clone of commit da7f4ff, whose
flow is that of commit 6bc6c5a, on four threads, with one change or group of changes each. Area is the final
standard-cell area of ``area-classes-rim_beam``, the gates are the flow's
setup at placement, after the tree and after global routing, and setup
and hold are those of the sign-off command's timing step. The first table
keeps the die of BG13 (1608.48 um x 1152.90 um).

=====  ==========================================  ==========  ======  ======================  =============
Run    Change                                      Area (um2)  Util.   Gates (ns)              Setup / hold
                                                                       place / tree / route    (ns)
=====  ==========================================  ==========  ======  ======================  =============
BG13   layout of release 1.1                       904,836     61.94%  0.398 / 0.437 / 0.618   0.843 / 0.108
AR1    recovery after placement                    896,691     61.39%  0.376 / 0.387 / 0.402   0.709 / 0.107
AR2    recovery after the tree                     896,813     61.39%  0.398 / 0.357 / 0.394   0.644 / 0.107
AR3    recovery after global routing               901,227     61.70%  0.398 / 0.437 / 0.458   0.712 / 0.106
AR4    AR1 and AR2                                 896,288     61.36%  0.376 / 0.348 / 0.414   0.675 / 0.112
AR5    the stock flow's recovery at global route   n/a         n/a     stopped                 n/a
AR6    ties, scan-enable tree, tap rule            898,687     61.52%  0.271 / 0.444 / 0.529   0.752 / 0.105
AR7    AR6 and recovery after placement            891,331     61.02%  0.259 / 0.361 / 0.407   0.498 / 0.084
AR8    AR6 and recovery after the tree             891,524     61.03%  0.271 / 0.352 / 0.392   0.636 / 0.118
AR9    AR6 and recovery after global routing       894,427     61.23%  0.271 / 0.444 / 0.403   0.683 / 0.105
AR10   AR6 and recovery at all three               888,260     60.81%  0.259 / 0.361 / 0.400   0.498 / 0.085
AR11   AR10 without the placer's own buffers       883,838     60.51%  -1.232 / 0.388 / 0.386  0.533 / 0.067
AR12   AR10 with the SRAM taps at level 1          884,137     60.53%  0.259 / 0.381 / 0.395   0.506 / 0.109
=====  ==========================================  ==========  ======  ======================  =============

The second table is at a floorplan utilization of 56.9% (1595.04 um x
1141.56 um) unless the change names another. The last column is the
placement's setup loss of ``stage-margins-rim_beam`` against its margin of
0.15 ns.

=====  ==========================================  ==========  ======  ======================  =============  ==========
Run    Change                                      Area (um2)  Util.   Gates (ns)              Setup / hold   Placement
                                                                       place / tree / route    (ns)           loss (ns)
=====  ==========================================  ==========  ======  ======================  =============  ==========
AR13   BG13's flow                                 904,362     63.36%  0.480 / 0.579 / 0.498   0.728 / 0.120  0.085
AR14   no recovery, taps at level 1                903,232     63.28%  0.560 / 0.520 / 0.478   0.667 / 0.090  0.352
AR15   AR14 and recovery after placement           885,478     62.04%  0.560 / 0.389 / 0.377   0.650 / 0.118  0.309
AR16   AR12's set                                  884,498     61.97%  0.560 / 0.382 / 0.419   0.631 / 0.119  0.320
AR17   AR16 and recovery in the ECO stage          879,104     61.59%  0.560 / 0.382 / 0.419   0.146 / 0.112  n/a
AR18   AR16 with the taps at level 2               883,373     61.89%  0.560 / 0.345 / 0.418   0.641 / 0.085  0.202
AR19   AR18 with reset cells of buf_2 and buf_8    879,220     61.60%  0.406 / 0.356 / 0.397   0.628 / 0.068  0.304
AR20   AR19 without recovery after global route,   886,933     62.16%  0.358 / 0.359 / 0.393   0.655 / 0.116  0.451
       at 56.95%
AR21   the same at 57.0%                           879,710     61.68%  -1.086 / 0.352 / 0.398  0.635 / 0.072  0.338
AR22   the same at 57.1%                           885,318     62.14%  0.368 / 0.367 / 0.419   0.719 / 0.097  0.127
=====  ==========================================  ==========  ======  ======================  =============  ==========

Recovery after placement and after the tree each took about 7,000 um2, and
after global routing about 4,000 um2 alone and little once the other two
had run. The shared ties, the scan-enable tree and the recovery make up
most of the saving. A die one or two sites narrower moved the final area by
up to 7,000 um2, so a single change's share under about 5,000 um2 cannot be
told from the layout's own spread. The stock flow's recovery at global
routing (AR5) stopped in its power report with two corners loaded
(``STA-0103``), so the recovery runs in the project's hooks. Recovery in
the ECO stage (AR17) left sign-off setup at 0.146 ns and was not kept.
Without the placer's own buffering (AR11) the reset tree found 3 of its
666 loads and placement failed its gate, as did AR21, where legalisation
moved a driver about 0.5 mm from its load. In AR14 the level-1 taps put all
four SRAMs on the root's own net, and the SRAM-input hold cells grew to
13,200 um2.

The flow of AR16 went into the project with a floorplan utilization of
56.85%, together with the sized port buffers and free footprints of
section 2 (commits c7ff7db, d462657, 5533471). Built in the project on six
threads (run BG14), the partition holds 883,954 um2 of standard cells at
61.91% on a die of 1595.52 um x 1141.56 um (1.821 mm2). At 56.9% the same
build gave 62.16% (run BG14a), and at 56.7% 61.51% on a die of 1.830 mm2
(run BG14b). The classes of ``area-classes-rim_beam`` against BG13 are given
below.

==================================  ===========  ===========  ==========
Class                               BG13 (um2)   BG14 (um2)   Change
==================================  ===========  ===========  ==========
Tie cells                           11,431       7,729        -3,702
Flops                               473,892      473,622      -270
Scan port buffers                   10,346       7,461        -2,885
Clock gates                         11,999       11,999       0
Clock-tree buffers and inverters    26,358       27,058       +700
Hold repair, SRAM inputs            9,789        7,945        -1,844
Hold repair, other endpoints        5,637        3,903        -1,734
Setup and design repair buffers     33,334       26,273       -7,061
Logic                               317,830      314,192      -3,638
Rest                                4,215        3,767        -448
Total                               904,836      883,954      -20,882
==================================  ===========  ===========  ==========

The recovery costs hold and placement-stage margin. In AR19 sign-off hold
fell to +0.068 ns and the reset's recovery slack at the slow corner from
1.94 to 1.16 ns, and from AR14 on the placement's setup loss exceeds its
0.15 ns margin on the SRAM write-data registers of the accumulators
(``u_accumulate.g_reference[0].memory_wdata[*]``), whose launching flops
sit 0.39 ns below their clock gate against the -0.16 ns that placement
assumes. The recovery pulls 676 endpoints within 1 ns of failing, against
173 before.

2 Top floorplan
===============

2.1 Probes
----------

Runs TB1 to TB12 repeated floorplan, placement, tree and global routing
of the top on four threads in clones of commit da7f4ff, on the partition
of BG13, with one change each. The die is the floorplan's; setup is the
flow's own at the slow corner after the tree and after global routing.
The table below gives them.

=====  ==========================================  ========  ==========  ========  ========  =========
Run    Change                                      Band um   Die mm2     Tree      Overflow  Global
                                                                         setup                route setup
=====  ==========================================  ========  ==========  ========  ========  =========
TA17   layout of release 1.1                       207.90    9.535       0.426     0         0.662
TB1    band 151 um, spine 568 um, edge gaps of     151.20    9.343       n/a       120       0.219
       2.88 and 3.78 um
TB2    band 166 um, spine 533 um, small gaps       166.32    9.314       0.380     88        0.511
TB3    module regions for the datapath and merge   166.32    9.314       n/a       n/a       n/a
TB4    small gaps only                             207.90    9.470       0.372     0         0.578
TB5    band 196 um, small gaps                     196.56    9.427       0.354     0         0.554
TB6    band 185 um, small gaps                     185.22    9.385       0.361     1         0.513
TB7    TB5 with repairs free to change footprint   196.56    9.427       0.377     0         0.595
TB8    TB7 with port buffers sized for their wire  196.56    9.427       0.750     0         0.621
TB9    TB8 with a tree margin of 0.70 ns           196.56    9.427       0.789     0         0.617
TB10   TB9 with a routing margin of 0.55 ns        196.56    9.427       0.789     0         0.549
TB11   TB10 with a placement margin of 0.85 ns     196.56    9.427       0.739     0         0.653
TB12   TB9 with a routing margin of 0.53 ns        196.56    9.427       0.789     0         0.614
=====  ==========================================  ========  ==========  ========  ========  =========

Global routing overflows where the band's wires cross the spine's edges
(x = 1,500 to 1,650 um and 2,100 to 2,400 um in TB1). ``crossings.tcl``
counted 592 and 580 nets across the east and west edges in TB1 and 668
and 620 in TB2, against 4.76 tracks per um of band on Metal3 and Metal5.
Of TB2's 668 east crossings, about 430 are the design's own (128 bits of
the pass-through, 72 of beam data, 128 of status counters, 62 of peak
data, and configuration and scan nets). The rest are logic that the
placer spread east of the spine: 138 unnamed nets, 46 decimator nets and
51 peak-data nets of the western partitions, whose merge logic stood east.
TB3 held the datapath, the merge and the detector in regions of the band
and spine to keep them off the east band, but the regions took every free
row from the other cells and global placement stopped (``GPL-0301``,
417% in the rest of the die). With the top at about 60% of its rows, no
region can hold a module away from the east band.

The tree's repair stalled at 0.354 to 0.380 ns in TB2 to TB7 on
``scan_out[8]``. The partition's scan output reaches the die's foot past
the south SRAM stack, where no repeater can stand, on one
``sg13g2_buf_2`` (0.30 pF, 1.28 ns of slew). The port-buffer step had made
that buffer dont_touch, so no repair could size it, and the platform's
footprint rule barred sizing across cell widths anyway. From TB8 a kept
port buffer gets ``sg13g2_buf_4`` beyond 150 um of wire and
``sg13g2_buf_8`` beyond 400 um, and the tree's repair reaches 0.750 ns.
The tree's and global routing's margins could then rise to the losses of
run SM11 (0.679 and 0.530 ns). A placement margin of 0.85 ns was not
reached (0.570 ns placed in TB11), so it stays at 0.15 ns.

2.2 On the smaller partition
----------------------------

Runs TB13 and TB16 to TB20 built the top in the project on six threads,
and TB14 and TB15 in clones on four, on the partition of BG14 (BG14b for
TB13 to TB15), from the floorplan to global routing or further. The table below gives them.

=====  ==========================================  ========  ========  ==========  ========  ========  =========
Run    Change                                      Spine um  Band um   Die mm2     Tree      Overflow  Global
                                                                                   setup               route setup
=====  ==========================================  ========  ========  ==========  ========  ========  =========
TB13   TB12 on BG14b                               533.28    196.56    9.315       0.716     48        0.625
TB14   TB13 with area recovery at the top          533.28    196.56    9.315       0.712     108       0.271
TB15   band of 208 um on BG14b                     533.28    211.68    9.372       0.705     0         0.659
TB16   band of 207 um on BG14                      533.28    207.90    9.320       0.627     n/a       n/a
TB17   TB16 with a tree margin of 0.60 ns          533.28    207.90    9.320       0.597     n/a       n/a
TB18   TB16, tree margin 0.70 ns and gate 0.60 ns  533.28    207.90    9.320       0.627     0         0.544
TB19   TB18 with buffers at the partitions' pins   533.28    207.90    9.320       0.695     1         0.697
TB20   spine of 523.68 um, band of 215 um          523.68    215.46    9.324       0.669     0         0.701
=====  ==========================================  ========  ========  ==========  ========  ========  =========

In TB13, 737 nets crossed the spine's east edge, against 658 in TB12 on
the larger partition: 212 unnamed nets and the merge's candidate and entry
registers stood east of the spine. The count follows where the placer puts
the merge, and the band needs about 211 um to carry the worst of it.
Recovery at the top (TB14) took slack that the band's long nets needed,
and was not kept. The tree's repair, asked for 0.70 ns, stopped at
0.627 ns at a partition's configuration input
(``u_beam2/cfg_gain_shift[1]``), and asked for 0.60 ns at 0.597 ns (TB17),
so from TB18 the top's tree gate stands at 0.60 ns apart from its margin.

TB18 routed and passed global routing, but the sign-off command's timing
step failed its ``port_buffers`` item on 15 of the 16 ``scan_out`` ports:
the partition's scan outputs, now driven by a kept ``sg13g2_buf_8`` inside
the partition, met the top's ports with no buffer between, and no repair
had put a ``load_slew`` buffer there as in TA17. From TB19 a port wired
straight to a partition or SRAM pin gets a buffer of its own beside the
pin, sized for its wire. TB19's placement left one edge over at the
spine's east edge. About 280 nets pass the spine's worst SRAM, at 0.59 of
the channels' upright tracks at 533.28 um, so TB20 gives 9.6 um of spine
to the band, which the goal's area then allows at 215.46 um. TB20's
``crossings.tcl`` counts are 278 nets past capture 3 (0.62 of the
channels' tracks) and 741 and 619 across the spine's east and west edges
(0.72 of the band's tracks).

3 Final layouts
===============

Both levels were rebuilt from the committed files of commit a17a486 on
six threads (runs BG14 and TB20) and went through the sign-off command's
whole run with ``--record``. The partition gave SIGNOFF PASS in run F9
(1,522 s). The top's run TS6 passed 29 checks and failed ``goals`` on one
item alone, the pending row of the die goal, which the die now meets::

    PASS  ... die_area_um2: 9.324e+06 (at most 9.327e+06)
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row
            rim_top:goals:die_area_um2: remove the row
    SIGNOFF FAIL rim_top (not signed off): 29 passed; failed: goals; ...

With the row removed, run TS7 repeated the top's whole run on the same
layout: SIGNOFF PASS, every check passed, in 2,341 s::

    SIGNOFF PASS rim_top: 31 passed; not applicable: frozen, rebuilt, faults

The table below gives the final figures of both levels against release
1.1 (runs F8 and TS5).

==================================  ============  ============  ============  ============
Figure                              F8 (BG13)     F9 (BG14)     TS5 (TA17)    TS6 (TB20)
==================================  ============  ============  ============  ============
Die (um)                            1608.48 x     1595.52 x     3770.40 x     3720.48 x
                                    1152.90       1141.56       2528.82       2506.14
Die (mm2)                           1.854         1.821         9.535         9.324
Standard-cell area (um2)            904,836       883,954       806,666       801,390
Utilization                         61.94%        61.91%        53.27%        53.39%
Setup, worst corner (ns)            +0.843        +0.669        +0.756        +0.897
Hold, worst corner (ns)             +0.108        +0.104        +0.112        +0.119
Static IR drop, VDD / VSS           0.074% /      0.086% /      0.123% /      0.126% /
                                    0.073%        0.097%        0.119%        0.150%
Power, typical corner (mW)          54.4          53.9          252.2         250.1
==================================  ============  ============  ============  ============

The project's own checks on these layouts are given below. They read the
whole runs F9 and TS6, and the top's flat timing reads both levels'
extractions.

=====  ============================================  =================================================
Run    Check                                         Result
=====  ============================================  =================================================
RC11   ``rc-correlation-rim_beam`` on F9             PASS, every routed entry within 3.1%
RC12   ``rc-correlation-rim_top`` on TS6             PASS, Metal5 capacitance 3.6% low, the rest
                                                     within 1.3%
SM12   ``stage-margins-rim_beam`` on F9              FAIL: setup at placement 0.259 ns and after the
                                                     tree 0.356 ns over 0.15 and 0.20 (7 and 4
                                                     endpoints); hold after the tree 0.224 ns slow,
                                                     0.594 ns fast; global routing within its margins
SM13   ``stage-margins-rim_top`` on TS6              FAIL on hold alone: every setup loss within its
                                                     margin (0.140, -0.062, -0.042 ns); hold after the
                                                     tree 0.277 ns fast, after global routing 0.111 ns
                                                     slow and 0.152 ns fast
FT6    ``flat-timing-rim_top``                       PASS at every corner and mode: setup +0.669 ns,
                                                     hold +0.104 ns
HV6    ``handoff`` and ``handoff-check``             PASS, the partition with no open item, the top
                                                     with its 6 listed reset arcs (0.89 to 2.12 ns)
IS3    ``clock-window-rim_top``                      aclk within -0.183 to +0.211 ns of clk (fast)
U6     ``utilization-rim_beam``                      61.91%
U7     ``utilization-rim_top``                       53.39%, die 9.324 mm2
OC3    scan shift, reset simulation, equivalence,    all PASS: 4 chains of 1,864 flops in the
       TM2 spacing, clock cells, technology set-up   partition, 16 of 2,331 to 2,332 at the top
=====  ============================================  =================================================

The top's setup losses now lie within their margins at every stage (SM13),
and its Metal5 capacitance within 5% of extraction (RC12): both were open
in release 1.1. The partition lost ground on setup margins: the area
recovery leaves the accumulators' SRAM write-data registers within 1 ns of
failing, where placement and the tree lose more than their margins (SM12),
as runs AR14 to AR22 had shown. Those endpoints keep +0.669 ns at sign-off.

4 Not done
==========

The outline of 7 mm2 of the requirements stays missed at 9.324 mm2, since
the four partitions at 62% take 7.29 mm2 alone. The hold margins of both
levels, the partition's setup margins at placement and after the tree,
and the top's reset arcs stay open (``signoff/pending``). A higher hold or
setup margin in the partition would add area back, which the die goal has
no room for (the top meets it by 0.003 mm2).

The partition's SRAM taps at level 1 put all four SRAMs on the root's own
net in one layout (AR14), and stay at level 1 only because BG14 measured
them clean. The reset cells of AR19 (``sg13g2_buf_2`` and ``sg13g2_buf_8``)
were not taken in, nor was the partition's ``FLOOR_UTILIZATION`` tuned
closer to 62% than 61.91%. The top's crossing count follows the placer's
spread of the merge, and a band of 215.46 um has been routed on one layout
only. ``make signoff`` was not run in a clean clone of the final commit,
and ``signoff run --release`` was not run on these layouts (record "Release
record", section 11).
