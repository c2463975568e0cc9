.. ============================================================================
.. top_rc_refit.rst
.. Top's Metal5 capacitance refitted, both levels signed off again
.. ============================================================================

========================================================================
Runs TH16, TB24, F13 and TS11: the top's Metal5 capacitance refitted
========================================================================

1. Cause
========

On layout TB23 the top's RC table, fitted to sign-off run TS4, held every
routed entry within 2.5% of the extraction but Metal5 capacitance, which
was 6.4% low at every corner (run RC15 on TS10). Probe TH15 had refitted
the whole table to TS10. That moved the signal-wire row, which the
estimate before routing prices every net with, so placement changed and
lost 0.627 ns against its margin of 0.30 ns. The miss lay in one entry,
so only that entry was refitted.

2. Change and probe TH16
========================

``rc_correlate.py`` takes ``--refit ENTRY ...`` (``rim_top_RC_REFIT`` in
make), which fits only the entries named and keeps the level's other rows,
and writes that into the table's header. ``flow/rim_top/layer_rc.csv`` was
written so from TS10's extraction with ``Metal5`` (commit 3b5832d). The
Metal5 capacitance rose by 6.8%, from 0.176 to 0.188 fF/um at the typical
corner. The signal and clock rows are unchanged, so placement and the tree
are the same as TB23's, and the change acts from global routing on.

Probe TH16 built the top in a working tree of that commit on the
partition's layout BG15. Every stage margin held, and every routed entry
lay within 2.7% of the probe's own extraction, Metal5 at -0.8% (without the
check against the whole sign-off run's wire lengths, which a timing-only
run does not give).

3. Layouts and sign-off
=======================

The main tree then took the layout tool's own commands and options into
``tools/`` (commits 3e8a9b5 to 20e2149). Both levels were rebuilt. The
partition's databases after the tree, global routing and routing, its
final database and DEF came out byte for byte as BG15's (``6_final.odb``
md5 1e0f1689), and the top's final database as TH16's (md5 5ddc8b5c),
which is layout TB24. The partition's GDS differs from F12's only in its
date records. The whole sign-off was run on both, with ``--record``,
at commit 20e2149.

=====================  =============  =============  =============
Figure                 F13 (BG15)     TS10 (TB23)    TS11 (TB24)
=====================  =============  =============  =============
Verdict                SIGNOFF PASS   SIGNOFF PASS   SIGNOFF PASS
Setup slack (ns)       +0.806         +0.814         +0.942
Hold slack (ns)        +0.084         +0.175         +0.154
Standard cells (um2)   890,943        887,120        883,344
Power, typical (mW)    53.73          249.8          249.6
IR drop VDD, VSS       0.089, 0.121%  0.124, 0.115%  0.132, 0.099%
Duration               1,309 s        2,071 s        2,049 s
=====================  =============  =============  =============

4. Project checks
=================

The project's checks were run on BG15 and TB24. Each passed.

=======  =========================================  ==========================================
Run      Check                                      Result
=======  =========================================  ==========================================
RC16     ``make rc-correlation-rim_beam`` on F13    every routed entry within 3.8%
RC17     ``make rc-correlation-rim_top`` on TS11    every routed entry within 2.7%, Metal5
                                                    -0.8% at each corner
SM17     ``make stage-margins-rim_beam`` on F13     place 0.219, tree 0.050, GRT 0.075 ns
                                                    against 0.55, 0.35, 0.30
SM18     ``make stage-margins-rim_top`` on TS11     place 0.211, tree 0.055, GRT -0.037 ns
                                                    against 0.30, 0.70, 0.53; hold at GRT
                                                    0.158 and 0.139 ns against 0.25
FT9      ``make flat-timing-rim_top``               setup +0.807 ns, hold +0.084 ns, every
                                                    corner and mode
HV9      ``make handoff``, ``make handoff-check``   partition 0 faults; top 12 items, each
                                                    listed in ``signoff/pending``
IS6      ``make clock-window-rim_top``              skew window -0.241 to +0.263 ns (fast)
U11      ``make utilization-rim_beam``              62.40%
U12      ``make utilization-rim_top``               top region 58.85%
AN3      ``make antenna-rim_top``                   0 markers in 31 rules
AN4      ``make antenna-rim_beam``                  0 markers in 31 rules
OC6      scan shift, reset simulation,              4 and 16 chains shifted, equivalence of
         equivalence, TM2, clock cells, platform,   each final netlist, 18 of 18 floorplan
         floorplan rules                            rules at the top, 29 at the partition,
                                                    every other check
=======  =========================================  ==========================================

The hand-off's read-back found the top's view 14.9 ps above flat timing on
``s_axi_araddr[4]`` at the slow corner, an arc that had been within
tolerance on TB21 and TB23. It joins the four other address bits in
``signoff/pending``. The two reset arcs stay listed as before, now 0.98 to
2.27 ns.

5. What was not done
====================

The top's placement loss of 0.211 ns in SM18 rests on a single endpoint
within 1 ns of failing (``u_beamformer.beam_data[85]``), since sign-off's
setup slack rose to +0.942 ns. The partition's utilization, the outline of
7 mm2 and the top's hand-off arcs stay open and listed.
