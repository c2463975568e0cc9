.. ============================================================================
.. rim_beam_first_signoff.rst
.. First whole sign-off of the routed partition
.. ============================================================================

=====================================
Run F1: first sign-off of rim_beam
=====================================

F1 is the first whole sign-off run of ``rim_beam``, on run R6's final layout
(commit dfcf82e, record "Runs R1 to R7: first routing of rim_beam"). The
configuration's files were the netlist that the layout was placed from, the
final DEF written before extraction and the GDS merged with the four SRAMs.
It was started as

::

    signoff run signoff/rim_beam.toml -j 6 --out build/signoff/rim_beam_full

and took 21 minutes, most of it in the DRC deck. The verdict lines were:

::

    FAIL  structure    4 of 6 items passed, 43 s
            fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], scan_out[1], scan_out[2], scan_out[3]
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[1], scan_in[2], scan_in[3]
    FAIL  drc          3 of 4 items passed, 1272 s
            fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (792.44, 981.81) in rim_beam, (792.44, 800.37) in rim_beam, (792.41, 618.93) in rim_beam and 1 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rim_beam: run once with --record, and commit it
    SIGNOFF FAIL rim_beam (not signed off): 26 passed; failed: structure, drc, record; not applicable: frozen, rebuilt, levels, goals, faults

Figures
=======

===================================  ====================
Figure (F1, sign-off)                Value
===================================  ====================
Setup, worst (func, slow)            +0.282 ns
Hold, worst (func, fast)             +0.117 ns
Hold, worst (shift, fast)            +0.118 ns
Clock latency, mean (slow)           1.384 ns
Clock skew                           0.289 ns
Port skew                            0.147 ns
Clock pin slew (typical)             56 ps
Placed cells                         48,685
Standard-cell area                   890,241 um2
Utilisation                          75.1%
Signal wire                          2,179,373 um
Router markers                       0
Power on the workload                54.2 mW
Static IR drop                       0.10%
DRC markers                          4
===================================  ====================

Timing, clocks, electrical limits, routing, antennas, the grid, placement,
LVS, equivalence with the netlist, the RTL check, gate-level simulation,
power and IR drop all passed. The RTL check rests on 20,000 random cycles
for 47 of 23,594 compare points, and compared the netlist with ``scan_en``
and ``scan_mode`` at 0 only.

Diagnosis
=========

The four NW.b1 markers stand at the east edge of the SRAM column, just
below each SRAM. They come from the back end's own row cut: the row that
abuts an SRAM's lower edge was cut back only one site beyond the SRAM, so
the cells that the legaliser put at the new row end had their n-wells
closer than 1.8 um to the SRAM's. The other rows beside the SRAMs end at the
floorplan's 2 um halo. From commit 6ea9aee the cut keeps that halo.

The structure faults are the unstitched scan chains. The placed database
that the back end started from has every scan flop's SCD tied to its own
output, so ``scan_in`` is read by nothing and ``scan_out`` is tied low, as
the RTL leaves them. They close when the placement flow stitches the
chains after global placement, and are not listed under ``[[allow]]``,
because the stitched layout must not carry such an entry.

The record check needs a row of figures in the run record, written by a
run with ``--record``. It was not written, since this layout does not pass.

Follow-up checks
================

Run L2 took the layout of commit 6ea9aee, which differs from F1's only in
the cut rows and the cells legalised around them, through the layout and
timing groups alone (``--only drc,lvs,routing,grid,placement,antenna,slack,
clocks,electrical --out build/signoff/rim_beam_layout2``).

It ended ``SIGNOFF PARTIAL rim_beam (not signed off): 9 passed`` with every
group that it ran passing, DRC among them (``PASS  drc  3 of 3 items
passed``, no marker). Its figures were +0.241 ns of setup and +0.116 ns of
hold, 0.256 ns of clock skew, 0.123 ns of port skew, 56 ps of clock pin
slew, 48,676 cells, 889,678 um2 of cell area and 2,170,709 um of wire.

Run L3 took R7's layout (commit 5351b95, placed with the scan chains
stitched) through every group but the lock, design, bench, coverage,
mutants and size checks, which do not read the layout
(``--out build/signoff/rim_beam_layout3``). Its verdict lines were:

::

    FAIL  gatesim      11 of 22 items passed, 478 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL scan_out not tied low (test workload, cycle 17), ...
    ERROR power        0 of 1 items passed, 343 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL scan_out not tied low (test workload, cycle 5749), ...
    ERROR ir           0 of 1 items passed, 343 s
    SIGNOFF FAIL rim_beam (not signed off): 19 passed; failed: gatesim, power, ir; not run: lock, design, bench, coverage, mutants, size, frozen, rebuilt, levels, goals, faults, record

Structure now passes, since the chains read ``scan_in`` and drive
``scan_out``. DRC, LVS, routing, timing, clocks, equivalence and the RTL
check pass. Every final-netlist run of the partition bench fails on its
check that ``scan_out`` is low after reset, which holds for the RTL but not
once the chains are stitched, because ``scan_out`` then carries the last
flop of each chain in functional mode too. Power and IR drop need the
workload run on the final netlist and could not run. That check of the
bench is for the bench and scan owners to settle; the layout does not
change it.

==================================  ==================
Figure (L3, sign-off)               Value
==================================  ==================
Setup, worst                        +0.195 ns
Hold, worst (func and shift, fast)  +0.120 ns
Clock skew                          0.252 ns
Port skew                           0.112 ns
Clock pin slew (typical)            55 ps
Placed cells                        49,510
Standard-cell area                  892,665 um2
Utilisation                         75.2%
Signal wire                         2,269,358 um
Router markers, DRC markers         0, 0
==================================  ==================

Not checked
===========

Metal density was not checked (the configuration does not ask for it). The
SRAMs are black boxes in DRC and LVS. F1 and L2 timed scan shift on chains
that were not stitched; L3 timed the stitched chains. Power and IR drop of
R7's layout were not measured. No run with ``--record`` was made, so the
record check stays open. The partition's views were written from R7's
layout but have not been read by the top level.
