.. ============================================================================
.. top_metal4_refit.rst
.. Top's Metal4 rows refitted, clock gates placed at their registers
.. ============================================================================

=================================================================================================
Runs TB29, TB30, TH31, RC24 to RC27, SM25 to SM28, MS11, RL10 and CI17: the top's Metal4 refitted
=================================================================================================

1. Fault
========

On layout TB28 (release 1.7) the top's RC table held Metal4 capacitance
5.3% below sign-off's extraction at every corner (run RC23: 0.1850 fF/um
in the table at the slow corner against 0.1953 fF/um fitted to run
TS14's extraction). Every other routed entry lay within 4.0%. The
table's Metal4 rows were still the fit to run TS4, and the relayout for
commits b849c57 and 86d0c07 had changed the top's wiring, so the flow's
estimate before routing no longer matched extraction on Metal4. The
requirements ask for every routed entry within 5% at every corner.

2. Refit and layout TB29
========================

Only Metal4 was refitted, from TS14's extraction, as the record "Runs
TH16, TB24, F13 and TS11: the top's Metal5 capacitance refitted" did for
Metal5 (``make rc-correlation-rim_top rim_top_RC_REFIT=Metal4`` on TB28
and TS14). Metal4 capacitance rose by 5.6%, to 0.1953 fF/um at the slow
corner, and its resistance from 0.4374 to 0.4397 ohm/um; every other row
keeps its value. The table's header now names the run of each kept row
(Metal5 from TS10, the rest from TS4), where before it named only one
run for all of them (commit cd55b64).

Layout TB29 was built with that table from placement on: the table is
read by the placement's timing, so the placement changed too. Its
timing-only sign-off (``signoff run --only parasitics,slack``) gave setup
+0.901 ns and hold +0.089 ns.

=======  =========================================  ==============================================
Run      Check on TB29                              Result
=======  =========================================  ==============================================
RC24     the RC check against TB29's own            every routed entry within 4.6%; Metal4
         extraction, without the whole run's        capacitance -0.8% at each corner; signal wire
         wire-length cross-check                    capacitance -4.6%
SM25     ``make stage-margins-rim_top``             **fails**: placement loses 1.468 ns against
                                                    0.40 ns at ``u_merge.u_store_gate.u_cell/GATE``
=======  =========================================  ==============================================

The endpoint of SM25 is the enable of the clock gate of ``u_merge``'s
928 store registers, driven from the partitions' ``pk_valid``. It had lost
0.965 ns on TB28 too, but at 1.269 ns of sign-off slack it lay outside the
window of 1.0 ns that the check judges; on TB29 it is the worst endpoint
of the layout, at 0.900 ns. Probe TH31 read the path at each stage. The
placer weighs no clock net and leaves a gate beside its enable's logic;
the tree builder then moved the gate 499 um east, to the centre of its
registers, where the enable gained a 0.5 mm wire and two inverters
(0.40 ns). The gate is also clocked ahead of its registers, which the
placement's ideal clocks do not see: 0.751 ns for this gate at the slow
corner, and a further 0.1 ns from the partition's launch. The top's
gates clock their registers 0.29 to 1.44 ns after their own clock pin,
0.50 ns at the median gate and 0.75 ns at the median register.

3. Clock gates at the top's placement
=====================================

Two settings of the top mend that (commit 40d6535):

* ``clock_gate_place.tcl``, sourced ahead of the placement repair where
  the level sets ``LEVEL_CLOCK_GATE_PLACE`` to 1 (the top alone), moves
  each clock gate to the centre of the cells on its gated clock net, and
  legalisation gives it a site. The repair and the placed timing then see
  the enable's wire. At the top it moved 64 gates, 13,009 um in all and
  up to 1,096 um.
* ``rim_top_CLOCK_GATE_LATENCY`` is -0.75 ns, the gate-to-register delay
  at the median register of TB29, in place of none. The partition keeps
  -0.16 ns and does not move its gates.

The partition's placement was run again and came out the same, so its
layout BG18 stands (its final database and DEF byte for byte; its GDS
differs in date records only). Layout TB30 is the top built with both.

=======  =========================================  ==============================================
Run      Check on TB30                              Result
=======  =========================================  ==============================================
RC25     the RC check against TB30's own            every routed entry within 3.8%; Metal4
         extraction, as RC24                        capacitance +0.4%; signal wire capacitance
                                                    -3.8%
SM26     ``make stage-margins-rim_top``             **fails**: placement loses 0.696 ns against
                                                    0.40 ns at
                                                    ``u_decimator.g_stage[1].outer_i[0]/SCD``
                                                    from ``scan_in[10]``; the tree and global
                                                    routing pass
=======  =========================================  ==============================================

The clock gate's enable no longer loses: sign-off's worst setup slack
rose to +1.009 ns, so no endpoint lies within the check's window, and the
check judges the ten endpoints nearest failing instead. The nearest is a
scan input, and scan inputs lose at placement for two reasons that its
ideal clocks cannot see. Their input delay is taken against the register clocked
nearest the mean arrival of ``clk`` (the sign-off command's
``at_mean_arrival``), while the tree clocks the first register of a chain
up to 1 ns earlier or later. A register clocked early loses setup; one
clocked late needs hold cells on the scan input after global routing. At
``u_decimator.g_stage[1].outer_i[0]`` the register is clocked 0.25 ns
before the reference, the hold repair turned the input's buffer into an
``sg13g2_dlygate4sd1_1`` (0.87 ns, against 0.49 ns) driving 0.12 pF, and
the slow edge at the pin added 0.10 ns of setup time. ``scan_in[8]`` to
``u_capture.g_buffer[7].u_sram.rdata[2]`` loses 1.493 ns at 1.091 ns of
sign-off slack, the fifteenth endpoint from failing. This was not
mended.

The table below gives the flow's own figures at the slow corner.

===============================  ==========  ==========  ==========
Figure                           TB28        TB29        TB30
===============================  ==========  ==========  ==========
Setup, placed (ns)               +0.442      +0.440      +0.442
Setup after the tree (ns)        +0.745      +0.726      +0.726
Setup after global route (ns)    +0.622      +0.585      +0.633
Setup, final (ns)                +0.914      +0.989      +1.022
Router violations                0           0           0
===============================  ==========  ==========  ==========

4. Sign-off
===========

Both levels were signed off in the release run MS11 (``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit 40d6535 beside the
project's lock folder), whose whole runs are F18 for the partition and
TS15 for the top. Both gave SIGNOFF PASS, and both held the lock. The
final databases and DEFs of both levels in MS11 are identical to the
byte to those of the working build. The table below compares them with
the runs of release 1.7.

=================================  ===============  ===============  ===============  ===============
Figure                             F17 (BG18)       F18 (BG18)       TS14 (TB28)      TS15 (TB30)
=================================  ===============  ===============  ===============  ===============
Die (mm2)                          1.823            1.823            9.323            9.323
Standard-cell area (um2)           895,619          895,619          872,647          873,171
Cells, placed                      48,894           48,894           49,991           49,967
Setup slack (ns)                   +0.683           +0.683           +0.876           +1.009
Hold slack (ns)                    +0.100           +0.100           +0.156           +0.136
IR drop, VDD and VSS               0.092%, 0.099%   0.092%, 0.099%   0.149%, 0.127%   0.141%, 0.096%
Power (mW)                         54.46            54.46            253.3            253.3
=================================  ===============  ===============  ===============  ===============

The last lines of the two runs were::

    F18   PASS  mutants      2 of 2 items passed, 2174 s
    F18   PASS  drc          3 of 3 items passed, 2904 s
    F18   SIGNOFF PASS rim_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    TS15  PASS  mutants      2 of 2 items passed, 3676 s
    TS15  PASS  drc          3 of 3 items passed, 4287 s
    TS15  PASS  levels       1 of 1 items passed, 0 s
    TS15  SIGNOFF PASS rim_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Run F18 caught 28 of 30 mutants over the partition's modules and 19 of 20
in its control logic (run M14), with survivors 19, 24 and 94 as in F17.
Run TS15 caught 28 of 30 and 19 of 20 (run M15), with survivors 3, 5 and
102 as in TS14. F18 took 2,907 s and TS15 4,289 s; CI ran beside F18 for its whole
time and ended before TS15 began.

5. Project checks
=================

The project's own checks ran in the release run MS11 on BG18 and TB30,
and the clock window beside it in the same clone. The table below gives
their results.

======  ========  ===================================  =========================================================
Run     Level     Check                                Result
======  ========  ===================================  =========================================================
U19     rim_beam  ``make utilization-rim_beam``        62.33% against 62% +/- 1%, pass
U20     rim_top   ``make utilization-rim_top``         58.46%, measured only
RC26    rim_beam  ``make rc-correlation-rim_beam``     every routed entry within 2.4% (clock wire R), pass
RC27    rim_top   ``make rc-correlation-rim_top``      every routed entry within 3.8% (signal wire C) at every
                                                       corner, Metal4 capacitance +0.4%, pass
FT13    rim_top   ``make flat-timing-rim_top``         setup +0.772 ns, hold +0.101 ns, both modes and all
                                                       corners, pass
IS10    rim_top   ``make clock-window-rim_top``        slow corner: 3.017 ns setup, clk to aclk, and 0.508 ns
                                                       hold; fast: 0.181 ns hold, clk to aclk, and 0.322 ns,
                                                       aclk to clk
HV14    both      ``make handoff handoff-check``       partition 0 faults, 0 open; top 0 faults, 6 open (the
                                                       reset arcs of ``signoff/pending``)
AN10    rim_top   ``make antenna-rim_top``             0 markers in 31 rules, pass
OC10    both      scan shift, equivalence, reset       4 and 16 chains shifted, both final netlists equal
                  simulation, clock cells, TM2         to the RTL, every reset case passes, clock nets carry
                                                       clock cells alone, 0 TM2 violations
SM27    rim_beam  ``make stage-margins-rim_beam``      pass, the figures of SM23
SM28    rim_top   ``make stage-margins-rim_top``       **fails** at placement, the figures of SM26
======  ========  ===================================  =========================================================

The table below gives SM28's worst loss in ns, mode func, at the slow
corner for setup, against SM24 on TB28.

======================  ========  ==========  ==========
Stage and check         rim_top   SM24        SM28
                        margin    (TB28)      (TB30)
======================  ========  ==========  ==========
Placement, setup        0.40      -0.108      **0.696**
Tree, setup             0.70      0.053       0.413
Global route, setup     0.53      -0.159      -0.132
Global route, hold,     0.25      0.052       0.195
slow
Global route, hold,     0.25      0.126       0.200
fast
Result                            PASS        FAIL
======================  ========  ==========  ==========

The check's lines for the top were::

    place   func   +0.40   +0.40   10*    +0.696     -0.420  +0.230  +0.603  1     +0.626   +0.442    FAIL
    worst loss place func: u_decimator.g_stage[1].outer_i[0]$_DFF_P_/SCD
    stage_margins: FAIL, setup place func slow_1p08V_125C

The release run therefore ended with exit status 2. The floorplan checks
and the kept-SRAM check passed in CI17 on the same commit.

6. Release run and release bars
===============================

The release run MS11 and the release bars RL10 are recorded in
``runs/release.rst`` (section on release 1.8).

7. CI
=====

CI (``.ci/run``) on a clean clone of commit 40d6535 with an empty home
folder passed its 39 steps in 3,334 s (run CI17), over the half hour
aimed at. It started a minute after the release run and ran beside it
throughout. Two earlier starts on the same commit were stopped within a
minute and do not count: one ran without the machine's environment and
lost the PDK's path, and the other's build folder took files from a bench
that the first had left running.

8. Not done
===========

The top's placement still loses more than its margin at scan inputs
(run SM28), which is not mended, so the stage-margin target of the top is
missed on the released layout. The single latency of -0.75 ns at all 64
of the top's clock gates is pessimistic for the small gates and optimistic
for ``u_datapath_gate``, whose registers are clocked 1.44 ns after it. The
partition does not move its gates before the placement repair, and was
not laid out again to try it. The top's signal wire capacitance, at
-3.8% (run RC27), is the entry nearest the RC target, and the table's
coefficients hold only as long as the layout does.

The outline of 7 mm2 and the top's reset arcs in its own timing view (run
HV14) stay open in ``signoff/pending``. The timing view's optimism at a
slowly driven input was measured on TB24 only (run HV10). The partition
register ``u_accumulate.g_reference[0].memory_wdata[32]`` still loses
0.693 ns from placement to sign-off just outside the judged window (run
SM27, as SM23). The hold repair after global routing at the top stopped
at its buffer limit on TB30 (8,328 hold cells inserted, against a limit
of 8,329), as it had on TB28 (8,332), with its report that hold misses
may remain; sign-off's hold passes at +0.136 ns, and the limit was not
raised. The partition's stricter antenna check was not run on BG18. No ECO script or metal patch of TB28 existed, so none is left over.
