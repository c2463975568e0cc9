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
