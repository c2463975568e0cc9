.. ============================================================================
.. rim_beam_routed_hold.rst
.. Delay cells in the partition's routed hold repair
.. ============================================================================

==============================================================
Runs AC3, BH20, AC4 and TH17: delay cells in the routed repair
==============================================================

1. Cause
========

The partition's final layout BG15 stands at 62.40% utilization against its
target of 62%. At that outline the top's die is 9.324 mm2 against the
specification's goal of 9.327 mm2, so the partition cannot grow: a
partition at 62% would take the top to about 9.37 mm2. The standard-cell
area had to fall by 5,650 um2, to 885,290 um2, at the same outline.

Run AC3 (``make area-classes-rim_beam`` on layout BG15 with the
extraction of run F12) broke the 890,943 um2 down by class. Hold cells
hold 12,717 um2, and 1,034 of them are ``sg13g2_buf_1``. The routed
repair of the ECO stage put in 935 of these: on extraction, 274 endpoints
fell below the hold margin of 0.1 ns that global routing's estimate had
met (worst 0.025 ns), and the delay cells were barred in that stage, so
each endpoint took a chain of about three of the smallest buffers. Global
routing's own hold repair, with the delay cells free, had needed 441
cells for 637 endpoints.

2. Probe BH20
=============

Probe BH20 built the partition in a working tree of commit 3b5832d with
the delay cells freed for the ECO stage's routed repair and barred again
after it, and nothing else changed. The routed repair then put in 502 hold
cells in place of 935, and placement, the tree and global routing were the
same as BG15's. The table below compares the two layouts, with slack from
the sign-off command's timing step and losses from
``make stage-margins-rim_beam``.

===============================  ===============  ===============
Figure                           BG15 (AC3)       BH20 (AC4)
===============================  ===============  ===============
Standard-cell area (um2)         890,943          888,307
Utilization                      62.40%           62.21%
Hold cells, SRAM inputs (um2)    8,807            6,548
Hold cells, other (um2)          3,910            3,573
Setup slack (ns)                 +0.806           +0.806
Hold slack (ns)                  +0.084           +0.085
Setup loss, place/tree/GRT (ns)  .219/.050/.075   .214/.050/.075
Hold loss at GRT, slow/fast      .091/.041        .091/.042
===============================  ===============  ===============

Every stage margin still held. The area fell by 2,636 um2, less than half
of what 62% needs.

3. The top on BH20
==================

Probe TH17 built the top on BH20's views with the top's RC table of commit
3b5832d. Global routing stopped at the flow's gate: setup was +0.490 ns
against the stage's margin of 0.53 ns, at ``u_freq_shift.high_i[22]``.
That register's launch passes the clock gates ``u_datapath_gate`` and
``u_product_gate`` in series and arrives 0.23 ns after the capture clock,
and the same database timed the path at +0.908 ns on the placement
estimate. The repair found no move that gained. The partition's new port
timing had moved the top's placement, and no cause in the partition
itself was found. With the same top built on BG15 (probe TH16, record
"Run RC1: rim_beam wire RC against extraction", section 12) every stage margin held.

4. Outcome
==========

BH20 was not adopted. The partition stays at layout BG15, 62.40%, and its
utilization stays listed as missed. The change is a next step together
with a cure for the top's path above. What remains beyond BH20 is spread
thin: setup repair buffers (28,232 um2), the clock tree (25,436 um2) and
ties at their fanout limit of eight (7,729 um2) would each have to lose a
tenth or more.
