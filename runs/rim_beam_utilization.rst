.. ============================================================================
.. rim_beam_utilization.rst
.. Partition brought to 62%, both levels signed off again
.. ============================================================================

========================================================================
Runs BH21 to BH35, TH18 to TH27, BG16 and TB25: the partition at 62%
========================================================================

1. Cause
========

The partition's layout BG15 stood at 62.40% utilization against its
target of 62% (run U11). Its die of 1595.52 um x 1141.56 um could not grow,
since the top's die of 9.324 mm2 was 3,000 um2 inside the specification's
goal of 9.327 mm2, and 2,636 um2 of delay cells in the routed hold repair
(probe BH20) were less than half of the 5,650 um2 that 62% needed. The top
built on BH20 had missed its global-route gate (probe TH17).

2. Changes
==========

Each change below was judged on probes in working trees of commit ec8a2d8,
each a full build of the partition with its stage margins against its own
sign-off timing step, then of the top on it.

- **Rows to the side edges.** The partition's east and west edges carry no
  pins, and the top keeps its cells 8 um from them. The die is still sized
  with a margin of 3.78 um on every side, and the rows now run to one site
  from the side edges (``CORE_MARGIN_X`` 0.48), 6.72 um more row width at
  the same die. With no margin at all (probes BH22, BH23) the Metal1 rails
  reached the edge and the abstract carried Metal1 supply pins, which the
  views check refuses.
- **Delay cells in the routed hold repair**, as in probe BH20, now a
  level's own setting (``rim_beam_ECO_HOLD_DELAY_CELLS``), the top's
  repair unchanged.
- **A buffer after long-net drivers without a stronger twin.** In probe
  BH22 an ``sg13g2_xnor2_1`` drove 425 um to ``u_magnitude.g_reference[1].
  rounded[9]``: its wire was estimated at 0.059 pF after global routing and
  extracted at 0.102 pF, and the endpoint lost 0.542 ns from global routing
  to sign-off. The long-net rule upsized only cells with a drive-2 twin, and
  the XNOR has none, so such a cell now takes an ``sg13g2_buf_2`` beside it.
- **Global-route hold margin of 0.15 ns.** Global routing's estimate lost
  0.111 ns (BH21) and 0.144 ns (BH25) of hold at the slow corner against the
  margin of 0.10 ns. A margin of 0.15 ns cost no measurable area, and 0.20
  ns took 45,000 um2 more (probes BH32, BH33), because it pads every
  endpoint of the fast corner. The routed repair keeps 0.10 ns.
- **A wider, lower partition.** With the band and spine held, the top's die
  is about (2w + 529.4) x (2h + 222.6) um for a partition of w x h, and at equal
  partition area it falls as w grows, by about 310 um2 for each um of width
  at w = 1596 um. The partition's die of 1624.32 um x 1122.66 um (295 rows)
  holds 1,437,487 um2 of free area, 9,600 um2 more than BG15's, and the
  top's die is 3778.08 um x 2468.34 um (9.326 mm2, 1.53 to 1) with the spine
  and band unchanged.
- **Top placement margin of 0.40 ns.** On the new partition, placement lost
  0.330 ns at a scan input with the margin of 0.30 ns (TH24), 0.743 ns at
  ``u_sequencer.state[1]`` with 0.33 ns (TH26) and 0.012 ns with 0.40 ns
  (TH27). The loss moves from layout to layout, and the stage-margin check
  judges each one.
- **Stage margins where no endpoint is near.** Probes TH22 to TH24 met
  every gate, and no endpoint at the slow corner came within 0.5 ns of
  failing hold at sign-off, so the check could judge nothing there and
  failed. The layout TB24 had passed with three such endpoints, the nearest
  at 0.488 ns, so the check had failed a layout for being safer. Where the
  window holds no endpoint, the ten endpoints nearest failing are now
  judged (marked * in the near column), and the self-test shows such a
  row failing on a stage table that loses 0.12 ns against 0.10 ns.

3. Probes
=========

The table below lists the probes with the partition's die, its final
utilization and setup slack from the flow's own extraction, and the first
check that each level failed. Margins are the stage-margin check's.

======  ===================  ==========================  ======  =======  ==========================================
Probe   Partition die (um)   Change against the last     Util.   Setup    First failure
======  ===================  ==========================  ======  =======  ==========================================
BH21    1595.52 x 1141.56    rows to the die edges,      62.11%  +0.701   hold loss 0.111 ns after global routing
                             routed delay cells
BH22    1603.20 x 1141.56    spine 508.32 um             61.82%  +0.729   setup loss 0.542 ns (XNOR on 425 um);
                                                                          Metal1 supply pins in the abstract
BH23    1607.52 x 1141.56    spine 499.68 um             61.28%  +0.361   SRAM read path, setup loss at the tree
BH24    1603.20 x 1141.56    rows one site from the      61.73%  +0.628   setup loss 0.332 ns; top TH18 missed its
                             edges, buffer rule                           tree gate (0.536 ns at ``cfg_gain_shift``)
BH25    1605.60 x 1141.56    spine 503.52 um             61.35%  +0.677   hold loss 0.144 ns; top TH19 overflowed
                                                                          one edge in the spine
BH26    1605.60 x 1141.56    hold 0.15 ns, ``cfg_*``     n/a     n/a      tree gate 0.229 ns
                             budget 3.00 ns
BH27    1603.20 x 1141.56    as BH26                     61.93%  +0.476   setup losses at placement and after
BH28    1605.60 x 1141.56    hold 0.15 ns                61.43%  +0.678   setup loss 0.796 ns; top TH20 missed its
                                                                          tree gate (0.567 ns)
BH29    1604.64 x 1141.56    spine 505.44 um             61.41%  +0.668   none; top TH21 overflowed 25 edges in
                                                                          the spine's side channels
BH30    1595.52 x 1141.56    spine 523.68 um             62.01%  +0.652   setup losses 0.692 and 0.443 ns; top TH22
                                                                          slow hold not judged
BH31    1597.92 x 1141.56    spine 518.88 um             61.96%  +0.622   hold loss 0.155 ns; top TH23 slow hold
                                                                          not judged
BH32    1597.92 x 1141.56    hold 0.20 ns                65.03%  +0.627   utilization
BH33    1599.36 x 1141.56    hold 0.20 ns                64.99%  +0.757   utilization
BH34    1624.32 x 1122.66    wider and lower, hold 0.15  61.88%  +0.709   none; tops TH24 to TH27 in section 2
BH35    1630.08 x 1118.88    wider and lower             61.83%  +0.614   setup loss 0.714 ns; its top missed the
                                                                          tree gate (0.570 ns)
======  ===================  ==========================  ======  =======  ==========================================

A spine narrower than 523.68 um crowded the channels between the
partitions and the spine's SRAM stacks: TH21 overflowed 25 global-route
edges there (x = 1627 and 2081 um, beside the fifth SRAM of the south
stack). The partition's budget of 3.00 ns on the ``cfg_*`` inputs (BH26,
BH27) was meant to stop its area recovery from slowing the gain shift's
paths, which had lengthened the view's setup arc from 1.65 to 2.25 ns
(TH18), but those paths fan out across the partition and held 3 ns of
logic, so the budget was dropped. The top's tree gate of 0.60 ns is still
met by 0.06 ns on ``cfg_gain_shift`` at best: the register behind it is
clocked 1.9 ns after the partition's clock pin.

4. Layouts BG16 and TB25
========================

BH34 and TH27 were adopted at commit 7acb3bb, and the project's build of
that commit gave the same final databases as the probes (md5 6c959f79 for
the partition and 45965dd0 for the top). The table below compares them
with BG15 and TB24. Slack and power are the sign-off command's, runs F14
and TS12 against F13 and TS11, and both levels gave SIGNOFF PASS.

=================================  ===============  ===============  ===============  ===============
Figure                             BG15             BG16             TB24             TB25
=================================  ===============  ===============  ===============  ===============
Die (um)                           1595.52 x        1624.32 x        3720.48 x        3778.08 x
                                   1141.56          1122.66          2506.14          2468.34
Die (mm2)                          1.821            1.824            9.324            9.326
Standard-cell area (um2)           890,943          889,548          883,344          884,799
Utilization                        62.40%           61.88%           58.85%           59.23%
Setup slack (ns)                   +0.806           +0.709           +0.942           +0.872
Hold slack (ns)                    +0.084           +0.118           +0.154           +0.178
IR drop, VDD and VSS               0.089%, 0.121%   0.077%, 0.103%   0.132%, 0.099%   0.126%, 0.097%
Power (mW)                         53.73            54.31            249.6            252.8
=================================  ===============  ===============  ===============  ===============

The top's die of 9,325,586 um2 lies 1,414 um2 inside the goal of 9,327,000
um2, at 1.53 to 1.

5. Project checks
=================

The project's checks were run on BG16 and TB25 at commit 7acb3bb or its
successor 0e6efe2, which changes records and pictures only. Each passed.

=======  ==========================================  ==========================================
Run      Check                                       Result
=======  ==========================================  ==========================================
SM19     ``make stage-margins-rim_beam``             place 0.295, tree 0.078, GRT 0.067 ns
                                                     against 0.55, 0.35, 0.30; hold at GRT
                                                     0.067 and 0.036 ns against 0.15
SM20     ``make stage-margins-rim_top``              place 0.012, tree -0.103, GRT -0.020 ns
                                                     against 0.40, 0.70, 0.53; hold at GRT
                                                     0.179 and 0.186 ns against 0.25
RC18     ``make rc-correlation-rim_beam`` on F14     every routed entry within 4.7%, Metal5
                                                     capacitance -4.7% at each corner
RC19     ``make rc-correlation-rim_top`` on TS12     every routed entry within 2.7%, Metal5
                                                     capacitance -0.5%
FT10     ``make flat-timing-rim_top``                setup +0.773 ns, hold +0.119 ns, every
                                                     corner and mode
HV11     ``make handoff``, ``make handoff-check``    partition 0 faults; top 6 open items, the
                                                     reset arcs listed in ``signoff/pending``
IS7      ``make clock-window-rim_top``               crossings met, least hold 0.203 ns (fast,
                                                     clk to aclk)
U13      ``make utilization-rim_beam``               61.88%
U14      ``make utilization-rim_top``                top region 59.23%
AN5      ``make antenna-rim_top``                    0 markers in 31 rules
AN6      ``make antenna-rim_beam``                   0 markers in 31 rules
OC7      scan shift, reset simulation,               4 and 16 chains shifted, equivalence of
         equivalence, TM2, clock cells, platform,    each final netlist, 18 of 18 floorplan
         floorplan rules                             rules at the top, 29 at the partition,
                                                     every other check
=======  ==========================================  ==========================================

SM20 judged the top's hold at the slow corner over three endpoints within
0.5 ns of failing, so the rule for a window without endpoints was not
needed on TB25. The partition's Metal5 capacitance stands 4.7% low, near
the 5% bound, where BG15 had it 3.8% low. The top's reset arcs in HV11 are
0.97 to 2.20 ns (``rst_n``) and 1.05 to 2.40 ns (``aresetn``) below flat
timing, as on every earlier layout.

6. What was not done
====================

The stage margins were met on the adopted layouts, but the probes show
how far a single endpoint's loss moves between layouts of the same
settings: the top's placement lost 0.012 to 0.743 ns (TH24 to TH27) and the
partition's global routing up to 0.155 ns of hold (BH31). Each layout is
judged by the check, not by the margin alone. The top's tree gate of 0.60
ns is met by 0.063 ns on TB25, on the gain shift's path into a partition,
whose launching register in ``u_sequencer`` is clocked 1.9 ns after the
partition's clock pin (TH25). The area of probes BH24, BH25, BH27 to BH29
and BH35 was not kept, only their utilization. The crossings of the band
and spine were not counted again on TB25.
