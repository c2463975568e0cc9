.. ============================================================================
.. closure_margins.rst
.. Runs BG10 to BG13 and TA13 to TA17, margins and clock taps
.. ============================================================================

==========================================================================
Runs BG10 to BG13 and TA13 to TA17: stage margins, clock taps and views
==========================================================================

Both levels passed the sign-off command's timing in runs F7 and TS4, but
the stage-margin record (runs SM3 and SM4), the top's Metal5 capacitance
(run RC8) and the annotation rule of flat timing (run FT4) were missed,
and one placed endpoint of the partition lay below the placement margin.
The runs below took the margins that the losses asked for into the flow
where the repairs could reach them, removed the SRAM clock taps' dead
buffers, and refitted the top's RC table. Each run built the level from
the floorplan on six threads with ``make extraction-LEVEL``, whose sign-off
timing step gives the slack below; the layouts of BG13 and TA17 then went
through the whole sign-off runs F8 and TS5.

1 Partition
===========

1.1 Changes
-----------

* ``sram_clock.tcl`` removes a tree buffer that is left without a load
  once its SRAM has moved to an early tap, and the net above it while
  that is left without a load too. Four such buffers stood in each
  partition in run F7.
* The tree's setup margin rises from 0.10 to 0.20 ns, for the loss of
  0.169 ns of run SM3.
* BG10 and BG11 also raised the hold margin from 0.10 to 0.13 ns, for the
  loss of 0.120 ns at the slow corner after global routing. BG12 took it
  back (section 1.3).
* ``port_buffers.tcl`` marks every buffer that stands alone on a port's
  net dont_touch ahead of the placement repair (BG13).

1.2 Results
-----------

The table below gives each run's figures. Setup and hold are those of the
sign-off command's timing step at the worst corner, and area and
utilization those of ``utilization.py`` on the final DEF.

=====  ================================  ==========  =========  =========  ==========  ===========
Run    Change                            Placed      Setup      Hold       Cell area   Utilization
                                         setup (ns)  (ns)       (ns)       (um2)
=====  ================================  ==========  =========  =========  ==========  ===========
F7     layout BG9 of commit dd6caad      -0.874      +0.777     +0.109     897,324     61.48%
BG10   taps, tree 0.20, hold 0.13        n/a         n/a        n/a        905,110     62.01%
BG11   BG10 at a utilization of 55.7%    +0.203      n/a        n/a        908,374     62.19%
BG12   BG11 with a hold margin of 0.10   +0.203      +0.666     +0.071     n/a         61.69%
BG13   BG12 with the port buffers kept   +0.398      +0.843     +0.108     904,836     61.94%
=====  ================================  ==========  =========  =========  ==========  ===========

BG10's and BG11's timing steps were overwritten by the next run and are not
given. BG12 failed the timing step's ``port_buffers`` item on
``cfg_gain_shift[2]``: the setup repair at placement had removed its input
buffer ``input8943`` (``RSZ-0059``, 1,299 buffers removed in that repair),
and the port drove ``rebuffer15541`` and later three gates directly. In
BG13, 183 port buffers were kept and the item passes.

1.3 Utilization
---------------

Against F7, BG10's final layout held 807 more ``sg13g2_buf_1``, 273 more
``sg13g2_inv_1`` and 66 more ``sg13g2_dlygate4sd3_1``, most of them from the
hold margin of 0.13 ns, which the repairs apply at both corners. At the
fast corner 22 endpoints of F7 lay between 0.10 and 0.13 ns of hold slack
and 1,789 below 0.17 ns; at the slow corner none lies within 0.25 ns of
failing. The margin raised utilization above 62% in BG10 and BG11 and
buys no slack where hold binds, so BG12 took it back. The floorplan's
utilization of 55.7% widens the die by 0.96 um to 1608.48 um, and BG13's
final layout stands at 61.94%.

2 Top
=====

2.1 Changes
-----------

* The RC table is refitted to the extraction of run TS4 (run RC8), which
  lowers Metal5 capacitance by 5.4%.
* The ten SRAM taps' dead leaf buffers are removed as in the partition.
* Placement reads the partition's routed Liberty, which the back end
  already read, in place of the placed one.
* Every repair keeps 60% of each slew limit in hand (``SLEW_MARGIN``).
* A trunk buffer of the SRAM taps drives at most eight SRAM buffers.
* The tree's and global routing's setup margins rise to 0.40 and 0.45 ns.

2.2 Results
-----------

The table below gives each run's figures as in section 1.2, with the worst
setup loss from placement, the tree and global routing to the timing step
(section 3).

=====  =====================================  =========  =========  =============================
Run    Change                                 Setup      Hold       Setup loss, place / tree /
                                              (ns)       (ns)       global route (ns)
=====  =====================================  =========  =========  =============================
TS4    layout of commit bcc8116               +0.745     +0.089     0.990 / 0.701 / 0.122
TA13   table, taps, routed views, latency     +0.620     +0.115     1.641 / 1.020 / 0.335
TA14   slew margin, no latency                +0.822     +0.108     n/a
TA15   TA14 on BG13, trunks of eight          +0.555     +0.127     1.598 / 0.681 / 0.402
TA16   margins 0.70 and 0.45 ns               n/a        n/a        n/a
TA17   margins 0.40 and 0.45 ns               +0.756     +0.112     0.823 / 0.679 / 0.530
=====  =====================================  =========  =========  =============================

TA13 also put an ideal latency of -1.52 ns on the partitions' clock pins at
placement, the arrival at those pins less the mean arrival at the top's
registers in TS4. Its placement loss rose to 1.641 ns, and the path
report showed why: with ideal clocks the timer already takes each view's
clock tree path (1.696 ns) back on the partition's clock pin, so the pin
arrived at -3.216 ns. TA14 dropped the latency.

TA14 failed the timing step's fanout item, with all ten SRAM buffers on
``sram_clock_trunk_buffer_0`` (10 loads against 8), since its tree put
both stacks' taps on one net. From TA15 the trunks are split, five SRAMs
each. TA16 failed the tree's gate: its repair reached 0.430 ns of setup
against the margin of 0.70 ns that TA15's loss asked for, so TA17 takes
0.40 ns.

2.3 Where the top loses setup
-----------------------------

Every top endpoint whose loss exceeds its margin in TA15 and TA17 is an
entry of the merge (``u_merge.entries[31][*]``) or the AXI read data,
behind a partition output. The path from ``u_beam0/pk_data[5]`` to
``u_merge.entries[31][5]`` in TA15 reads, at the slow corner::

    stage           launch at u_beam0/clk  data at D   capture clock   slack
    placement       -1.725 (ideal)         4.591       0.000 (ideal)   +1.150
    global route    +0.911                 7.558       2.712           +0.957
    sign-off        +0.746                 7.520       2.305           +0.554

The data path is estimated within 0.04 ns at global routing. The loss comes
from the clock: global routing's estimate puts the top's registers 0.41 ns
later and the partition's pin 0.17 ns later than extraction does, so the
path between them gains 0.24 ns that sign-off does not give. At placement
the ideal clocks give the partition's pin 0.17 ns less than the tree does,
and the wires across the band and spine were estimated 0.46 ns faster,
with the repair's inverters driving 0.10 to 0.16 pF at up to 0.8 ns of
slew. In TA13, before the slew margin, the same kind of net read 1.07 ns
of slew and 0.66 ns more delay routed than estimated.

3 Stage margins
===============

Runs SM5 to SM9 measured the losses on the runs above with ``make
stage-margins-LEVEL`` against each run's timing step, SM10 and SM11 on the
whole sign-off runs F8 and TS5. The loss is measured as 11.5 RC table and
stage margins of the specification states. From commit 7210ecf the
placement stage reads the clock gates' latency (-0.16 ns in the partition)
as the placement repair does, which SM3 had left out.

==========  =========  ==================================================
Run         On         Result
==========  =========  ==================================================
SM5         TA13       setup place 1.641, tree 1.020, global route 0.335
SM6         BG12       setup place 0.278, tree 0.309, global route 0.132
SM7         BG13       every setup loss within its margin
SM8         TA15       setup place 1.598, tree 0.681, global route 0.402
SM9         TA17       setup place 0.823, tree 0.679, global route 0.530
==========  =========  ==================================================

In the partition, the tree's setup loss rose from 0.169 (SM3) to 0.309 ns
(SM6) when its margin rose to 0.20 ns: the repair behind the tree reached
the new margin on the SRAM write-data registers
(``u_accumulate.g_reference[0].memory_wdata[23]``), and global routing's
repair removed 644 buffers again. With the port buffers kept (BG13), every
setup loss lies within its margin. At the top the losses follow the
margins in the same way, from 0.402 to 0.530 ns after global routing when
its margin rose from 0.30 to 0.45 ns, since each stage's repair lifts the
merge paths to its own margin on its own estimate.

The hold losses are given with the final runs in the stage-margin record.

4 Not done
==========

Run TA18 rebuilt both levels in a clone of commit 13fd3fa on four threads
with the top's table refitted to TS5's extraction (RC10), to see whether
Metal5 would then correlate. It failed the tree's gate (setup 0.344 ns
against 0.40 ns), so its RC table was not measured and the refit was not
taken in. The tree's margin of 0.40 ns thus lies close to what the repair
reaches, and a small change of the top can fail the gate.

The top's placement and tree losses were not brought under their margins.
A placement margin of 0.82 ns or a tree margin of 0.68 ns is beyond what
the repairs reached (TA16), and the clock estimate at global routing,
which gives the merge paths their loss, was not changed. A hold margin
above 0.10 ns was not kept at either level (section 1.3).
