.. ============================================================================
.. rim_beam_signoff_fill.rst
.. Partition sign-off after the fill change
.. ============================================================================

=====================================================
Run F3: rim_beam signed off with fill below TopMetal2
=====================================================

The partition's metal fill reached TopMetal2, where the top's TopMetal2
straps cross the partition, and the first sign-off of the top counted
18,644 partition fill shapes under those straps (record "Run TS1: first
sign-off of rim_top"). From commit 07fe825 the final stage of the partition
fills from a table without TopMetal2, which ``fill_layers.py`` writes from
the platform's. Only the fill step reran, so routing and timing are those of
run F2.

Run F3 is the sign-off command's whole run on that layout (``make
signoff-rim_beam`` at commit 1eb70ed, 27 minutes, most of it in drc). Its
verdict and figures::

    PASS  drc          3 of 3 items passed, 1625 s
    PASS  record       16 of 16 items passed, 0 s
    figures: synth_cells=40427 die_area_um2=1.7225e+06 cell_area_um2=8.9266e+05
             power_mw=54.468 setup_slack_ns=0.19536 hold_slack_ns=0.12043
    SIGNOFF PASS rim_beam: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The partition's GDS was read back with KLayout after the run. It holds no
shape on TopMetal2 (134/0 and 134/22), and 10,164 fill shapes on TopMetal1
(126/22). The record check now passes against the figures that F2 wrote to
``runs/signoff.csv``, since the main figures did not move.

The command again did not check metal density, and took the SRAM macros as
black boxes in LVS.
