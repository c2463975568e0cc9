.. ============================================================================
.. rim_top_signoff_routed.rst
.. Whole sign-off of the routed top, run TS2
.. ============================================================================

===================================
Run TS2: sign-off of the routed top
===================================

1. Run
======

Run TS2 is the sign-off command's whole run on the top's first clean route
(run TR5), with the partition of run F3 (``make signoff-rim_top`` at commit
1351c2a, 36 minutes, of which drc took 35). It is the first sign-off of the
top in which every check ran on a finished layout::

    PASS  drc          3 of 3 items passed, 2124 s
    PASS  lvs          11 of 11 items passed, 946 s
    PASS  rtl          7 of 7 items passed, 731 s
    PASS  gatesim      24 of 24 items passed, 719 s
    FAIL  electrical   18 of 19 items passed, 131 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
    FAIL  slack        46 of 48 items passed, 132 s
            fail setup/func/slow_1p08V_125C: -0.24134 ns (at least 0),
                u_beamformer.beam_data[105]$_DFF_P_/Q to u_beam2/bm_data[33]; 1 of 15748 endpoints miss
            fail removal/shift/fast_1p32V_m40C: -0.029953 ns (at least 0),
                aresetn to u_reset_ctrl.u_axi_sync.stage1$_DFF_PN0_/RESET_B; 2 of 1090 endpoints miss
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rim_top: run once with --record, and commit it
    figures: synth_cells=30162 die_area_um2=9.2321e+06 cell_area_um2=7.9383e+05 power_mw=252.84
             setup_slack_ns=-0.24134 hold_slack_ns=-0.029953
    SIGNOFF FAIL rim_top (not signed off): 28 passed; failed: slack, electrical, record;
             not applicable: frozen, rebuilt, faults

The 28 checks that passed include routing, antenna, grid, IR drop (static,
over the 27 TopMetal2 pin shapes of each rail), macros, power (252.84 mW, each
partition at the 54.47 mW of its own run), equiv and rtl with the partitions'
scan inputs held at 0, crossings, gate-level simulation, mutants, coverage
and the levels check against the partition's passing run. DRC and LVS take
the partition and the SRAMs as black boxes, and density was not checked.

2. Causes and fixes
===================

- Setup. The failing path ends on a long band net from the beamformer to
  a pin of u_beam2. The flow saw no path under +0.28 ns, because its
  RC table, taken from the platform, gives each via 2 ohm where the
  technology LEF and sign-off's extraction give 20, and the flow's
  extraction takes its via resistance from the table. The table's via rows
  now hold the LEF's values (commit 091421b).
- Removal in shift mode. aresetn is timed as a tester input in shift mode,
  and its reference register (u_axi_slave.reg_nco_freq[0]) is clocked earlier
  than the AXI reset synchronizer. The synchronizer absorbs a release near an edge in either
  mode, so its two stages now have no removal check in shift mode either
  (commit f9039c8).
- Port buffer. The scan stitching joined scan_in[1] to the first flop of its
  chain with nothing between, since the port had no other load. Every scan
  input now drives a buffer at the port, marked so that repair keeps it
  (commit 5c944f5).
- Record. The top had no row in ``runs/signoff.csv``. The next whole run is
  made with ``--record``.

A sign-off run of slack and electrical alone on the layout with the first
three fixes, in a separate work tree, then found a partition output
(u_beam2/pk_data[8]) at 304.7 fF against its 300 fF limit at the slow
corner, where sign-off's wires have 12% more capacitance than the flow's
extraction. The top's repairs now keep 15% of capacitance spare, and Metal4
and Metal5 keep no tracks in reserve in global routing, which left one to
seventeen crowded edges as the placement moved (commit c7aaf8e). With these,
slack and electrical passed (setup +0.074 ns, hold +0.130 ns); the whole
run on that layout is run TS3.

3. Runs R6, TR6, F4 and TS3: both levels signed off
===================================================

Both levels were rebuilt from commit e550228 with the fixes above (runs R6
and TR6, ``make final-rim_top``, 3.5 minutes for both). The partition
changed too, since the via rows and the scan input buffers are shared. The
flow's own final figures and the router's counts are these:

==============================  ==========  ==========
Figure (flow's own)             R6          TR6
==============================  ==========  ==========
Global-route overflow           0           0
Router violations               0           0
Setup, slow (ns)                +0.268      +0.323
Hold, slow and fast             met         met
Cell area (um2)                 895,782     799,893
==============================  ==========  ==========

The scan shift simulation passed on both final layouts, through 4 chains of
1,864 flops in the partition and 16 chains of 2,331 to 2,332 flops at the
top. Run F4 is the partition's whole sign-off at commit e550228 and run TS3
the top's at commit 3242cf0, both with ``--record``, which wrote their
figures to ``runs/signoff.csv``::

    SIGNOFF PASS rim_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.17441 hold_slack_ns=0.13211 power_mw=54.401
             cell_area_um2=8.9578e+05 wire_length_um=2.1581e+06

    PASS  drc          3 of 3 items passed, 2087 s
            note: black boxes, not checked inside: rim_beam (passed in .../rim_beam_full4/report.json)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rim_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    figures: setup_slack_ns=0.07386 hold_slack_ns=0.12996 power_mw=252.37
             cell_area_um2=7.9989e+05 die_area_um2=9.2321e+06

The top's static IR drop in TS3 was 0.157% on VDD and 0.189% on VSS, fed
over the 27 TopMetal2 pin shapes of each rail. Both runs again left out metal
density and took the SRAMs, and at the top the partitions, as black boxes in
DRC and LVS. The sign-off command's verdict is PASS at both levels; the
project's own targets that it does not measure (outline, partition
utilization, RC table and stage margins) are missed and stay listed.
