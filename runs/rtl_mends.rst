.. ============================================================================
.. rtl_mends.rst
.. Four RTL defects mended, both levels laid out again
.. ============================================================================

==========================================================================
Runs B7 to B10, KM1, KM2, BG17, TB26, TB27, F16 and TS13: four RTL mends
==========================================================================

1. Defects
==========

Four faults of the RTL against the interface and the specification were
mended in one change, commit 9c76755, and both levels were laid out again
from synthesis on a new build machine, with no ECO on the earlier layouts.
The project holds no ECO script or metal patch of an earlier layout, so
none is left over.

- **sts_ready after seq_win_start (partition).** The control takes a window
  start only in state IDLE, and ``sts_ready`` was registered from the state
  and from the start pulse delayed by a cycle, so it was still high in the
  cycle after ``seq_win_start``. It now falls on ``seq_win_start`` too.
- **pk_valid after seq_abort (partition).** The rank leaves SEND on
  ``clear``, which the control registers from ``seq_abort``, so the first
  beat was still offered in the cycle after the abort. ``pk_valid`` is now
  masked by ``clear``.
- **A core reset read as an AXI answer (top).** The core's answer was a
  toggle that the synchronous core reset forced to 0, together with the
  read data. With an odd count of answered accesses that forced change
  completed a pending read with OKAY and data 0 before the core reset state
  reached the AXI domain, so a RESULTS word read during a watchdog reset
  came back as an empty record. The answer is now a level, raised with its
  read data while the request stands and held until the request falls, and
  the AXI side raises a request only after the last answer has fallen. The
  reset clears the answer, which never completes an access. START, ABORT,
  DONE and the configuration registers, the other signals between the
  domains, were read for the same fault: a reset takes each to its idle
  value, which no receiver takes as an event.
- **Kept SRAM driven from cleared registers (top).** The peak-list macro's
  request, write, address and data registers were cleared at once by
  ``rst_n``, so a fall of ``rst_n`` inside the macro's setup and hold window
  could write a partly cleared word over a record of an earlier search.
  These registers now have no reset and change at clock edges only. The
  cleared write and read state behind them takes the request low at the
  next edge. The other SRAMs are written afresh by every search.

2. Tests
========

Each test below was run on a work tree of commit c1ee58e with the new
benches and check, where it failed, and on commit 9c76755, where it
passed. The sign-off bench takes twelve runs at most, so the new
sequences run on inside the runs ``abort`` and ``reset`` of the partition
and ``resets`` of the top.

=====  ========  =========  ==========================================  ================================================
Run    Level     RTL        Command                                     Result
=====  ========  =========  ==========================================  ================================================
B7     rim_beam  c1ee58e    ``tb/run_bench.py beam``                    every run fails: ``sts_ready high in the cycle
                                                                        after seq_win_start``; with ``+ready_check=0``
                                                                        the run ``abort`` fails ``pk_valid high after
                                                                        seq_abort`` (cycle 130,318), and with
                                                                        ``+abort_ready=1`` a beat is taken after it
B8     rim_top   c1ee58e    ``tb/run_bench.py top --run +test=resets``  fails: ``read of 1010 answered OKAY with
                                                                        00000000, rvalid at aclk edge 2 after the fall
                                                                        of rst_n`` (cycle 533,115)
B9     rim_beam  9c76755    ``tb/run_bench.py beam``                    12 runs pass in 5.2 s; ``abort`` 158,025 cycles,
                                                                        ``reset`` 74,588
B10    rim_top   9c76755    ``tb/run_bench.py top``                     12 runs pass in 51.2 s; ``resets`` 550,021
                                                                        cycles
KM1    rim_top   c1ee58e    ``make check-kept-macros``                  fails on A_ADDR, A_DIN, A_MEN, A_REN and A_WEN
                                                                        of ``u_peak_list``, from ``sram_addr``,
                                                                        ``sram_wdata``, ``sram_req`` and ``sram_write``
KM2    rim_top   9c76755    ``make check-kept-macros``                  passes; the self-test refuses its bad writer
                                                                        and a missing instance
=====  ========  =========  ==========================================  ================================================

The partition's bench now checks in every run that ``sts_ready`` is low in
the cycle after each ``seq_win_start``, and that ``pk_valid`` is low and no
beat is taken from the cycle after ``seq_abort``. The run ``reset`` goes on
with window starts at the first cycle that ``sts_ready`` allows (after
reset, after an abort, in a second period and after a completed search),
and the run ``abort`` with aborts while the first or the fourth beat is
offered, with ``pk_ready`` low and high in the next cycle. In the whole
sign-off before these sequences (run F15) mutant 98, ``~clear`` stuck at 1
in ``u_rank.pk_valid``, survived, and in run F16 it was caught.

The top's run ``resets`` goes on with reads of RESULTS and STATUS while
``rst_n`` falls in each ``clk`` cycle from 20 cycles ahead of the read to
past its answer, at the falling ``clk`` edge and a quarter period after the
rising one, with either parity of answered accesses. Each answer is held to
the response table of interface 3.1 by the ``aclk`` edge it came at, and
the record is read back unchanged after every reset. Of the answers after
a fall, 16 came at the first or second edge with OKAY and 44 and 160 at
the third or later with OKAY (after the core reset state had fallen) and
SLVERR.

3. Layouts BG17 and TB27
========================

The partition's flow took the mended RTL unchanged: 40,329 cells after
synthesis against 40,427 before, and a die of 1623.84 um x 1122.66 um,
which the flow sizes from the cell area (layout BG17).

The top missed its tree gate of 0.60 ns at 0.345 ns (run TB26) on
``u_beam2/cfg_gain_shift[0]``. The gain shift's registers in the sequencer
were placed at x = 2,980 um, beside the capture unit's use of it, 2.5 mm
of repeated wire from the west partitions' pins (x = 489 um), while the
east partitions are mirrored and take the same input at x = 3,286 um. The
launch register is clocked 1.93 ns after the partition's clock pin,
through the sequencer's gated tree, and the partition's setup arc on that
input is 2.08 ns.

======  ============================================  ==========  =========  ========  ==========================
Run     Change                                        Tree setup  GRT setup  Overflow  Outcome
======  ============================================  ==========  =========  ========  ==========================
TB26    none                                          0.345       n/a        n/a       tree gate of 0.60 ns
TH28    region for the 23 registers, die centre       0.292       n/a        n/a       tree gate
        below the band
TH29    the same region in the band                   0.388       0.532      14        global-route gate
TH30    no region, tree gate 0.20 ns                  0.345       0.447      10        global-route gate
TB27    as TH30, lower layers without reserve         0.345       0.451      0         routed, 0 router
                                                                                       violations, worst setup
                                                                                       +0.818 ns after the ECO
======  ============================================  ==========  =========  ========  ==========================

A region cannot bring the registers nearer than 1.4 mm to either pair of
partitions, and it crowded the band. Without one, the repair after global
routing lifted the input to 0.451 ns, and the routed ECO closed the rest,
so the tree's gate is now 0.30 ns and global routing has a gate of its own
at 0.40 ns beside its repair margin of 0.53 ns (commit 3e94213). The edges
over the reserve each had free tracks, so the top's lower layers keep no
reserve, as its Metal4 and Metal5 already did.

4. Sign-off
===========

Both levels gave SIGNOFF PASS on these layouts, the partition in 2,239 s
(run F16) and the top in 4,299 s (run TS13). Run F15, the
partition's whole run before its bench had the new sequences, also
passed. The table below compares them with the runs of commit 7acb3bb.

=================================  ===============  ===============  ===============  ===============
Figure                             F14 (BG16)       F16 (BG17)       TS12 (TB25)      TS13 (TB27)
=================================  ===============  ===============  ===============  ===============
Die (um)                           1624.32 x        1623.84 x        3778.08 x        3777.12 x
                                   1122.66          1122.66          2468.34          2468.34
Die (mm2)                          1.824            1.823            9.326            9.323
Standard-cell area (um2)           889,548          893,400          884,799          884,531
Utilization (U15, U16)             61.88%           62.17%           59.23%           59.22%
Setup slack (ns)                   +0.709           +0.687           +0.872           +0.743
Hold slack (ns)                    +0.118           +0.104           +0.178           +0.155
IR drop, VDD and VSS               0.077%, 0.103%   0.093%, 0.099%   0.126%, 0.097%   0.178%, 0.114%
Power (mW)                         54.31            54.47            252.8            253.1
=================================  ===============  ===============  ===============  ===============

The last lines of the two runs were::

    F16   PASS  slack        42 of 42 items passed, 213 s
    F16   PASS  mutants      2 of 2 items passed, 1742 s
    F16   PASS  drc          3 of 3 items passed, 2230 s
    F16   SIGNOFF PASS rim_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    TS13  PASS  slack        48 of 48 items passed, 484 s
    TS13  PASS  mutants      2 of 2 items passed, 3592 s
    TS13  PASS  drc          3 of 3 items passed, 4290 s
    TS13  PASS  levels       1 of 1 items passed, 0 s
    TS13  SIGNOFF PASS rim_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Run F16 caught 28 of 30 mutants over the partition's modules and 19 of 20
in its control logic. The survivors are mutants 19 and 24 of the history
and 94 of its flush counter, as in run M10. Run TS13 caught 28 of 30 over the top's modules and 19 of 20 in its
control logic. Its survivors are mutants 3 and 5, partition faults in one
instance, and 102, the write of capture buffer 4, which needs five
candidates, of the kinds seen in run M3.

5. Project checks
=================

The project's own checks ran on BG17 and TB27 after the whole sign-offs.
The table below gives their results.

======  ========  ===================================  =========================================================
Run     Level     Check                                Result
======  ========  ===================================  =========================================================
U15     rim_beam  ``make utilization-rim_beam``        62.17% against 62% +/- 1%, pass
U16     rim_top   ``make utilization-rim_top``         59.22%, measured only
RC20    rim_beam  ``make rc-correlation-rim_beam``     every routed entry within 2.4% (clock wire R), pass
RC21    rim_top   ``make rc-correlation-rim_top``      every routed entry within 3.5% (signal wire C), pass
FT11    rim_top   ``make flat-timing-rim_top``         setup +0.744 ns, hold +0.104 ns, both modes and all
                                                       corners, pass
IS8     rim_top   ``make clock-window-rim_top``        slow corner: 2.842 ns setup, clk to aclk, and 0.608 ns
                                                       hold; fast: 0.238 ns hold
HV12    both      ``make handoff handoff-check``       partition 0 faults, 0 open; top 0 faults, 6 open (the
                                                       reset arcs of ``signoff/pending``)
AN7     rim_top   ``make antenna-rim_top``             0 markers in 31 rules
AN8     rim_beam  ``make antenna-rim_beam``            0 markers in 31 rules
OC8     both      scan shift, equivalence, reset       16 and 4 chains shifted, both final netlists equal
                  simulation, kept SRAM, clock cells,  to the RTL, every reset case passes, 29 and 18
                  TM2, floorplan                       floorplan rules pass
SM21    rim_beam  ``make stage-margins-rim_beam``      **fails**: placement and tree lose 0.893 and 0.858 ns
                                                       at one register
SM22    rim_top   ``make stage-margins-rim_top``       **fails**: placement loses up to 0.867 ns at nine
                                                       partition inputs
======  ========  ===================================  =========================================================

Both stage-margin checks fail, and the failures stand. In the partition the
register ``u_accumulate.g_reference[0].memory_wdata[32]`` read 1.735 ns of
setup at placement, 1.701 ns after the tree, 0.883 ns after global routing
and 0.842 ns at sign-off. Its D pin is shared by a short path from
``staged_value`` and the long path from the SRAM's read register, and the
hold repair after global routing put an ``sg13g2_dlygate4sd3_1`` of
0.73 ns there, which the earlier stages cannot see. That path's hold slack
is 1.11 ns at the slow corner, so the cell is larger than the fast
corner's hold needed. Global routing lost 0.097 ns there, within its
margin.

At the top the nine endpoints over the placement margin of 0.40 ns are
all partition inputs: ``pk_ready`` and ``seq_bins`` of ``u_beam0`` and
``u_beam2`` and ``cfg_gain_shift`` of ``u_beam1`` and ``u_beam3``. The
placed partition view, timed with an ideal clock, gives ``pk_ready`` a
setup arc of 2.59 ns, and the routed view 1.08 to 1.20 ns, with the
partition's clock insertion taken off, while the top's registers are
clocked 1 to 2 ns after the partition's clock pin once the tree is
built. The tree and global-route rows pass. The check's table prints the
top's global-route gate as 0.53 ns, the margin, because it is handed the
margin as that gate; the flow gates global routing at 0.40 ns.

Neither miss was mended here, because each needs a new layout at both
levels and both whole sign-offs again. The next layout can take the
partition's hold repair after global routing without the largest delay
cell, or with a setup margin of its own, and time the top's placement
against a partition view that carries the clock insertion delay.

CI (``.ci/run``) on a clean clone of commit 4e011c9 passed its 39 steps,
the kept-SRAM check and its self-test among them, in 3,039 s (run CI15).
It rebuilt both layouts from the committed files and passed every gate of
the flow on them.

Not run on these layouts: the input-slew comparison of run HV10 (up to
39 ps optimistic at ``s_axi_araddr[4]``), the count of crossings of the
band and spine, and a release run (``make signoff`` in a clean clone and
``signoff run --release``).
