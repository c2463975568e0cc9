.. ============================================================================
.. reset_write_margins.rst
.. Peak-list write across rst_n, stage margins regained
.. ============================================================================

======================================================================================================
Runs B11, KM3, KM4, BG18, TB28, SM23, SM24, U17, MS10, RL9 and CI16: peak-list write and stage margins
======================================================================================================

1. Faults
=========

Two faults of commit 1ac43a4 were mended in one change, laid out once at
both levels from synthesis (layouts BG18 and TB28), with no ECO on the
earlier layouts. The project holds no ECO script or metal patch of an
earlier layout, so none is left over.

- **A fall of rst_n could load a mixed write into the peak-list SRAM.**
  Commit 9c76755 took the asynchronous clear off the macro's request,
  write, address and data registers, so that the macro's pins change at
  ``clk`` edges only. Those registers still loaded, at the edge after
  ``rst_n`` fell, from registers that ``core_rst_n`` clears at once:
  ``writing``, ``word_count``, ``pointer``, ``search_count``,
  ``read_wait`` and ``read_addr`` in the record writer, ``beam``,
  ``delay_bin`` and ``pss_power`` in the detection sequencer,
  ``search_saturated`` in the sequencer and ``core_abort`` in the core
  access. Each clear reaches the D inputs through its own reset buffers,
  at a time that no constraint bounds, so an edge between two of them
  could load a request to write with an address or data word that was
  partly cleared, and the macro wrote it at the next edge, long after the
  reset had taken effect.
- **Stage margins lost at layouts BG17 and TB27.** In the partition the
  hold repair after global routing put an ``sg13g2_dlygate4sd3_1`` of
  0.73 ns on the D pin of ``u_accumulate.g_reference[0].memory_wdata[32]``,
  and placement and the tree lost 0.893 ns and 0.858 ns there against
  margins of 0.55 ns and 0.35 ns (run SM21). At the top, placement lost
  up to 0.867 ns at nine partition inputs against 0.40 ns (run SM22).

2. Mends
========

The record writer's state, the record fields of the detection sequencer,
the saturation flag and the ABORT pulse with its edge detector now take
the core's synchronous reset (``core_srst``) through D, as the registers
that the AXI domain samples already did (commit b849c57). Each of them
therefore changes at ``clk`` edges only. A fall of ``rst_n`` stops a
record write at a ``clk`` edge at most three cycles later, and every word
written comes from one record. The specification (section *Resets*) and
the interface (section *Requests that meet*) state this.

Hold repair takes the buffer of most delay for its area. With
``sg13g2_dlygate4sd3_1`` free that was the largest delay cell (0.73 ns
slow, 0.29 ns fast), which it put on a D pin that a path of 0.88 ns setup
slack shares, where the fast corner lacked 0.11 ns of the hold margin.
``HOLD_DELAY_CELLS`` now frees ``sg13g2_dlygate4sd1_1`` and
``sg13g2_dlygate4sd2_1`` alone (commit 86d0c07).

At the top's placement the clocks are ideal, and the timer clocks a
partition's captures early by the view's shortest clock tree path
(0.811 ns at the slow corner), while the tree balances the partition's
latest registers with the top's. On TB27 ``u_beam2/clk`` was clocked
0.637 ns after the port and the sequencer register that drives its
``pk_ready`` 2.559 ns after it, 1.922 ns apart. ``rim_top_BLOCK_CLOCK_LATENCY``
of -1.11 ns puts the difference on the partitions' clock pins as early
latency, for the placement repair, the placed timing and the stage-margin
check alike. On TB27's own placement it took ``pk_ready``, ``seq_bins[0]``
and ``cfg_gain_shift[0]`` from 1.863, 1.580 and 1.540 ns to 0.763, 0.480
and 0.440 ns, against 0.994, 0.742 and 0.966 ns at sign-off.

3. Tests
========

The kept-macro check now looks two registers deep: from each input pin of
the kept macro through combinational cells to its input registers, and
from every input of those but the clock to the registers that load them.
Its self-test gained ``kept_deep_bad``, whose write count is cleared at
once and loads the data register, and which the check must refuse one
register deep. The table below gives the runs.

=====  ========  =========  ==========================================  ================================================
Run    Level     RTL        Command                                     Result
=====  ========  =========  ==========================================  ================================================
KM3    rim_top   1ac43a4    ``scripts/check_kept_macros.py``, two       fails: 4 input registers and 16 behind them
                            registers deep                              examined, 11 of those cleared by
                                                                        ``core_rst_n``, the registers of section 1
KM4    rim_top   b849c57    ``make check-kept-macros`` and its          passes, 4 and 16 registers, none asynchronous;
                            self-test                                   the self-test refuses ``kept_bad`` on A_ADDR,
                                                                        ``kept_deep_bad`` on A_DIN behind
                                                                        ``u_writer.data_q``, and a missing instance
B11    rim_top   b849c57    ``signoff run --only design,bench``         12 runs pass, 78.2 s of simulation,
                                                                        pass-through 3 cycles, 101 lags per 1,000
=====  ========  =========  ==========================================  ================================================

The timing simulation that showed the fault (an SDF-annotated netlist of
the record writer behind the reset synchronizer, with ``rst_n`` falling
0 to 3.99 ns ahead of each load edge) was not built into the project, and
the design's own netlist was not simulated with timing. The bench is
zero-delay and cannot see the fault. The reset simulation and lint pass
on commit b849c57.

4. Stage margins
================

Both checks were run on the new layouts against sign-off's timing of
each (``signoff run --only parasitics,slack``), before the release run.
The table below gives the worst loss in ns, mode func, at the slow corner
for setup.

======================  ========  ==========  ==========  ========  ==========  ==========
Stage and check         rim_beam  SM21        SM23        rim_top   SM22        SM24
                        margin    (BG17)      (BG18)      margin    (TB27)      (TB28)
======================  ========  ==========  ==========  ========  ==========  ==========
Placement, setup        0.55      0.893       0.232       0.40      0.867       -0.108
Tree, setup             0.35      0.858       0.116       0.70      0.304       0.053
Global route, setup     0.30      0.097       0.080       0.53      -0.010      -0.159
Global route, hold,     0.15      0.076       0.085       0.25      0.087       0.052
slow
Global route, hold,     0.15      0.076       0.081       0.25      0.151       0.126
fast
Result                            FAIL        PASS                  FAIL        PASS
======================  ========  ==========  ==========  ========  ==========  ==========

The register of SM21 is not mended at its cause. On BG18 the hold repair
put an ``sg13g2_buf_1`` and an ``sg13g2_dlygate4sd2_1`` on its D pin
(0.044 and 0.116 ns at the fast corner), and it loses 0.693 ns from
placement to sign-off. At 1.042 ns of sign-off slack it lies just outside
the window of 1.0 ns that the check judges. Its short path starts at
``u_accumulate.staged_value[0]``, clocked 0.608 ns after the port at the
fast corner against 0.902 ns at the register, and that skew, not the
data path, needs the hold cells. In mode shift the top's placement row
prints FAIL, 0.631 ns over its nearest ten endpoints, which are recovery
checks of ``u_merge`` registers with 24 ns of slack. Setup in mode shift
is reported and not judged.

5. Layouts BG18 and TB28
========================

The partition's RTL did not change, so BG18 differs from BG17 from the
global-route stage on. The top was laid out from synthesis (30,292 cells
against 30,272). The table below gives the flow's own figures at the
slow corner.

===============================  ==========  ==========  ==========  ==========
Figure                           BG17        BG18        TB27        TB28
===============================  ==========  ==========  ==========  ==========
Setup after the tree (ns)        +0.532      +0.532      +0.345      +0.745
Setup after global route (ns)    +0.396      +0.397      +0.451      +0.622
Hold cells at global route       1,071       1,587       n/a         8,332
Setup, final (ns)                +0.716      +0.712      +0.818      +0.914
Router violations                0           0           0           0
Standard-cell area (um2)         893,400     895,619     884,531     872,647
Cells, final                     48,529      48,894      n/a         49,991
===============================  ==========  ==========  ==========  ==========

The top's placement now works on the partition inputs, and the tree stage
met its gate of 0.30 ns at 0.745 ns on the first layout, where TB26 had
missed 0.60 ns at 0.345 ns on ``u_beam2/cfg_gain_shift[0]``. The
partition stands at 62.33% utilization (run U17) against 62.17% on BG17.

6. Sign-off
===========

Both levels were signed off in the release run MS10 (``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit c3384a1 beside the
project's lock folder, section 8), whose whole runs are F17 for the
partition and TS14 for the top. Both gave SIGNOFF PASS, and both held
the lock. The table below compares them with the runs on the layouts of
commit 9c76755.

=================================  ===============  ===============  ===============  ===============
Figure                             F16 (BG17)       F17 (BG18)       TS13 (TB27)      TS14 (TB28)
=================================  ===============  ===============  ===============  ===============
Die (um)                           1623.84 x        1623.84 x        3777.12 x        3777.12 x
                                   1122.66          1122.66          2468.34          2468.34
Die (mm2)                          1.823            1.823            9.323            9.323
Standard-cell area (um2)           893,400          895,619          884,531          872,647
Cells, placed                      48,529           48,894           n/a              49,991
Setup slack (ns)                   +0.687           +0.683           +0.743           +0.876
Hold slack (ns)                    +0.104           +0.100           +0.155           +0.156
IR drop, VDD and VSS               0.093%, 0.099%   0.092%, 0.099%   0.178%, 0.114%   0.149%, 0.127%
Power (mW)                         54.47            54.46            253.1            253.3
=================================  ===============  ===============  ===============  ===============

The last lines of the two runs were::

    F17   PASS  mutants      2 of 2 items passed, 2289 s
    F17   PASS  drc          3 of 3 items passed, 3182 s
    F17   SIGNOFF PASS rim_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    TS14  PASS  mutants      2 of 2 items passed, 3966 s
    TS14  PASS  drc          3 of 3 items passed, 4739 s
    TS14  PASS  levels       1 of 1 items passed, 0 s
    TS14  SIGNOFF PASS rim_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check does not apply to a run that writes the record. Run F17
caught 28 of 30 mutants over the partition's modules and 19 of 20 in its
control logic (run M12), with survivors 19, 24 and 94 as in F16. Run TS14
caught 28 of 30 and 19 of 20 (run M13), with survivors 3, 5 and 102 as
in TS13. The runs took longer than F16 and TS13 because CI ran beside
them for the first 58 minutes.

7. Project checks
=================

The project's own checks ran in the release run MS10 on BG18 and TB28,
and the clock window beside it in the same clone. The table below gives
their results.

======  ========  ===================================  =========================================================
Run     Level     Check                                Result
======  ========  ===================================  =========================================================
U17     rim_beam  ``make utilization-rim_beam``        62.33% against 62% +/- 1%, pass
U18     rim_top   ``make utilization-rim_top``         58.43%, measured only
RC22    rim_beam  ``make rc-correlation-rim_beam``     every routed entry within 2.4% (clock wire R), pass
RC23    rim_top   ``make rc-correlation-rim_top``      **fails**: Metal4 capacitance 5.3% low at every corner,
                                                       every other routed entry within 4.0%
FT12    rim_top   ``make flat-timing-rim_top``         setup +0.772 ns, hold +0.101 ns, both modes and all
                                                       corners, pass
IS9     rim_top   ``make clock-window-rim_top``        slow corner: 3.733 ns setup, clk to aclk, and 0.555 ns
                                                       hold; fast: 0.215 ns hold, clk to aclk, and 0.198 ns,
                                                       aclk to clk
HV13    both      ``make handoff handoff-check``       partition 0 faults, 0 open; top 0 faults, 6 open (the
                                                       reset arcs of ``signoff/pending``)
AN9     rim_top   ``make antenna-rim_top``             0 markers in 31 rules, pass
OC9     both      scan shift, equivalence, reset       4 and 16 chains shifted, both final netlists equal
                  simulation, clock cells, TM2         to the RTL, every reset case passes, clock nets carry
                                                       clock cells alone, 0 TM2 violations
SM23    rim_beam  ``make stage-margins-rim_beam``      pass, as in section 4
SM24    rim_top   ``make stage-margins-rim_top``       pass, as in section 4
======  ========  ===================================  =========================================================

The top's RC table misses its target on Metal4 capacitance: 0.1850 fF/um
in the table at the slow corner against 0.1953 fF/um fitted to TS14's
extraction. Those rows are still the fit to TS4, and Metal4 read within
the target on layouts TB21 to TB27 (runs RC13 to RC21). The table was not refitted, because a
new table changes the top's layout, which would then need its own sign-off
and release run. The check's fitted table stands in the release clone's
build and is not committed. The floorplan checks (29 rules of the
partition and 18 of the top) and the kept-SRAM check passed in CI16 on
the same commit. The partition's stricter antenna check (``make
antenna-rim_beam``) was not run on BG18.

8. Release run and release bars
===============================

The release run MS10 and the release bars RL9 are recorded in
``runs/release.rst`` (section on release 1.7). The final databases of both
levels in MS10 are identical to the byte to those of the working build,
and the stage-margin tables equal those of SM23 and SM24.

9. CI
=====

CI (``.ci/run``) on a clean clone of commit c3384a1 passed its 39 steps in
3,467 s (run CI16), the kept-SRAM check and its self-test with the case
``kept_deep_bad`` among them. It ran beside the release run for its whole
time, and took longer than CI15's 3,039 s.

10. Not done
============

The timing simulation of the fault was not built into the project, and
the design's netlist was not simulated with timing around a fall of
``rst_n``. The partition register of section 4 keeps a loss of 0.693 ns
behind its hold cells, and the skew that causes it is not mended. The
top's RC table was not refitted (section 7). The input-slew comparison of
run HV10 and the count of crossings of the band and spine were not run on
these layouts.
