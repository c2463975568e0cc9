.. ============================================================================
.. handoff_views.rst
.. Runs HV1 to HV3, hand-off views read back
.. ============================================================================

================================================
Runs HV1 to HV3: hand-off views of both levels
================================================

1. Run
======

Run HV1 built the hand-off of both levels (``make handoff``) from the
frozen copy of the layouts that sign-off runs F4 (rim_beam, commit e550228)
and TS3 (rim_top, commit 3242cf0) passed, with the work tree on commit
2db4916 and uncommitted changes, the hand-off files among them. It then read the views back
(``make handoff-check``) and ran the bad cases (``make handoff-selftest``).
The make variables pointed ``HANDOFF_BUILD`` at ``build/handoff_h`` and the
final results, the partition's views and the sign-off extraction of each
level at the frozen copy. Every tool session ran at 4 threads. The hand-off
took 5 s, the check 16 s and the bad cases 1 s. Runs HV2 and HV3 of
section 4.1 took 17 s and 20 s.

Each level's hand-off holds its GDS and final netlist, its LEF, a Liberty
model and the sign-off extraction for each of the slow, typ and fast
corners, and the constraints of the func and shift modes. The partition's
LEF and Liberty are those of the back end's views stage. The top's are
written by ``flow/common/handoff_views.tcl`` from its final database, one
session a corner, with the final constraints less their
``set_driving_cell`` lines, the sign-off extraction of that corner and the
partition's hand-off Liberty of the same corner. The SRAM Liberty came from
the platform set-up in the build folder, which is not part of the frozen
copy.

2. What is checked
==================

The LEF is read back alone in one session, and the pins that the tool
reads are held to the ports of the level's hand-off netlist. Every port
must be stated exactly once, with the netlist's direction, every shape on
the planned layer, one shape on the planned edge, and no signal pin may be
extra. The outline must equal the die of the final DEF. The plans are
these:

==========  ================  ======  ======
Level       Ports             Edge    Layer
==========  ================  ======  ======
rim_beam    all               south   Metal2
rim_top     ``smp_in_*``      west    Metal3
rim_top     ``smp_out_*``     east    Metal3
rim_top     all others        south   Metal2
==========  ================  ======  ======

Each corner's Liberty is read back in a session of its own, with the
level's LEF, as the one cell of a wrapper netlist, and timed at its ports.
Flat timing reads the hand-off netlist with the hand-off SPEF of the same
corner, and at the top the partition's netlist and SPEF for each of the
four copies. Both sessions read the same
constraints: the final SDC of the level without its port delays, loads and
driving cells, with its 5% derates and exceptions, propagated clocks and
no uncertainty. Every data input arrives at 0 against each clock in turn,
so its setup margin is the period less the slack and its hold margin the
negated slack. Every output is loaded as in the SDC (10 fF), and its late
and early clock-to-output delay is the arrival. A figure passes where the
view is within 10 ps or 2% of flat timing, whichever is larger. A figure
that only one side times fails, and so does every setup, hold or
clock-to-output arc of the file that the read-back does not time.

3. Results
==========

The table below gives the figures of run HV1. Every LEF check passed. A
figure is one port, clock, check and edge, and the worst difference is the
view less flat timing.

==========  ======  =====  ========  ========  ========  ============================
Level       Corner  Pins   Figures   Within    Worst ps  At
==========  ======  =====  ========  ========  ========  ============================
rim_beam    slow    186    734       572       -127.3    scan_en setup rise
rim_beam    typ     186    734       114       +128.1    scan_en setup rise
rim_beam    fast    186    734       44        +214.6    scan_en setup rise
rim_top     slow    412    1,582     1,580     -2,239.7  aresetn setup rise (aclk)
rim_top     typ     412    1,582     1,525     -1,388.6  aresetn setup rise (aclk)
rim_top     fast    412    1,582     1,514     -940.0    rst_n setup rise
==========  ======  =====  ========  ========  ========  ============================

The partition's 734 figures are 163 setup and 163 hold margins and 204 late
and 204 early clock-to-output delays. The top's 1,582 are 418, 416, 374 and
374. Of the timing groups in each file, the 368 (rim_beam) and 792
(rim_top) setup, hold and clock-to-output groups were all read back and
timed. The check printed::

    typ      734 figures compared, 114 within tolerance, worst +128.1 ps at scan_en clk setup rise
    check_handoff rim_beam: FAIL, 1472 faults in 1.6 s
    slow     1582 figures compared, 1580 within tolerance, worst -2239.7 ps at aresetn aclk setup rise
    check_handoff rim_top: FAIL, 127 faults in 9.5 s

4. Causes
=========

4.1 Partition Liberty and the sign-off extraction
-------------------------------------------------

The back end's views stage writes the partition's Liberty from the flow's
own extraction, one network read at every corner, while the hand-off
delivers sign-off's extraction with its own via resistance and its
capacitance scaled by corner. Against sign-off's extraction the view's
clock-to-output delays differ by -80 to +15 ps at slow, +26 to +76 ps at
typ and +47 to +98 ps at fast, and its margins by up to 215 ps on
``scan_en``, whose nets are long. Two further runs on the same layouts
separate this from the check itself. Run HV2 put the flow's own extraction
in the place of sign-off's for both levels (``HANDOFF_PARASITICS_LEVEL`` set
to a folder that names ``6_final.spef`` for each corner), so the top's
views were written from it and flat timing read it. Run HV3 wrote the
partition's views too with ``handoff_views.tcl`` from sign-off's
extraction (``HANDOFF_OWN_VIEWS="rim_beam rim_top"``).

The table below gives the worst difference of every run at each corner.
For the top it leaves out the reset inputs of section 4.2.

======  ==========================  ===================  ===================
Run     Partition views from        rim_beam worst ps    rim_top worst ps
======  ==========================  ===================  ===================
HV1     flow's extraction           -127.3 / +128.1 /    -121.2 / +191.6 /
                                    +214.6               +291.6
HV2     flow's extraction, and      +4.3 / +4.1 / +2.9   +39.0 / +34.5 /
        flat timing on it                                +31.0
HV3     sign-off's extraction       +4.4 / +4.1 / +2.8   +40.9 / +34.2 /
                                                         +27.8
======  ==========================  ===================  ===================

Figures are slow / typ / fast. In runs HV2 and HV3 every figure of the
partition passes, and the top's largest differences are the ``scan_en``
setup margins of 6 to 8 ns, which are within 2%. Of the top's other
failures in HV1, 54 of 55 at typ and all 66 at fast are on ``scan_out`` and
``scan_en``, which pass straight from and to the partitions, so they follow
from the partition's view. The 55th is the input of section 4.3. Setting
``HANDOFF_OWN_VIEWS`` to both levels removes them, but the hand-off would
then carry a partition view other than the one that the top's sign-off run
TS3 read. That choice is left open, and the default hands on the views
stage's Liberty.

4.2 Reset inputs of the top
---------------------------

The top's constraints time ``rst_n`` and ``aresetn`` by ``set_max_delay
-ignore_clock_latency`` to their clocks, so flat timing counts the reset
path from the pin without the clock tree. The timing model folds the tree's
latency into the recovery arc, and the view's margin comes out 0.92 to
2.24 ns below flat timing at every corner, in all three runs. An integrator
who times these two pins by the arc is optimistic by that much, so the
max-delay exception must stay on them at the next level. This is not
mended here and fails the check.

4.3 One AXI address input
-------------------------

At typ, ``s_axi_araddr[4]`` setup on a falling input differs by 10.03 ps
against 10.00 allowed, in all three runs. Its worst flat path ends at
``u_axi_slave.s_axi_rdata[1]`` inside the top. The cause was not looked
into.

5. Bad cases
============

The cases in ``tests/cases/handoff`` are cut from the partition's hand-off
LEF, typical Liberty and netlist by ``make_cases.py`` (``make
handoff-cases``) and keep seven pins. The table below gives each case and
what the check reported.

=============  =========================================  ================================
Case           Fault                                      Reported
=============  =========================================  ================================
good.lef       none                                       no fault
moved.lef      ``pk_ready`` raised 40 um off its edge     ``pk_ready off-edge``
missing.lef    ``seq_first`` left out                     ``seq_first missing``
twice.lef      ``sts_busy`` stated twice                  ``sts_busy duplicate``
layer.lef      ``bm_valid`` on Metal3                     ``bm_valid layer``
good.lib       none                                       16 faults of section 4.1
scaled.lib     ``bm_valid`` setup rise scaled by 1.5      the same 16 and
                                                          ``bm_valid clk setup rise``
=============  =========================================  ================================

Since the real view already misses flat timing on sign-off's extraction,
the Liberty case passes only where the scaled view reports exactly its own
arc beyond what ``good.lib`` reports, and that arc must pass on
``good.lib``. Both are read with ``good.lef``. The scaled arc read
-0.16073 ns against -0.16025 ns flat on ``good.lib`` and -0.24110 ns on
``scaled.lib``. A later layout on which that arc misses makes the self-test
fail with its reason.

6. Not checked
==============

- The GDS is copied and its merge of SRAMs and partitions is not looked at.
- The hand-off netlists leave out the antenna diodes that the SPEF names
  (4 in the partition, 743 at the top), so flat timing lacks their pin
  capacitance and the tool warned 15 and 1,760 times while reading the
  SPEF.
- Pins are held to an edge and a layer, not to their order or position
  along the edge. Supply pins are listed (VDD and VSS at both levels) and
  not held to the grid. Obstructions and antenna figures are not checked.
- The views and the check are in func mode only, since the final SDC is.
  The delivered SDC files of each mode are copied and not read back.
- Timing is compared at zero input slew and the SDC's load, so the other
  points of each table are not. Pulse width, period, clock tree path,
  capacitance and power entries are not compared.
- The hand-off check and its bad cases are not part of ``make signoff`` or
  of the landing checks, and the bad cases need a hand-off to run.

Run HV4: hand-off of the layouts of commit bcc8116
==================================================

Run HV4 (``make handoff handoff-check``) wrote both levels' views from
the final layouts of BG9 and TA12, with each corner's SPEF from the sign-off
command's timing step on that layout (``make extraction-LEVEL``), and read
them back. The partition's views now pass: its Liberty views, written from
the same per-corner extraction, match flat timing at every port within
tolerance, where the views written from the flow's single-corner
extraction had been up to 215 ps off (HV1). The top passes but for the
reset arcs, which the check reports as open since they stand in
``signoff/pending``::

    check_handoff rim_beam: PASS, 0 faults and 0 open in 3.0 s
    check_handoff rim_top: PASS, 0 faults and 6 open in 12.8 s

The bad cases of ``tests/cases/handoff`` were cut again from HV4's
partition views by ``make handoff-cases``, since the cases cut from the
earlier layout no longer matched the partition's netlist, and fail on
exactly their faults (``make handoff-selftest``).

Run HV5: hand-off of the layouts of commit 6bc6c5a
==================================================

Run HV5 (``make handoff handoff-check``) wrote and read back both levels'
views from the final layouts of BG13 and TA17, with each corner's SPEF
from the sign-off command's timing step on that layout. The partition
passes, and the top passes but for the same reset arcs, now 0.97 to
2.12 ns (``rst_n``) and 0.98 to 2.30 ns (``aresetn``) below flat timing::

    check_handoff rim_beam: PASS, 0 faults and 0 open in 2.9 s
    check_handoff rim_top: PASS, 0 faults and 6 open in 14.7 s

The bad cases of ``tests/cases/handoff`` were cut again from HV5's
partition views, since the landing check's selftest failed with the cases
of HV4 on the new partition (its good Liberty case raised 16 faults of its
own in CI on commit 6bc6c5a); ``make handoff-selftest`` then passes.

Each view carries the layout tool's name and version in its first line,
so the LEF and Liberty views were not committed for the sign-off command's
``rebuilt`` check: the project keeps every file that names its tools in
``tools/``, and generated views do not belong there.

Run HV6: the layouts of commit a17a486
======================================

Run HV6 (``make handoff handoff-check``) wrote and read back both levels'
views of runs BG14 and TB20. The partition passes with no open item. The
top passes with the six listed reset arcs open, each the setup arc of a
reset port below flat timing::

    OPEN  slow aresetn aclk setup rise: view -1.68598 ns, flat 0.43068 ns, -2116.7 ps
    OPEN  slow rst_n clk setup rise: view 0.18611 ns, flat 2.15295 ns, -1966.8 ps
    slow     1582 figures compared, 1580 within tolerance
    check_handoff rim_top: PASS, 0 faults and 6 open in 15.4 s

The bad cases of ``make handoff-selftest`` were cut again from the
partition's new views (``make handoff-cases``), since the self-test times
them against the partition's own netlist and extraction; it then passes.

Run HV10: side slews at the top's address inputs
================================================

Runs HV7 to HV9 left five setup arcs of ``s_axi_araddr`` open, the top's
view 11.6 to 14.9 ps above flat timing. The timing model states each
input's setup arcs with every other data input at the largest slew of its
own tables, its ``max_transition`` (2.31 to 2.51 ns at the slow corner),
while the check's flat session drove every input at zero slew. The address
bits share decode gates (``s_axi_araddr[4]`` and ``[5]`` meet in one NOR2),
and a neighbour's late slew reaches the tested bit's path there. With every
other data input at its ``max_transition``, flat timing gave the view's ten
setup figures of bits 4, 5, 7, 10 and 11 at the slow corner to 0.01 ps. The
last 1.3 ps at bit 4 is the antenna diode that the hand-off netlist leaves
out (section 6).

The table below gives ``s_axi_araddr[4]`` at the slow corner with a
falling input, on layout TB24.

=========================================  ===========
Figure                                     Setup (ns)
=========================================  ===========
View, first table entry                    0.37073
Flat, other inputs at zero slew            0.35584
Flat, other inputs at ``max_transition``   0.36945
=========================================  ===========

The check now reads each data input's ``max_transition`` from the view
under test and passes it to both sessions. The flat session holds the late
slew of every other data input there while the input under test is at
zero. Early slews stay at zero, since the hold arcs already matched, and a
view input without ``max_transition`` stops the check (seen on a copy of
the top's view with that entry of ``s_axi_araddr[4]`` removed). Run HV10
(``make handoff-check-rim_beam handoff-check-rim_top`` on the views of
HV9) gave::

    slow     734 figures compared, 734 within tolerance, worst +3.1 ps at pk_data[8] clk clock_out_max rise
    check_handoff rim_beam: PASS, 0 faults and 0 open in 2.3 s
    slow     1582 figures compared, 1580 within tolerance, worst -2266.3 ps at aresetn aclk setup rise
    check_handoff rim_top: PASS, 0 faults and 6 open in 11.2 s

At the top only the setup figures of ``s_axi_araddr[2]`` to ``[15]``
moved, each toward the view, and the six reset arcs stay open. The
partition's worst difference fell from 12.9 to 3.1 ps at the slow corner.
The rows of the five address bits left ``signoff/pending``.

The check still compares at zero input slew alone. Away from zero, the
top's table for ``s_axi_araddr[4]`` at the slow corner lies below flat
timing, with the other inputs held as the model holds them, by 0.35, 1.3,
9.3, 23.0, 33.9, 38.3, 38.8 and 38.8 ps at the input-slew breakpoints from
0.0186 to 2.34 ns. The gap equals the growth of the 0.27 pF port wire's
delay with input slew in flat timing (0.0877 to 0.1265 ns), which the
model keeps at its zero-slew value. An integrator who drives this pin with
a slow edge is optimistic by up to 39 ps. It was measured for this input at
the slow corner only, and stands in ``signoff/pending``.

Run HV11: the layouts of commit 7acb3bb
=======================================

Run HV11 (``make handoff handoff-check``) wrote and read back both levels'
views of layouts BG16 and TB25. The partition passes with no open item,
its worst difference 3.6 ps at the slow corner. The top passes with the
six reset arcs open, now 0.97 to 2.20 ns (``rst_n``) and 1.05 to 2.40 ns
(``aresetn``) below flat timing::

    check_handoff rim_beam: PASS, 0 faults and 0 open in 2.6 s
    slow     1582 figures compared, 1580 within tolerance, worst -2399.9 ps at aresetn aclk setup rise
    check_handoff rim_top: PASS, 0 faults and 6 open in 13.4 s

CI on commit 0e6efe2 (run CI13) failed the hand-off self-test, since its
cases were still those cut from BG15's views and were timed against
BG16's. They were cut again from HV11's views (``make handoff-cases``,
commit 89495f6), and ``make handoff-selftest`` then passes. The optimism
of a slowly driven input found in HV10 was not measured again on TB25.

Run HV12: the layouts of commit 9c76755
=======================================

Run HV12 (``make handoff handoff-check``) wrote and read back both levels'
views of layouts BG17 and TB27, after the RTL mends. The partition passes
with no open item, its worst difference 6.5 ps at the slow corner. The top passes with the six reset arcs open, 0.97 to
2.16 ns (``rst_n``) and 0.98 to 2.26 ns (``aresetn``) below flat timing::

    check_handoff rim_beam: PASS, 0 faults and 0 open in 4.7 s
    slow     1582 figures compared, 1580 within tolerance, worst -2255.9 ps at aresetn aclk setup rise
    check_handoff rim_top: PASS, 0 faults and 6 open in 25.7 s

The self-test's cases were cut again from HV12's views (``make
handoff-cases``, commit 4e011c9), and ``make handoff-selftest`` passes on
them. The optimism of a slowly driven input found in HV10 was not measured
again on TB27.

Run HV13: the layouts of commit c3384a1
=======================================

Run HV13 (``make handoff handoff-check`` inside the release run MS10) wrote
and read back both levels' views of layouts BG18 and TB28. The partition
passes with no open item, its worst difference 6.3 ps at the slow corner.
The top passes with the six reset arcs open, 0.97 to 2.11 ns (``rst_n``)
and 1.03 to 2.37 ns (``aresetn``) below flat timing::

    check_handoff rim_beam: PASS, 0 faults and 0 open in 3.7 s
    slow     1582 figures compared, 1580 within tolerance, worst -2366.5 ps at aresetn aclk setup rise
    check_handoff rim_top: PASS, 0 faults and 6 open in 20.1 s

The self-test's cases were cut again from BG18's views in the working
build (``make handoff-cases``, commit c3384a1), and ``make
handoff-selftest`` passes on them. The optimism of a slowly driven input
found in HV10 was not measured again on TB28.

Run HV14: the layouts of commit 40d6535
=======================================

Run HV14 (``make handoff handoff-check`` inside the release run MS11) wrote
and read back both levels' views of layouts BG18 and TB30. The partition's
layout is that of HV13, and it passes with no open item, its worst
difference 6.3 ps at the slow corner. The top passes with the six reset
arcs open, 1.01 to 2.25 ns (``rst_n``) and 1.06 to 2.38 ns (``aresetn``)
below flat timing::

    check_handoff rim_beam: PASS, 0 faults and 0 open in 4.3 s
    slow     1582 figures compared, 1580 within tolerance, worst -2383.6 ps at aresetn aclk setup rise
    check_handoff rim_top: PASS, 0 faults and 6 open in 23.4 s

The self-test's cases, cut from BG18's views, stand, since the partition
was not laid out again. The optimism of a slowly driven input found in
HV10 was not measured again on TB30.
