.. ============================================================================
.. rim_beam_clock_tree.rst
.. First clock trees of the partition
.. ============================================================================

====================================
Runs C1 and C2: rim_beam clock tree
====================================

Both runs built the ``clk`` tree of ``rim_beam`` with ``make cts-rim_beam``
from the placed database of the placement flow, with the kit's buffers and
inverters of the clock cell list, at most eight sinks a leaf, a 0.15 ns skew
bound and, after the tree, the SDC read again, setup repair, hold repair with
the delay cells released and a 0.1 ns hold margin. The tree has 7,849 sinks:
the registers, 385 clock gates (``sg13g2_slgcp_1``) and the four SRAM clock
pins. Figures come from the stage's own report (placement-estimated wires)
and from ``clock_report.py`` on the same database, which times each corner
in a session of its own.

Run C1
======

C1 ran on the working tree ahead of commit f7f0786, with the placement
regions of the SRAM channels still in the database. Its tree met timing
after repair, but the clock edges in the channels were slow and the
registers were spread over three nanoseconds.

=============================================  ==================
Figure (C1)                                    Value
=============================================  ==================
Setup, worst at the slow corner                +0.023 ns
Hold, worst with 0.1 ns margin kept            met at both corners
Clock insertion, slow corner                   1.31 to 4.36 ns
Register skew, slow / typical                  3.05 / 1.96 ns
Largest clock pin slew, slow / typical         0.83 / 0.55 ns
Clock pins over 150 ps at the typical corner   355
=============================================  ==================

The worst clock paths ran into the registers of ``u_accumulate`` in the SRAM
channels. A leaf ``sg13g2_buf_1`` at y = 385 um drove ``clockgate$_51`` in the
channel at y = 794 um, and the inverters behind that gate stood below the
history channel and east of the SRAM column. The tree builder and the
legaliser keep every cell that is not in a region's group out of the region,
and the channels lie between SRAMs that span the column, so the channel's
registers could only be clocked from outside it. Six trial trees in scratch
sessions on the placed database, without repair, varied the builder's
settings (a slew aim, a leaf slew bound, a lower load ratio, a capacitance
derate, the larger buffers alone, and a repair of the built tree). Each left
between 232 and 417 of the 8,238 clock pins over 0.2 ns at the slow corner,
so the cause was where the cells could stand, not their sizes.

Run C2
======

C2 (commit f7f0786) removes the groups and regions before the tree is built.
Global placement is finished by then, and legalisation moves placed cells
little (26 um at most in a trial), so the regions have served their purpose.

=============================================  ==================
Figure (C2)                                    Value
=============================================  ==================
Setup, worst at the slow corner                +0.588 ns
Hold, worst with 0.1 ns margin kept            met at both corners
Clock latency from the tree builder            1.44 to 1.69 ns
Tree skew from the tree builder                0.255 ns
Largest slew at a register, tree builder       83 ps
Standard-cell area after repair                901,826 um2
=============================================  ==================

The ``clk`` tree of every later run was built this way, and from run R7 on
with sink clusters at most 60 um across. The tree builder's skew bound
did not act in either run (the builder reported 2.1 ns of skew
as passing it), so the skew comes from the tree's own balance and is watched
by the clock report, which has no skew limit of its own. Sign-off's clock
check was first run on run R3's layout (record "Runs R1 to R7: first routing
of rim_beam").
