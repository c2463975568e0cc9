.. ============================================================================
.. make_signoff.rst
.. Run MS1, make signoff from a clean clone
.. ============================================================================

========================================
Run MS1: make signoff from a clean clone
========================================

Run MS1 was ``make signoff`` in a fresh clone of commit aa38227 with an
empty build folder. It took 70 minutes. It built both levels to GDS, ran the
sign-off command's whole run on each, wrote the hand-off views and ran the
project's own checks. Its results:

==================================  ===========================================
Step                                Result
==================================  ===========================================
Sign-off of rim_beam                SIGNOFF PASS, 28 checks
Sign-off of rim_top                 SIGNOFF PASS, 30 checks
Hand-off views                      written for both levels
Scan shift, both final layouts      pass, 4 and 16 chains
Four-state reset simulation         pass, bad cases fail as they must
Equivalence, final netlists         pass at both levels
TM2 spacing                         pass
Clock cells, rim_beam               pass
Clock cells, rim_top                stopped: no clock ports were named
Utilization                         rim_beam 68.41% against 62%, fail (listed)
Flat timing                         pass in both modes at every corner
RC table                            fail, 12 metal entries (listed)
Stage margins                       fail at every stage (listed)
==================================  ===========================================

The sign-off figures equal those of runs F4 and TS3 (setup +0.174 and
+0.074 ns, hold +0.132 and +0.130 ns, cell area 895,780 and 799,890 um2), so
the layouts rebuild exactly from committed files. The clock cell check of
the top was mended at the next commit and passed
on the final layouts outside this run (2,198 clock nets at the top, 2,836 in
the partition). The target exits non-zero while the listed targets are
missed. The lock check was not applicable in the clone, which has no lock
beside it.
