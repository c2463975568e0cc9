.. ============================================================================
.. rim_beam_signoff_pass.rst
.. Whole sign-off run of the partition
.. ============================================================================

======================================
Run F2: whole sign-off of rim_beam
======================================

Run F2 is the sign-off command's whole run on the partition at commit
10416a3, on the layout of run L3 (scan chains stitched, rows cut at the SRAM
edges with the 2 um halo, clock clusters of at most 60 um), with
``signoff run signoff/rim_beam.toml -j 6 --record --out
build/signoff/rim_beam_full2``. It took 21 minutes. The bench's check that
``scan_out`` stays low had been removed before this run, because the
stitched netlist drives it from the last flop of each chain, which made the
gate-level runs of L3 fail.

The verdict and the main figures, as the run printed them::

    PASS  structure    6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    figures: synth_cells=40427 die_area_um2=1.7225e+06 cell_area_um2=8.9266e+05
             power_mw=54.468 setup_slack_ns=0.19536 hold_slack_ns=0.12043
    SIGNOFF PASS rim_beam: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run wrote its figures to ``runs/signoff.csv``. The command notes that
it did not check metal density and that it took the SRAM macros as black
boxes in LVS. The partition is therefore signed off at its own level. The
top level, which reads this partition's views and GDS, is not.
