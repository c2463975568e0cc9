.. ============================================================================
.. areas.rst
.. Measured areas and utilization of both levels
.. ============================================================================

==========================================
Run U1: areas and utilization, both levels
==========================================

Run U1 measured the final layouts of runs R6 and TR6 (commit e550228) with
the project's own script (``make utilization-rim_beam utilization-rim_top``,
``flow/common/utilization.py``). Standard-cell area leaves out fill and
decoupling cells, and utilization is that area over the core less the SRAM
and partition area. The outline at 62% scales the core, at the same aspect
and core margins, to the standard-cell area at 62% plus the SRAMs, and for
the top takes each partition at its own outline at 62%. The table below
gives the script's figures.

====================  =================  =================
Figure                rim_beam (R6)      rim_top (TR6)
====================  =================  =================
Standard cells (um2)  895,782            799,893
Fill cells (um2)      393,861            822,678
SRAMs (um2)           372,722            494,885
Partitions (um2)      none               6,889,828
Core (um)             1534.56 x 1096.2   3790.08 x 2407.86
Die (um)              1549.92 x 1111.32  3810.24 x 2422.98
Die (mm2)             1.722              9.232
Utilization           68.41%             45.94%
Die at 62% (mm2)      1.859              9.327
====================  =================  =================

The partition misses its utilization target of 62% by 6.4 points, because
its floorplan was sized for 62% before the clock tree, hold buffers and
repairs added about a tenth to the cell area. The top has no utilization target of
its own. With every partition at 62% the die would be 9.33 mm2, so the
outline target of 7 mm2 is out of reach of the floorplan alone. It needs
less standard-cell area in the partition (0.90 mm2 measured against 0.58 to
0.67 mm2 planned). The script fails on its bad case, a row of 112% (``make
utilization-selftest``).

Runs U2, U3 and AC2: areas of the partition at 62% and the new top
==================================================================

Runs U2 and U3 measured the final layouts of runs BG9 (commit dd6caad) and
TA12 (commit bcc8116) in the same way as U1, and run AC2 broke the
partition's standard-cell area down by class (``make
area-classes-rim_beam``). The table below gives the utilization script's
figures.

====================  =================  =================
Figure                rim_beam (BG9)     rim_top (TA12)
====================  =================  =================
Standard cells (um2)  897,324            798,396
Fill cells (um2)      510,451            414,672
SRAMs (um2)           372,722            494,885
Partitions (um2)      none               7,413,239
Core (um)             1599.84 x 1145.34  3748.32 x 2513.70
Die (um)              1607.52 x 1152.90  3768.48 x 2528.82
Die (mm2)             1.853              9.530
Utilization           61.48%             52.73%
====================  =================  =================

The partition meets its target of 62% within the script's tolerance of one
point, on a die of 1.853 mm2 against the goal of 1.859 mm2. The table below
gives AC2's classes against AC1 (run U1's layout).

=================================  ============  ============
Class                              AC1 (um2)     AC2 (um2)
=================================  ============  ============
Flops                              473,762       474,054
Logic                              311,665       318,053
Setup and design repair buffers    27,263        28,492
Clock-tree buffers and inverters   27,214        26,151
Hold repair at the SRAM inputs     14,152        8,733
Clock gates                        11,999        11,999
Tie cells                          11,271        11,329
Scan port buffers and lockups      10,574        10,473
Other hold repair                  7,860         3,783
Total                              895,782       897,324
=================================  ============  ============

The SRAMs' early clock taps cut their input hold repair by 5,419 um2 and
the other hold repair by 4,077 um2, and shared ties were already in AC1's
layout. The margins of every repair and the logic that repair sized up
took about as much back, so the total is within 0.2% of AC1. The
partition reaches 62% by its floorplan, not by fewer cells.
