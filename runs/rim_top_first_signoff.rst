.. ============================================================================
.. rim_top_first_signoff.rst
.. First whole sign-off of the top
.. ============================================================================

==================================
Run TS1: first sign-off of rim_top
==================================

TS1 is the first whole sign-off run of ``rim_top``, on the layout of run TR4
(commit dcf0b9e, with the configuration's file paths of commit 49bae01 on
the working tree, record "Runs TK1 to TK4: first clock tree and routing of
rim_top"). That layout did not finish routing: global routing overflowed
and detailed routing stopped with 289,732 violations, so TS1 shows what
else stands between the top and sign-off. The configuration's files were
the netlist that the layout was placed from, the final DEF written before
extraction and the GDS merged with the SRAMs and the partition's GDS. The
partition entry named its routed LEF and Liberty and the GDS of its back
end, the same GDS as the partition's own whole run (``rim_beam_full2``,
which said PASS). It was started as

::

    signoff run signoff/rim_top.toml -j 6 --out build/signoff/rim_top_full

Verdict
=======

The verdict lines of the groups that failed:

::

    FAIL  structure    5 of 6 items passed, 89 s
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[24] and 8 more
    FAIL  crossings    1 of 2 items passed, 122 s
            fail unlisted/func: 189 crossings with no [[crossing]] entry: aresetn (asynchronous) to u_reset_ctrl.u_axi_sync.stage2 (aclk), rst_n (asynchronous) to u_reset_ctrl.u_core_sync.stage2 (clk), u_axi_slave.acc_addr[10] (aclk) to u_core_access.result_access (clk) and 18 more.
    FAIL  antenna      0 of 1 items passed, 149 s
            fail nets: 148 nets break an antenna rule: frame_strobe on Metal3 at input8126/A (ratio 222.20, at most 200.00), s_axi_araddr[3] on Metal5 at input8135/A (ratio 248.14, at most 200.00), s_axi_araddr[9] on Metal5 at input8141/A (ratio 404.28, at most 200.00) and 145 more
    FAIL  electrical   6 of 19 items passed, 371 s
            fail slew/func/slow_1p08V_125C: 37 pins over; worst _34007_/A 3.253 ns (at most 2.507), rebuffer12751/A 3.172 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 14 pins over; worst rebuffer11902/Y 407.8 fF (at most 300), rebuffer14182/X 400.3 fF (at most 300)
            fail slew/func/typ_1p20V_25C: 6 pins over; worst u_capture.g_buffer[7].u_sram.u_macro/A_DIN[1] 0.7027 ns (at most 0.476)
    FAIL  slack        47 of 48 items passed, 373 s
            fail setup/func/slow_1p08V_125C: -1.4563 ns (at least 0), u_sequencer.strobe$_DFF_PP0_/Q to u_sequencer.search_count[5]$_DFFE_PP0P_/D; 106 of 15748 endpoints miss, by 48.96 ns in all
    FAIL  equiv        5 of 6 items passed, 388 s
            fail macros: 16 of 1876 macro inputs differ from the synthesised netlist: u_beam3/scan_in[0], u_beam3/scan_in[1], u_beam3/scan_in[2], u_beam3/scan_in[3], u_beam2/scan_in[0] and 11 more
    FAIL  rtl          4 of 6 items passed, 975 s
            error registers: 307 of 7473 registers' next states are undecided, with differences elsewhere: u_decimator.g_stage[0].sum_i[10], u_decimator.g_stage[0].sum_i[11] and 305 more
            fail macros: 16 of 1876 macro inputs differ from the RTL: u_beam3/scan_in[0], u_beam3/scan_in[1], u_beam3/scan_in[2], u_beam3/scan_in[3], u_beam2/scan_in[0] and 11 more
    FAIL  lvs          8 of 11 items passed, 1040 s
            fail macro/RM_IHPSG13_1P_256x32_c2_bm_bist: 9 faults at the macro's edge: a wire touches its inner Metal2 at (1736.64, 1002.30) and 8 more
            fail macro/rim_beam: 9 faults at the macro's edge: a wire touches its inner Metal2 at (1527.36, 1101.47) and 8 more
            fail shorts: 118 shorts: VDD [ANTENNA_1/VDD (1812.72, 478.17)] with VSS [ANTENNA_1/VSS (1812.72, 478.17)] with s_axi_araddr[4] [ANTENNA_1/A (1812.72, 478.17)] and 117 more
    FAIL  routing      4 of 20 items passed, 1221 s
            fail rules/Metal_Spacing/Metal2: 6808 in routing/violations.txt
            fail rules/Metal_Spacing/Metal4: 5050 in routing/violations.txt
            fail rules/Short/Metal2: 4129 in routing/violations.txt
            (with Cut_Short, Cut_Spacing, Metal_Spacing on Metal3 and Metal5, Min_Width and 4 more rules)
    FAIL  drc          3 of 10 items passed, 2072 s
            fail rule/M2.b: 6017 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1736.80, 1072.96) in rim_top and 6016 more
            fail rule/M3.b: 4796 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 μm.' at (1620.11, 846.08) in rim_top and 4795 more
            fail rule/M4.b: 6537 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 μm.' at (2168.60, 1261.07) in rim_top and 6536 more
            fail rule/M5.b: 3270 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (1564.38, 853.44) in rim_top and 3269 more
            (with M2.a 21, V2.a 3 and V2.b 3)
            note: black boxes, not checked inside: rim_beam (passed in /var/cache/palembango/build/signoff/rim_beam_full2/report.json)
    FAIL  mutants      2 of 3 items passed, 2238 s
            fail pending/*: nothing fails under the pending row rim_top:mutants: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rim_top (not signed off): 19 passed; failed: mutants, equiv, rtl, structure, crossings, routing, antenna, drc, lvs, slack, electrical, record; not applicable: frozen, rebuilt, faults

The groups lock, design, size, placement, grid, bench, parasitics,
corners, macros, clocks, constrained, exceptions, sdc, coverage, power,
ir, gatesim, levels and goals passed, 19 in all. The groups frozen,
rebuilt and faults did not apply. The run took 38 minutes, most of it in
the DRC deck. Levels passed because the partition's own whole run
(``rim_beam_full2``) said PASS on the same GDS and RTL.

=================================  ====================
Figure (TS1, sign-off)             Value
=================================  ====================
Setup, worst (func, slow)          -1.456 ns
Setup, total (func, slow)          -48.96 ns
Hold, worst                        +0.036 ns
Die                                8.7228 mm2
Standard-cell area                 792,640 um2
Signal wire                        4,243,100 um
DRC markers in the top             20,647
Power on the workload              252.95 mW
=================================  ====================

Diagnosis
=========

The routing, LVS shorts, antenna and electrical faults follow from the
unfinished route. The router rested before its antenna and timing repair,
and the ECO stage was left out, so the slew and capacitance misses on
long rebuffered nets were not repaired either. Setup misses by 1.456 ns on
106 endpoints, on paths that the router led round the crowded spine. Hold
passed at every corner in both modes. The grid check passed, so each
partition's supply pins reach the top's grid.

Four failures do not come from the layout:

* The crossings between aclk and clk, and the two resets, have no
  ``[[crossing]]`` entry, and the configuration does not state that aclk
  and clk keep a fixed phase (``related_clocks``).
* Thirteen AXI inputs are unread and not listed under ``[[allow]]``.
* The scan stitching drives the partitions' ``scan_in`` pins, which the
  RTL and the synthesized netlist tie low. ``[[inserted]]`` lists the top's
  scan ports but not these partition pins, so equiv and rtl fail on them.
* The rtl check left 307 registers of the decimator undecided.
* The mutation check found a pending row for the top that no longer
  fails, and the record check has no row for the top, which only a run
  with ``--record`` writes.

The macros check passed with the partition's routed LEF, although the top
was placed with the placed LEF, which has no TopMetal2 obstruction. The
partition's TopMetal2 fill under the top's TopMetal2 straps (18,644 shapes
overlapping them) is therefore not seen by macros, and drc does not see it
either, since it checks the partition as a black box.

Not checked
===========

The stricter antenna deck of the kit, the metal density and flat timing
across the partitions were not run. The top's slack leaves out the paths
inside the partitions, which are timed by their Liberty.
