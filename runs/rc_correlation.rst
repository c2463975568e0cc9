.. ============================================================================
.. rc_correlation.rst
.. Run RC1, per-layer wire RC against extraction
.. ============================================================================

================================================
Run RC1: rim_beam wire RC against extraction
================================================

1. Run
======

Run RC1 holds the per-layer resistance and capacitance that the flow uses
before routing (``flow/common/layer_rc.csv``) against the extraction of the
passing sign-off run F2 of rim_beam (commit 10416a3). It was made with
``make -f Makefile -f flow/analysis.mk rc-correlation-rim_beam``, which took
10 s at 4 threads. The place-and-route tool read the routed length on each
layer and the cuts of each via layer for every signal and clock net of
``6_final.odb``, and ``rc_correlate.py`` fitted those to the net totals of
F2's typical and slow SPEF files. Results are in ``build/analysis/rc_rim_beam``.

The routing of the database matches the layout that F2 extracted, since the
length on each layer and the via count agree exactly with F2's figures::

    rc_correlate: routing matches sign-off's figures: wire_length_Metal2_um 532395.4,
        wire_length_Metal3_um 820008.0, wire_length_Metal4_um 447924.3,
        wire_length_Metal5_um 469030.7, vias 355088.0

2. What is compared
===================

The capacitance of a net is its wire capacitance alone, ground plus
coupling, because the SPEF is written without pin capacitance. Coupling is
counted in full, as the timer does without crosstalk analysis, so the
extracted figure is the capacitance per micron at this block's own routing
density. This is the quantity that the flow's figures stand for, since the
estimate puts all of a wire's capacitance to ground. Every net with routing
was used (49,841 nets). The fit weights each net by the inverse of its
length, so that short and long nets count alike per micron. Capacitance is
fitted per metal with one shared term per via cut, and resistance per metal
with one term per via layer. As a check, the capacitance of each metal is
also taken as the median over nets that have at least 90 % of at least
20 um on that layer.

The typical corner is the reference. F2's slow SPEF is the typical one with
``*C_UNIT 1.12 PF``, so every slow capacitance is 12 % above typical, and
its resistance is the same as typical.

3. Results
==========

The table below gives the flow's value and the fitted one per entry, in
ohm per micron, ohm per cut and fF per micron. The error is the flow's
value less the extracted one, over the extracted one.

=============  ======  ======  =======  ======  ======  =======  ======  ========  ======  ==================
Entry          Flow R  Extr R  Error %  Flow C  C typ   Error %  C slow  Error %   Check   Result
=============  ======  ======  =======  ======  ======  =======  ======  ========  ======  ==================
Metal1         8.546   none    none     0.0000  none    none     none    none      none    unchecked
Metal2         2.535   0.448   +465.9   0.1691  0.1228  +37.7    0.1375  +23.0     0.1280  fail R, C
Metal3         1.543   0.445   +247.1   0.1828  0.1612  +13.4    0.1805  +1.3      0.1534  fail R, C
Metal4         0.631   0.433   +45.9    0.1665  0.1306  +27.4    0.1463  +13.8     0.1196  fail R, C
Metal5         0.684   0.441   +55.0    0.0857  0.1258  -31.8    0.1409  -39.1     0.1142  fail R, C
Via1 to Via4   2.0     20.0    -90.0                                                       fail R
TopVia1, 2     0.40    none    none                                                        unchecked
signal wire    2.073   3.572   -42.0    0.1731  0.1475  +17.3    0.1652  +4.7      none    fail R, C
clock wire     2.486   3.657   -32.0    0.1448  0.1175  +23.2    0.1316  +10.0     none    fail R, C
=============  ======  ======  =======  ======  ======  =======  ======  ========  ======  ==================

The four via layers fitted to 20.02 to 20.07 ohm per cut. The signal and
clock rows are the sum of extracted R or C over the sum of routed length
of nets of that kind, vias included, which is how the estimate before
routing prices a micron.

Resistance fits almost exactly, with a residual of 0.4 % rms per net. The
capacitance fit explains 95 % of the spread of net capacitance (R2 0.954),
but only 20 % of the spread of capacitance per micron. The residual is
19.4 % rms per net and 36.4 % at the 95th percentile, and the sum over all
nets is 1.5 % low. The split between Metal2 and Metal3 depends on how the
via term is modelled, since nearly every net uses both, and the fitted and
median figures (Check) differ by up to 10 %. Held against the median
figures instead, every layer still fails, Metal3 by 19 %.

Sheet resistance is alike on Metal2 to Metal5 (0.43 to 0.45 ohm per um),
whereas the flow's table falls from 2.5 to 0.63 ohm per um. Vias, at
20 ohm a cut, carry 87 % of the resistance of all nets, and the flow
prices them at 2 ohm.

4. Targets
==========

The target of per-layer R and C within 5 % of extraction is not met.
Every routed entry fails, in resistance by 32 % to 466 % and in capacitance
by 13 % to 38 %. ``layer_rc.csv`` was not changed. Values fitted at the
typical corner are written in the flow's format to
``build/analysis/rc_rim_beam/layer_rc_proposed.csv``, where the rows
without routing keep the flow's value. For the slow corner at which the
flow times, the capacitances would be 12 % higher.

5. Not checked
==============

- Metal1, TopMetal1, TopMetal2, TopVia1 and TopVia2 carry no routing in
  rim_beam, so their values could not be correlated.
- The estimate before routing prices Steiner length, not routed length.
  The detour between the two was not measured here.
- Extraction scales resistance with neither corner nor temperature, so the
  slow corner's resistance was not checked against anything but typical.
- Capacitance per via cut was fitted as one term for all cut layers.
- The check's self-test (``make -f Makefile -f flow/analysis.mk
  analysis-selftest``) fails a case table whose Metal3 capacitance is 20 %
  high, at that entry alone, on 72 nets taken from this run.

6. Run RC2: trial of a fitted table
===================================

Run RC2 rebuilt both levels with a table fitted to F2's extraction at each
corner, in a separate work tree on commit d0d1c5c. The table held one row a
corner (R of 0.433 to 0.448 ohm/um on Metal2 to Metal5 and 20.0 to 20.1 ohm
a via at every corner, C of the slow, typical and fast extraction), and the
flow applied each corner's rows to its own corner. The partition came out
as below, against the same commit with the old table.

=================================  ===============  ===============
Figure (flow's own, slow corner)   Old table        Fitted table
=================================  ===============  ===============
Placed setup (ns)                  +0.356           -0.083
Setup after the tree (ns)          +0.410           +0.419
Setup after global routing (ns)    +0.273           +0.423
Final setup (ns)                   +0.321           +0.432
Final cell area (um2)              892,665          901,187
=================================  ===============  ===============

The placed miss lies on two recovery checks at flop resets fed from rst_n
through a chain of buffers, whose last buffer drives 0.095 pF and is now
priced at 3.57 ohm/um. The top placed with +0.408 ns but its global routing
overflowed on 17 edges of Metal5 and Metal3 where the band meets the spine,
against none with the old table. Timing F2's own stage databases with the
fitted table gave worst losses of 0.86, 0.44 and 0.38 ns at placement,
clock tree and global routing, against 0.93, 0.41 and 0.69 ns (run SM1).

The fitted table was therefore not taken into the flow yet. Adopting it
needs the placed recovery miss mended and the top's band to route, and then
sign-off of both levels on the new layouts. The flow's own extraction, which
gives the repair on extracted wires, the final report and the partition's
timing views, prices a via at about 2 ohm against sign-off's 20, and was
not changed either.

7. Run RC3: the table against run F4
====================================

Run RC3 held the table of commit 091421b, whose via rows now hold the
technology LEF's resistance, against the extraction of the partition's
sign-off run F4 (``make rc-correlation-rim_beam
ANALYSIS_SIGNOFF=build/signoff/rim_beam_full4``, commit aa38227). The four
via layers now pass, and every metal entry still fails::

    via Via1       20.0000  20.0740  -0.4   ...  pass
    via Via4       20.0000  20.0125  -0.1   ...  pass
    layer Metal2   2.5352   0.4480   465.9  0.1691   0.1230   37.5  ...  FAIL resistance, capacitance
    layer Metal5   0.6841   0.4411   55.1   0.0857   0.1265  -32.2  ...  FAIL resistance, capacitance
    wire signal    2.0726   3.6923   -43.9  0.1731   0.1475   17.4  ...  FAIL resistance, capacitance

8. Run RC4: the fitted table with the LEF's vias
================================================

Run RC4 repeated run RC2 in a separate work tree on commit aa38227, that is
with the top's routing settings of commit c7aaf8e, and the top vias of the
fitted table set to the LEF's values. The partition again missed placed
setup, now by 0.040 ns on two endpoints, and the top's global routing
overflowed on five Metal3 edges at the west edge of the spine, where the
band's wires enter it::

    FAIL rim_beam func clk: setup WNS -0.040 ns, TNS -0.080 ns, 2 of 16604 failing
    route_gate: overflow 5, slow setup 0.184 ns, hold 0.000 / 0.000 ns (slow / fast)

The fitted table therefore stays out of the flow until the band's junctions
with the spine have more room.

8. Runs RC5 to RC7: tables per level, fitted again
==================================================

Each level now has a table of its own (``flow/rim_beam/layer_rc.csv`` and
``flow/rim_top/layer_rc.csv``), and the flow's own extraction prices a via
at the LEF's 20 ohm. ``make rc-correlation-LEVEL`` compares the level's
table with sign-off's extraction of its final layout at the slow, typical
and fast corners, as 11.5 RC table and stage margins of the specification
states. Run RC5 held the partition's table, fitted to F4, against the
partition at 62% (sign-off run F6, commit 96a4c41). Run RC6 held the top's
table, fitted to TS3, against the top's new floorplan (layout TR8 of
commit 32b7098, sign-off's timing and routing checks). Each then wrote a
table fitted to its extraction, which commit dd6caad took into the flow.
Run RC7 held the fitted partition table against the partition built with
it (sign-off run F7, commit dd6caad).

The table below gives the typical corner in percent, the table's value
against the fit. The slow and fast corners give the same percentages.

=============  ============  ============  ============  ============
Entry          RC5 R, C      RC6 R, C      RC7 R, C      Result RC7
=============  ============  ============  ============  ============
Metal2         +0.1, +0.8    -0.3, +0.4    -0.2, -0.1    pass
Metal3         -0.1, +7.8    -0.3, -2.7    +0.2, -0.0    pass
Metal4         +0.1, +4.1    +0.2, -1.8    -0.2, -1.1    pass
Metal5         -0.1, +8.7    -0.1, -3.4    -0.0, -0.8    pass
Via1 to Via4   within 0.1    within 0.1    within 0.2    pass
Signal wire    -0.1, +6.6    -6.8, -1.9    +0.9, -0.8    pass
Clock wire     -1.9, +2.2    -10.6, -2.5   +0.5, +0.0    pass
=============  ============  ============  ============  ============

The partition at 62% is less dense than F4's layout at 68%, so its Metal3
and Metal5 wires couple less (RC5). The top's floorplan moved wire from
the spine's long Metal4 and Metal5 runs onto other layers, which changed
the per-net rows (RC6). RC7 passes every entry, and its wire lengths equal
sign-off's report of F7::

    rc_correlate: unchecked, no signal routing on the layer: slow Metal1 resistance, ...
    rc_correlate: PASS

The top's table fitted in RC6 is held against the top built with it in
run RC8 (section 9).

9. Run RC8: the top's table against the top built with it
=========================================================

Run RC8 held the top's table, fitted in RC6, against the top built with it
and the partition of BG9 (whole sign-off run TS4, commit bcc8116). The
table below gives the typical corner in percent, the table's value
against the fit.

=============  ============  ========
Entry          R, C          Result
=============  ============  ========
Metal2         +0.2, -0.3    pass
Metal3         +0.1, +2.3    pass
Metal4         -0.2, +0.6    pass
Metal5         +0.2, +5.4    FAIL
Via1 to Via4   within 0.2    pass
Signal wire    +0.9, +2.7    pass
Clock wire     +2.8, +1.3    pass
=============  ============  ========

The band grew from 185 to 207.9 um between RC6's layout and TS4 (record
"Runs TO1 to TO5 and TA1 to TA12", TA12), which spaced the Metal5 runs in
the band, and the table's Metal5 capacitance is 5.4% above the fit at all
three corners. A table fitted to TS4 was written but not taken into the
flow, since it would rebuild the top after its sign-off; the miss stands
in ``signoff/pending``.

10. Runs RC9 and RC10: both tables against the layouts of commit 6bc6c5a
========================================================================

Runs RC9 and RC10 (``make rc-correlation-LEVEL`` on the whole sign-off
runs F8 and TS5) held each level's table against the level built with it.
The partition's table is still the fit to F6, and the top's is now the fit
to TS4. The table below gives the typical corner in percent, the table's
value against the fit; the slow and fast corners give the same figures.

=============  ==============  ========  ==============  ========
Entry          rim_beam R, C   Result    rim_top R, C    Result
=============  ==============  ========  ==============  ========
Metal2         -0.1, +1.3      pass      -0.1, +0.2      pass
Metal3         -0.1, +0.5      pass      0.0, +1.2       pass
Metal4         -0.1, +1.7      pass      +0.3, +0.8      pass
Metal5         +0.1, -2.1      pass      -0.1, -5.7      FAIL
Via1 to Via4   within 0.1      pass      within 0.1      pass
Signal wire    -1.9, +0.1      pass      -0.4, -1.6      pass
Clock wire     +1.3, 0.0       pass      -1.0, -0.4      pass
=============  ==============  ========  ==============  ========

The top's Metal5 capacitance went from 5.4% above the fit (RC8) to 5.7%
below it: the fitted coefficient moved from 0.197 fF/um on TS4 to
0.209 fF/um at the slow corner on TS5. The band and spine are the same in
both layouts, and TS5 routes 1,237 mm of Metal5 against TS4's 1,219 mm;
the cause of the change was not traced. A table refitted to TS5 was written
(``build/analysis/rc_rim_top/layer_rc.csv``) but not run; the miss stands
in ``signoff/pending``.

11. Runs RC11 and RC12: both tables against the layouts of commit a17a486
=========================================================================

Runs RC11 and RC12 (``make rc-correlation-LEVEL``) held each level's table,
unchanged since release 1.1, against sign-off's extraction of the layouts
of commit a17a486 (whole runs F9 and TS6). Both pass. The gaps of the
capacitance and wire entries are given below, in percent of the fitted
coefficient at the slow corner. Every resistance and via entry lies within
0.3%.

=============  ========================  ========================
Entry          rim_beam (RC11)           rim_top (RC12)
=============  ========================  ========================
Metal2 C       +1.8                      +0.3
Metal3 C       +0.8                      +0.9
Metal4 C       +0.7                      +0.4
Metal5 C       -3.1                      -3.6
Signal wire    R -0.9, C -0.3            R -0.7, C -0.7
Clock wire     R -0.6, C -0.7            R +1.3, C -0.4
=============  ========================  ========================

The top's Metal5 capacitance, 5.7% low against TS5 (RC10), is 3.6% low
against TS6: the fitted coefficient fell from 0.209 to 0.204 fF/um at the
slow corner, with a narrower spine and a wider band than TS5. The table
was not refitted. Each run's full table is in
``build/analysis/rc_LEVEL/rc_table.txt``.
