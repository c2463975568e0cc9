.. ============================================================================
.. release.rst
.. Releases 1.0 to 1.7 of Palembango-RIM
.. ============================================================================

==========================
Run MS2: release 1.0
==========================

1. Release
==========

Release 1.0 is commit 67aa447: the RTL frozen at commit 7a5168d, the
partition of run BG9 and the top of run TA12, with the flow, the sign-off
configuration, the hand-off views and the documents of that commit. The
partition is signed off (SIGNOFF PASS, run F7). The top passes every check
of the sign-off command but its goal for the die (SIGNOFF OPEN, run TS4),
and the items of ``signoff/pending`` stay open.

2. Changes since the RTL freeze
===============================

The RTL has not changed since commit 7a5168d. The changes lie in the
benches, the flow and the documents:

* Benches and model: the open points O-4 to O-7 settled with a top bench
  case each, run ``sat_lanes`` and case ``first_sample`` in the partition
  bench, which kill the saturation-flag and write-index mutants (runs M5
  to M10).
* Partition: a floorplan sized for 62% on the final layout, a wiring
  strip west of the SRAM column, rows kept 2.2 um clear above each SRAM,
  a planned ``rst_n`` tree, shared tie cells, early SRAM clock taps, the
  clock gates' latency at placement, and a setup margin and gate at each
  stage (runs BG1 to BG9, F5 to F7).
* Top: SRAM stacks against the die edges with their own logic in their
  pin channels, a spine of 533.28 um and a band of 207.9 um from the
  crossing counts, trunk buffers at the SRAM clock taps (runs TO1 to TO5,
  TA1 to TA12, TS4).
* Both levels: an RC table per level and corner fitted to sign-off's
  extraction (RC5 to RC8), timing views from every corner's sign-off
  extraction, one corner a session, the hand-off views with their
  read-back (HV4), the technology set-up held against the kit, flat timing
  with each corner's extraction and the antenna diodes (FT4).

3. Release run
==============

Run MS2 is ``make signoff`` in a clean clone of commit 67aa447 with an
empty home folder and an empty build folder, on the flow's default of six
threads.
It took 5,313 s (88.6 minutes) and ended with exit status 2, since the
project's own checks below fail as ``signoff/pending`` lists them. The
table below gives its verdicts.

===============================================  ==================================================
Step                                             Result
===============================================  ==================================================
``signoff-rim_beam``                             SIGNOFF PASS, figures those of F7 (record passes)
``signoff-rim_top``                              SIGNOFF OPEN, goals (die 9.530 mm2 against 9.327),
                                                 figures those of TS4 (record passes)
``make handoff``, ``handoff-check``              written; partition PASS, top PASS with 6 open
Scan shift, both levels                          PASS, 4 and 16 chains
Reset simulation, equivalence, clock cells, TM2  PASS
``utilization-rim_beam``                         PASS, 61.48%
``platform-check``                               PASS
``flat-timing-rim_top``                          FAIL on the annotation rule, setup and hold met
``rc-correlation-rim_beam``                      PASS
``rc-correlation-rim_top``                       FAIL, Metal5 capacitance 5.4% high
``stage-margins-rim_beam``, ``-rim_top``         FAIL, the misses of SM3 and SM4
===============================================  ==================================================

Every figure equals that of the runs made in the working build (F7, TS4,
FT4, RC7, RC8, SM3, SM4, U2, U3, HV4, OC1), so the layouts rebuild exactly
from the committed files. CI (``.ci/run``) on a clean clone of the same
commit with an empty home folder passed its 36 steps in 1,843 s.

4. Release bars
===============

Run RL1 is ``signoff run signoff/LEVEL.toml --release`` at both levels on
the build of run MS2, in the same clean clone of commit 67aa447, one level
after the other. The table below gives its verdicts as they came out.

==========  ====================================================  ========
Level       Verdict                                               Time
==========  ====================================================  ========
rim_beam    SIGNOFF PASS, 29 checks passed                        600 s
rim_top     SIGNOFF FAIL on goals, die_area_um2 9.5298e+06 (at    1,460 s
            most 9.327e+06), an open item under the release
            bars; the other 29 checks passed
==========  ====================================================  ========

Run RL2 applied the same bars in the working build to the layouts of
commit 6bc6c5a (those of F8 and TS5), on commit 13fd3fa, whose
``signoff/pending`` and ``runs/signoff.csv`` hold their figures (the top's
run began on commit 14d66e1, which changes only the hand-off test cases). The
partition gave SIGNOFF PASS with 30 checks passed, the record among them
(707 s), and the top SIGNOFF FAIL on the same open goal for the die
(9.5347e+06 against 9.327e+06) with the other 30 checks passed (1,458 s).

5. Not run
==========

The release bars were run after MS2 was recorded (RL1). Release 1.0 does
not hold the stage margins that SM3 and SM4 ask for, the top's RC table
fitted to TS4 or the removal of the 26 clock leaf buffers that drive no
load; the layouts of commit 6bc6c5a take them in (record "Runs BG10 to
BG13 and TA13 to TA17").


==========================
Run MS3: release 1.1
==========================

6. Release
==========

Release 1.1 is commit bc8da44: the RTL frozen at commit 7a5168d, the
partition of run BG13 and the top of run TA17, built by the flow of commit
6bc6c5a, with the sign-off configuration, records and documents of that
commit. The partition is signed off (SIGNOFF PASS, runs F8 and MS3, and
with the release bars in RL2). The top passes every check of the sign-off
command but its goal for the die (SIGNOFF OPEN, runs TS5 and MS3), and the
items of ``signoff/pending`` stay open. Later commits change documents and
records only.

7. Changes since release 1.0
============================

* The SRAM clock step removes the 26 tree buffers that its moves left
  without a load, and gives a trunk buffer at most eight SRAMs.
* Every port buffer is kept from the repairs' buffer removal.
* Partition: a tree setup margin of 0.20 ns and a floorplan utilization of
  55.7%.
* Top: its RC table refitted to TS4, the partition's routed Liberty at
  placement, a slew margin of 60%, and setup margins of 0.40 ns after the
  tree and 0.45 ns after global routing.
* The stage-margin measurement times placement as the flow does, and
  ``make clock-window-rim_top`` measures the window of skew between the
  clocks (run IS2).

The runs are in the record "Runs BG10 to BG13 and TA13 to TA17".

8. Release run
==============

Run MS3 is ``make signoff`` in a clean clone of commit bc8da44 with an
empty home folder and an empty build folder, on the flow's default of six
threads, while CI ran on another clone. It took 4,430 s (73.8 minutes)
and ended with exit status 2, since the project's own checks below fail
as ``signoff/pending`` lists them. The table below gives its verdicts.

===============================================  ==================================================
Step                                             Result
===============================================  ==================================================
``signoff-rim_beam``                             SIGNOFF PASS, figures those of F8 (record passes)
``signoff-rim_top``                              SIGNOFF OPEN, goals (die 9.535 mm2 against 9.327),
                                                 figures those of TS5 (record passes)
``make handoff``, ``handoff-check``              written; partition PASS, top PASS with 6 open
Scan shift, both levels                          PASS, 4 and 16 chains
Reset simulation, equivalence, clock cells, TM2  PASS
``utilization-rim_beam``                         PASS, 61.94%
``platform-check``                               PASS
``flat-timing-rim_top``                          PASS, setup +0.486 ns, hold +0.108 ns
``rc-correlation-rim_beam``                      PASS
``rc-correlation-rim_top``                       FAIL, Metal5 capacitance 5.7% low
``stage-margins-rim_beam``, ``-rim_top``         FAIL, the misses of SM10 and SM11
===============================================  ==================================================

Every figure equals that of the runs made in the working build (F8, TS5,
FT5, RC9, RC10, SM10, SM11, U4, U5, HV5, OC2), so the layouts rebuild
exactly from the committed files. CI (``.ci/run``) on a clean clone of the
same commit with an empty home folder passed its 36 steps in 1,878 s.

9. Release bars
===============

Run RL3 is ``signoff run signoff/LEVEL.toml --release`` at both levels on
the build of run MS3, in the same clean clone of commit bc8da44, one level
after the other. The table below gives its verdicts as they came out.

==========  ====================================================  ========
Level       Verdict                                               Time
==========  ====================================================  ========
rim_beam    SIGNOFF PASS, 29 checks passed                        529 s
rim_top     SIGNOFF FAIL on goals, die_area_um2 9.5347e+06 (at    1,229 s
            most 9.327e+06), an open item under the release
            bars; the other 29 checks passed
==========  ====================================================  ========

10. Not done
============

The top's die goal, its setup and hold margins, the partition's hold
margins, the top's Metal5 capacitance and the top's reset arcs stay open
(``signoff/pending``). A top RC table refitted to TS5 failed the tree's
gate (run TA18) and was not taken in. The hand-off LEF and Liberty views
were not committed for the ``rebuilt`` check, since they carry the layout
tool's name.

11. Clean-clone run of commit a17a486
=====================================

Run MS4 was ``make signoff`` in a clean clone of commit a17a486 (the
layouts of runs BG14 and TB20) with an empty home folder, while CI ran on
another clone. It rebuilt the partition to GDS and ran its whole sign-off,
which gave the same layout as the working build (cell area 883,950 um2,
setup +0.669 ns, hold +0.104 ns) and passed every check but ``record``::

    FAIL  record       14 of 16 items passed, 0 s
            fail cell_area_um2: 8.8395e+05, recorded as 9.0484e+05 (within 1.81e+04)
            fail setup_slack_ns: 0.66929, recorded as 0.84279 (within 0.13)
    SIGNOFF FAIL rim_beam (not signed off): 28 passed; failed: record; ...

``runs/signoff.csv`` still held the figures of run F8, so the make run
stopped there and the top was not built or signed off in the clone. The
figures were then recorded by the whole sign-off runs F9 and TS6 in the
working build (``signoff run ... --record``). No clean-clone run and no
run with the release bars was made after that, so no release was named
for commit a17a486 or later.

==========================
Run MS5: release 1.2
==========================

12. Release
===========

Release 1.2 is commit 98a5869: the RTL frozen at commit 7a5168d, the
partition of run BG14 and the top of run TB20, built by the flow of commit
a17a486, with the sign-off configuration, records and documents of that
commit. Both levels are signed off: SIGNOFF PASS at each in runs F9 and
TS7, again in the clean clone of run MS5, and with the release bars in run
RL4. The project's own stage-margin checks fail at both levels, as
``signoff/pending`` of that commit lists, and the outline of 7 mm2 and the
top's two reset arcs stay open there too.

13. Changes since release 1.1
=============================

* Port buffers are sized for their wire before they are kept, and a port
  wired straight to a partition or SRAM pin gets a buffer of its own.
* Repairs may size a cell into another footprint.
* Partition: slack beyond each stage's margin is given back as area, ties
  are shared within the fanout limit, the scan-enable tree is planned,
  and the floorplan is sized for 62% (61.91% final).
* Top: the partitions stand one row from the die edge, the band is 215 um
  and the spine 523.68 um, the tree's setup margin is 0.70 ns gated at
  0.60 ns, and global routing's 0.53 ns. The die is 9.324 mm2, inside the
  specification's goal of 9.327 mm2.

The runs are in the record "Runs AR1 to AR22, TB1 to TB20 and BG14: the
die goals of both levels".

14. Release run
===============

Run MS5 is ``make signoff`` in a clean clone of commit 98a5869 with an
empty home folder and an empty build folder, on the flow's default of six
threads, while other layouts were built beside it. It took 4,504 s (75.1
minutes) and ended with exit status 2, since the stage-margin checks fail
as ``signoff/pending`` lists them. The table below gives its verdicts.

===============================================  ==================================================
Step                                             Result
===============================================  ==================================================
``signoff-rim_beam``                             SIGNOFF PASS, 29 checks, figures those of F9
                                                 (record passes)
``signoff-rim_top``                              SIGNOFF PASS, 30 checks, figures those of TS7
                                                 (record passes)
``make handoff``, ``handoff-check``              written; partition PASS, top PASS with 6 open
Scan shift, both levels                          PASS, 4 and 16 chains
Reset simulation, equivalence, clock cells, TM2  PASS
``utilization-rim_beam``                         PASS, 61.91%
``platform-check``                               PASS
``flat-timing-rim_top``                          PASS, setup +0.669 ns, hold +0.104 ns
``rc-correlation-rim_beam``, ``-rim_top``        PASS
``stage-margins-rim_beam``, ``-rim_top``         FAIL, the misses of SM12 and SM13
===============================================  ==================================================

Every figure equals that of the runs made in the working build (F9, TS7,
FT6, RC11, RC12, SM12, SM13, U6, U7, HV6), so the layouts rebuild exactly
from the committed files. CI was not run on commit 98a5869; it last ran
on commit e2a7926 (run CI6), and the later commits up to 98a5869 change
documents, records and a comment of the partition's settings.

15. Release bars
================

Run RL4 is ``signoff run signoff/LEVEL.toml --release`` at both levels on
the build of run MS5, in the same clean clone of commit 98a5869, one level
after the other. The table below gives its verdicts as they came out.

==========  ====================================================  ========
Level       Verdict                                               Time
==========  ====================================================  ========
rim_beam    SIGNOFF PASS, 29 checks passed                        489 s
rim_top     SIGNOFF PASS, 30 checks passed                        1,129 s
==========  ====================================================  ========

16. Not done
============

The stage margins of both levels, the outline of 7 mm2 and the top's
reset arcs in its own timing view stay open at commit 98a5869
(``signoff/pending``). The hand-off LEF and Liberty views were not
committed for the ``rebuilt`` check, since they carry the layout tool's
name. Later commits change the top's hold repair (run TH11), which the
release does not hold.

==========================
Run MS6: release 1.3
==========================

17. Release
===========

Release 1.3 is commit bb497c0: the RTL frozen at commit 7a5168d, the
partition of layout BG14 and the top of layout TB21, built by the flow of
commit 518cae0, with the sign-off configuration, records and documents of
that commit. Both levels are signed off: SIGNOFF PASS in runs F10 and TS9,
again in the clean clone of run MS6, and with the release bars in run RL5.
The partition's stage-margin check fails, as ``signoff/pending`` lists,
and the outline of 7 mm2 and the top's two reset arcs stay open.

18. Changes since release 1.2
=============================

* The flow sets each level's hold repair by stage: a margin after the
  tree or none, delay cells in the repair after global routing, and a
  margin on the routed database. The partition keeps the stock order.
* Top: no hold repair after the tree, hold after global routing at 0.22 ns
  with the delay cells, 0.10 ns on the routed database, and a placement
  margin of 0.30 ns (layout TB21). Every stage margin of the top holds.
* The stage-margin check reports, and does not judge, the hold loss of a
  stage that repairs no hold.

The runs are in the record "Runs BH1 to BH5 and TH1 to TH11: hold by
stage" and "Runs TB21, F10, TS9 and SM14: the top with hold after global
routing".

19. Release run
===============

Run MS6 is ``make signoff`` in a clean clone of commit bb497c0 with an
empty home folder and an empty build folder, on the flow's default of six
threads, while CI ran on another clone. It took 4,024 s (67.1 minutes)
and ended with exit status 2, since the partition's stage-margin check
fails as ``signoff/pending`` lists it. The table below gives its verdicts.

===============================================  ==================================================
Step                                             Result
===============================================  ==================================================
``signoff-rim_beam``                             SIGNOFF PASS, 29 checks, figures those of F10
                                                 (record passes)
``signoff-rim_top``                              SIGNOFF PASS, 30 checks, figures those of TS9
                                                 (record passes)
``make handoff``, ``handoff-check``              written; partition PASS, top PASS with 6 open
Scan shift, both levels                          PASS, 4 and 16 chains
Reset simulation, equivalence, clock cells, TM2  PASS
``utilization-rim_beam``                         PASS, 61.91% (top 57.84%, measured only)
``platform-check``                               PASS
``flat-timing-rim_top``                          PASS, setup +0.669 ns, hold +0.104 ns
``rc-correlation-rim_beam``, ``-rim_top``        PASS
``stage-margins-rim_top``                        PASS, the figures of SM14
``stage-margins-rim_beam``                       FAIL, the misses of SM12
===============================================  ==================================================

Every figure equals that of the runs made in the working build (F10, TS9,
FT7, RC11, RC13, SM12, SM14, U6, U8, HV7), so the layouts rebuild exactly
from the committed files. CI (``.ci/run``) on a clean clone of the same
commit with an empty home folder passed its 36 steps in 1,502 s (run
CI7).

20. Release bars
================

Run RL5 is ``signoff run signoff/LEVEL.toml --release`` at both levels on
the build of run MS6, in the same clean clone of commit bb497c0, one level
after the other. The table below gives its verdicts as they came out.

==========  ====================================================  ========
Level       Verdict                                               Time
==========  ====================================================  ========
rim_beam    SIGNOFF PASS, 29 checks passed                        451 s
rim_top     SIGNOFF PASS, 30 checks passed                        1,122 s
==========  ====================================================  ========

21. Not done
============

The partition's stage margins, the outline of 7 mm2 and the top's reset
arcs in its own timing view stay open (``signoff/pending``). The hand-off
LEF and Liberty views were not committed for the ``rebuilt`` check, since
they carry the layout tool's name.

==========================
Run MS7: release 1.4
==========================

22. Release
===========

Release 1.4 is commit 1c2016a: the RTL frozen at commit 7a5168d, the
partition of layout BG15 and the top of layout TB23, built by the flow of
commit ee3d02b, with the flat-timing check, sign-off configuration,
records and documents of commit 1c2016a. Both levels are signed off:
SIGNOFF PASS in runs F12 and TS10, again in the clean clone of run MS7,
and with the release bars in run RL6. Every stage margin of both levels
holds. The outline of 7 mm2, the top's Metal5 RC entry and the top's
listed hand-off arcs stay open.

23. Changes since release 1.3
=============================

* Placement puts the clock gates' ideal latency on the gates alone and
  0 ns on the registers behind them.
* A weak cell on a long wire near failing takes the next drive after each
  stage's repairs (drive 1 in the partition, drive 1 and 2 at the top).
* The partition's recovery after placement keeps every path 1.3 ns from
  failing, its setup margins are 0.55, 0.35 and 0.30 ns, and it repairs
  hold after global routing alone, with the delay cells (layout BG15).
* The top's hold margin after global routing is 0.25 ns (layout TB23).
* The project checks the top's merged GDS with a stricter form of the
  PDK's antenna deck (``make antenna-rim_top``), and flat timing counts a
  top net on two ports of one partition copy as a summed load.

The runs are in the record "Runs BH6 to BH19 and BG15: the partition's
stage margins closed".

24. Release run
===============

Run MS7 is ``make signoff`` in a clean clone of commit 1c2016a with an
empty home folder and an empty build folder, on the flow's default of six
threads, while CI ran on another clone for part of the time. It took
5,458 s (91.0 minutes) and ended with exit status 2, since the top's
RC-table check fails as ``signoff/pending`` lists it. The table below
gives its verdicts.

===============================================  ==================================================
Step                                             Result
===============================================  ==================================================
``signoff-rim_beam``                             SIGNOFF PASS, 29 checks, figures those of F12
``signoff-rim_top``                              SIGNOFF PASS, 30 checks, figures those of TS10
``make handoff``, ``handoff-check``              written; partition PASS, top PASS with 11 open
Scan shift, both levels                          PASS, 4 and 16 chains
Reset simulation, equivalence, clock cells, TM2  PASS
``utilization-rim_beam``                         PASS, 62.40% (top 59.10%, measured only)
``platform-check``                               PASS
``flat-timing-rim_top``                          PASS, setup +0.807 ns, hold +0.084 ns
``rc-correlation-rim_beam``                      PASS
``rc-correlation-rim_top``                       FAIL, Metal5 capacitance 6.4% low, as RC15
``stage-margins-rim_beam``, ``-rim_top``         PASS, the figures of SM15 and SM16
``antenna-rim_top``                              PASS, 0 markers in 31 rules
===============================================  ==================================================

The final databases of both levels are identical to the byte to those of
the working build (F12, TS10), and every figure equals that of the runs
made there, so the layouts rebuild exactly from the committed files. CI
(``.ci/run``) on a clean clone of commit 915358f with an empty home folder
passed its 37 steps in 1,688 s (run CI9); the later commits change records,
documents and pictures only.

25. Release bars
================

Run RL6 is ``signoff run signoff/LEVEL.toml --release`` at both levels on
the build of run MS7, in the same clean clone of commit 1c2016a, one level
after the other. The table below gives its verdicts as they came out. The
lock check does not apply in the clone, which has no lock folder beside
it; F12 and TS10 in the working build held the lock.

==========  ====================================================  ========
Level       Verdict                                               Time
==========  ====================================================  ========
rim_beam    SIGNOFF PASS, 29 checks passed                        468 s
rim_top     SIGNOFF PASS, 30 checks passed                        1,259 s
==========  ====================================================  ========

26. Not done
============

The outline of 7 mm2, the top's Metal5 capacitance against its RC table
(run RC15), and the top's reset arcs and four AXI address arcs in its own
timing view (run HV8) stay open (``signoff/pending``). The partition is
0.40 points denser than its 62% target. The hand-off LEF and Liberty views
were not committed for the ``rebuilt`` check, since they carry the layout
tool's name.

==========================
Run MS8: release 1.5
==========================

27. Release
===========

Release 1.5 is commit eccd9a5: the RTL frozen at commit 7a5168d, the
partition of layout BG15 and the top of layout TB24, built by the flow of
commit 20e2149, with the sign-off configuration, pending list and sign-off
record of commit eccd9a5. Both levels are signed off: SIGNOFF PASS in runs
F13 and TS11, again in the clean clone of run MS8, and with the release
bars in run RL7. Every project check passes, the RC tables of both levels
included. The outline of 7 mm2, the partition's utilization of 62.40%
against 62% and the top's listed hand-off arcs stay open.

28. Changes since release 1.4
=============================

* The top's Metal5 rows of its RC table are refitted to sign-off run TS10,
  and ``rc_correlate.py`` can refit named entries alone
  (``LEVEL_RC_REFIT``). Layout TB24 follows from global routing on.
* The layout tool's own commands, options and warning texts stand in
  ``tools/`` as hooks, and the flow's scripts keep to OpenROAD's commands.
  The partition's databases, and the top's on TB24, are unchanged by it.
* ``signoff/pending`` lists the partition's utilization and a fifth AXI
  address arc of the top's timing view.

The runs are in the record "Runs TH16, TB24, F13 and TS11: the top's
Metal5 capacitance refitted".

29. Release run
===============

Run MS8 is ``make signoff`` in a clean clone of commit eccd9a5 with an
empty home folder and an empty build folder, on the flow's default of six
threads, while CI ran on other clones for part of the time. It took
5,427 s (90.5 minutes) and ended with exit status 0. The table below
gives its verdicts.

===============================================  ==================================================
Step                                             Result
===============================================  ==================================================
``signoff-rim_beam``                             SIGNOFF PASS, 29 checks, figures those of F13
``signoff-rim_top``                              SIGNOFF PASS, 30 checks, figures those of TS11
``make handoff``, ``handoff-check``              written; partition PASS, top PASS with 12 open
Scan shift, both levels                          PASS, 4 and 16 chains
Reset simulation, equivalence, clock cells, TM2  PASS
``utilization-rim_beam``                         PASS, 62.40% (top 58.85%, measured only)
``platform-check``                               PASS
``flat-timing-rim_top``                          PASS, setup +0.807 ns, hold +0.084 ns
``rc-correlation-rim_beam``, ``-rim_top``        PASS, both
``stage-margins-rim_beam``, ``-rim_top``         PASS, the figures of SM17 and SM18
``antenna-rim_top``                              PASS, 0 markers in 31 rules
===============================================  ==================================================

The final databases of both levels are identical to the byte to those of
the working build (F13, TS11), and the sign-off figures equal those of the
runs made there, so the layouts rebuild exactly from the committed files.
CI (``.ci/run``) on clean clones with an empty home folder passed its 37
steps on commit db120cb in 1,642 s (run CI11) and on commit b1c9d49 in
1,640 s (run CI12), as it had on commit 5db8b46 of release 1.4's records in
1,646 s (run CI10). Commit eccd9a5 between them changes only the sign-off
record, and CI12 ran with it; the commits after b1c9d49 change records and
documents only.

30. Release bars
================

Run RL7 is ``signoff run signoff/LEVEL.toml --release`` at both levels on
the build of run MS8, in the same clean clone of commit eccd9a5, one level
after the other. The table below gives its verdicts as they came out. The
lock check does not apply in the clone, which has no lock folder beside
it; F13 and TS11 in the working build held the lock.

==========  ====================================================  ========
Level       Verdict                                               Time
==========  ====================================================  ========
rim_beam    SIGNOFF PASS, 29 checks passed                        490 s
rim_top     SIGNOFF PASS, 30 checks passed                        1,228 s
==========  ====================================================  ========

31. Not done
============

The outline of 7 mm2, the partition's utilization (62.40% against 62%)
and the top's reset arcs and five AXI address arcs in its own timing view
(run HV9) stay open (``signoff/pending``). Probe BH20 showed the partition
at 62.21% with delay cells in the routed hold repair, but the top on it
missed a stage gate, and it was not adopted. The hand-off LEF and Liberty
views were not committed for the ``rebuilt`` check, since they carry the
layout tool's name.

==========================
Run MS9: release 1.6
==========================

32. Release
===========

Release 1.6 is commit 0e6efe2: the RTL frozen at commit 7a5168d, the
partition of layout BG16 and the top of layout TB25, built by the flow of
commit 7acb3bb, with the sign-off configuration, pending list and sign-off
record of commit 0e6efe2. Both levels are signed off: SIGNOFF PASS in runs
F14 and TS12, again in the clean clone of run MS9, and with the release
bars in run RL8. Every project check passes in MS9. The partition stands
at 61.88% utilization against its target of 62%. The outline of 7 mm2 and
the top's reset arcs in its own timing view stay open.

33. Changes since release 1.5
=============================

* The partition's die is 1624.32 um x 1122.66 um, wider and lower than
  before at nearly the same area, and its rows run to one site from its
  side edges. The top's die is 9.326 mm2 at 1.53 to 1 with the band and
  spine unchanged.
* The partition's routed hold repair uses the delay cells, its hold margin
  after global routing is 0.15 ns, and a long-net driver without a stronger
  twin gets a buffer. The top's placement margin is 0.40 ns.
* The stage-margin check judges the ten endpoints nearest failing where no
  endpoint lies within its window.
* The hand-off check holds the other inputs at the timing model's slews,
  and the top's five AXI address arcs leave the open list (run HV10).

The runs are in the records "Runs BH21 to BH35, TH18 to TH27, BG16 and
TB25: the partition at 62%" and "Runs HV1 to HV3: hand-off views of both
levels", sections on runs HV10 and HV11.

34. Release run
===============

Run MS9 is ``make signoff`` in a clean clone of commit 0e6efe2 with an
empty home folder and an empty build folder, on the flow's default of six
threads, while CI ran on other clones for part of the time. It took
5,857 s (97.6 minutes) and ended with exit status 0. The table below gives its verdicts.

===============================================  ==================================================
Step                                             Result
===============================================  ==================================================
``signoff-rim_beam``                             SIGNOFF PASS, 29 checks, figures those of F14
``signoff-rim_top``                              SIGNOFF PASS, 30 checks, figures those of TS12
``make handoff``, ``handoff-check``              written; partition PASS, top PASS with 6 open
Scan shift, both levels                          PASS, 4 and 16 chains
Reset simulation, equivalence, clock cells, TM2  PASS
``utilization-rim_beam``                         PASS, 61.88% (top 59.23%, measured only)
``platform-check``                               PASS
``flat-timing-rim_top``                          PASS, setup +0.773 ns, hold +0.119 ns
``rc-correlation-rim_beam``, ``-rim_top``        PASS, both
``stage-margins-rim_beam``, ``-rim_top``         PASS, the figures of SM19 and SM20
``antenna-rim_top``                              PASS, 0 markers in 31 rules
===============================================  ==================================================

The final databases of both levels are identical to the byte to those of
the working build (F14, TS12), and the sign-off figures equal those of the
runs made there, so the layouts rebuild exactly from the committed files. CI (``.ci/run``) on a
clean clone of commit 0e6efe2 (run CI13) failed one of its 37 steps, the
hand-off self-test, whose cases were still cut from layout BG15's views.
Commit 89495f6 cut them again from BG16's, and CI on it passed its 37
steps in 1,770 s (run CI14). The commits after 0e6efe2 change records,
documents and those test cases only.

35. Release bars
================

Run RL8 is ``signoff run signoff/LEVEL.toml --release`` at both levels on
the build of run MS9, in the same clean clone of commit 0e6efe2, one level
after the other. The table below gives its verdicts as they came out. The
lock check does not apply in the clone, which has no lock folder beside
it; F14 and TS12 in the working build held the lock.

==========  ====================================================  ========
Level       Verdict                                               Time
==========  ====================================================  ========
rim_beam    SIGNOFF PASS, 29 checks passed                        529 s
rim_top     SIGNOFF PASS, 30 checks passed                        1,273 s
==========  ====================================================  ========

36. Not done
============

The outline of 7 mm2 and the top's reset arcs in its own timing view (run
HV11) stay open (``signoff/pending``), with the timing view's optimism at
a slowly driven input, measured on TB24 only (run HV10). The hand-off LEF
and Liberty views were not committed for the ``rebuilt`` check, since they
carry the layout tool's name.


==========================
Run MS10: release 1.7
==========================

37. Release
===========

Release 1.7 is commit c3384a1: the RTL of commit b849c57, the partition
of layout BG18 and the top of layout TB28, built by the flow of commit
86d0c07, with the sign-off configuration and pending list of commit
c3384a1. Both levels are signed off: SIGNOFF PASS in runs F17 and TS14
inside run MS10, with the lock held, and with the release bars in run
RL9. The sign-off record that MS10 wrote was committed after the release
commit, with the records. The partition stands at 62.33% utilization
against its target of 62%. The outline of 7 mm2, the top's RC table
(Metal4 capacitance 5.3% low, run RC23) and the top's reset arcs in its
own timing view stay open.

38. Changes since release 1.6
=============================

* The RTL of the four mends of commit 9c76755, and the registers that
  feed the peak-list SRAM's input registers reset through D (commit
  b849c57). The kept-macro check looks two registers deep.
* Hold repair frees the two smaller delay cells alone, and the top's
  placement puts -1.11 ns of early latency on the partitions' clock pins.
* ``make signoff-LEVEL`` passes ``SIGNOFF_ARGS`` to the sign-off command.

The runs are in the records "Runs B7 to B10, KM1, KM2, BG17, TB26, TB27,
F16 and TS13: four RTL mends" and "Runs B11, KM3, KM4, BG18, TB28, SM23, SM24, U17, MS10, RL9 and CI16: peak-list write and stage margins".

39. Release run
===============

Run MS10 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit c3384a1 with an empty home folder and an empty build folder, on
the flow's default of six threads. The clone stood beside the project's
lock folder, so the lock check applied, and CI ran on another clone for
the first 58 minutes. It took 12,175 s (3.4 hours) and ended with exit status 2,
since the top's RC table fails its check. The table below gives its
verdicts.

===============================================  ==================================================
Step                                             Result
===============================================  ==================================================
``signoff-rim_beam``                             SIGNOFF PASS, 29 checks (run F17), figures recorded
``signoff-rim_top``                              SIGNOFF PASS, 30 checks (run TS14), figures
                                                 recorded
``make handoff``, ``handoff-check``              written; partition PASS, top PASS with 6 open
Scan shift, both levels                          PASS, 4 and 16 chains
Reset simulation, equivalence, clock cells, TM2  PASS
``utilization-rim_beam``                         PASS, 62.33% (top 58.43%, measured only)
``platform-check``                               PASS
``flat-timing-rim_top``                          PASS, setup +0.772 ns, hold +0.101 ns
``rc-correlation-rim_beam``                      PASS
``rc-correlation-rim_top``                       FAIL, Metal4 capacitance 5.3% low (run RC23)
``stage-margins-rim_beam``, ``-rim_top``         PASS, the figures of SM23 and SM24
``antenna-rim_top``                              PASS, 0 markers in 31 rules
===============================================  ==================================================

The final databases of both levels are identical to the byte to those of
the working build. CI (``.ci/run``) on a clean clone of commit c3384a1
passed its 39 steps in 3,467 s (run CI16). The commits after c3384a1
change records, documents and pictures only.

40. Release bars
================

Run RL9 is ``signoff run signoff/LEVEL.toml --release`` at both levels on
the build of run MS10, in the same clean clone, whose sign-off record
MS10 had just written, one level after the other. The partition's run
began while MS10's antenna check still ran. The table below gives its
verdicts as they came out.

==========  ====================================================  ========
Level       Verdict                                               Time
==========  ====================================================  ========
rim_beam    SIGNOFF PASS, 30 checks passed, record among them     1,448 s
rim_top     SIGNOFF PASS, 31 checks passed, record among them     2,613 s
==========  ====================================================  ========

41. Not done
============

The outline of 7 mm2 and the top's reset arcs in its own timing view (run
HV13) stay open (``signoff/pending``), with the timing view's optimism at
a slowly driven input, measured on TB24 only (run HV10). The top's RC
table misses its target on Metal4 (run RC23). The hand-off LEF and
Liberty views were not committed for the ``rebuilt`` check, since they
carry the layout tool's name.


==========================
Run MS11: release 1.8
==========================

42. Release
===========

Release 1.8 is commit 40d6535: the RTL of commit b849c57, the partition
of layout BG18 and the top of layout TB30, built by the flow of commit
40d6535, with the sign-off configuration and pending list of that commit.
Both levels are signed off: SIGNOFF PASS in runs F18 and TS15 inside run
MS11, with the lock held, and with the release bars in run RL10. The
sign-off record that MS11 wrote was committed after the release commit,
with the records, and the pending list's figures were brought to runs
HV14 and TB30 there. The top's RC table now meets its target (run RC27).
The top's placement misses its stage margin at scan inputs (run SM28),
and the outline of 7 mm2 and the top's reset arcs in its own timing view
stay open.

43. Changes since release 1.7
=============================

* The top's Metal4 rows of its RC table are fitted to run TS14 (commit
  cd55b64).
* The top's placement moves each clock gate to its registers ahead of the
  placement repair, and puts -0.75 ns of ideal latency on the gates' clock
  pins (commit 40d6535).

The runs are in the record "Runs TB29, TB30, TH31, RC24 to RC27, SM25 to
SM28, MS11, RL10 and CI17: the top's Metal4 refitted".

44. Release run
===============

Run MS11 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 40d6535 with an empty home folder and an empty build folder, on
the flow's default of six threads. The clone stood beside the project's
lock folder, so the lock check applied, and CI ran on another clone for
the first 58 minutes. It took 11,406 s (3.2 hours) and ended with exit status 2, since
the top's stage-margin check fails at placement. The table below gives
its verdicts.

===============================================  ==================================================
Step                                             Result
===============================================  ==================================================
``signoff-rim_beam``                             SIGNOFF PASS, 29 checks (run F18), figures recorded
``signoff-rim_top``                              SIGNOFF PASS, 30 checks (run TS15), figures
                                                 recorded
``make handoff``, ``handoff-check``              written; partition PASS, top PASS with 6 open
Scan shift, both levels                          PASS, 4 and 16 chains
Reset simulation, equivalence, clock cells, TM2  PASS
``utilization-rim_beam``                         PASS, 62.33% (top 58.46%, measured only)
``platform-check``                               PASS
``flat-timing-rim_top``                          PASS, setup +0.772 ns, hold +0.101 ns
``rc-correlation-rim_beam``, ``-rim_top``        PASS, both (runs RC26 and RC27)
``stage-margins-rim_beam``                       PASS, the figures of SM23 (run SM27)
``stage-margins-rim_top``                        FAIL, placement loses 0.696 ns against 0.40 ns
                                                 (run SM28)
``antenna-rim_top``                              PASS, 0 markers in 31 rules (run AN10)
===============================================  ==================================================

The final databases of both levels are identical to the byte to those of
the working build. CI (``.ci/run``) on a clean clone of commit 40d6535
passed its 39 steps in 3,334 s (run CI17). The commits after 40d6535
change records, documents, pictures and the pending list's figures only.

45. Release bars
================

Run RL10 is ``signoff run signoff/LEVEL.toml --release`` at both levels on
the build of run MS11, in the same clean clone, whose sign-off record
MS11 had just written, one level after the other. Both began while MS11's
antenna check still ran. The table below gives its verdicts as they came
out.

==========  ====================================================  ========
Level       Verdict                                               Time
==========  ====================================================  ========
rim_beam    SIGNOFF PASS, 30 checks passed, record among them     1,175 s
rim_top     SIGNOFF PASS, 31 checks passed, record among them     2,771 s
==========  ====================================================  ========

46. Not done
============

The top's placement loses 0.696 ns at a scan input against its margin of
0.40 ns (run SM28). The outline of 7 mm2 and the top's reset arcs in its
own timing view (run HV14) stay open (``signoff/pending``), with the
timing view's optimism at a slowly driven input, measured on TB24 only
(run HV10). The hand-off LEF and Liberty views were not committed for the
``rebuilt`` check, since they carry the layout tool's name.
