.. ============================================================================
.. rim_top_flat_timing.rst
.. Flat timing of the top across its partitions
.. ============================================================================

========================================
Runs FT1 and FT2: flat timing of rim_top
========================================

1. Method
=========

Sign-off times the top with each partition as its Liberty view. Flat timing
(``make flat-timing-rim_top``) reads instead the top's final netlist and
SPEF and the partition's final netlist, with the partition's SPEF read once
for each of the four copies (``read_spef -path u_beamN`` after ``link_design
-hier``), in the place-and-route tool. Each mode (func, shift) and corner
(slow, typ, fast) is a session of its own, with the mode's sign-off SDC,
5% derates and propagated clocks, so the partitions' own clock trees are in
every path. The script fails on negative slack, on a warning while the SDC
is read, on more than ten unannotated drivers, and on a session that
crashed or a report it cannot parse. Its self-test rejects a summary with
negative setup slack, one without hold slack and a missing SPEF.

2. Results
==========

FT1 timed the layouts of runs TR5 and F3 (commit 1351c2a), FT2 the layouts
that run TS3 signs off (commit e550228). Slack is in ns. The boundary
columns give the worst path through a partition's pins, and the last the
mean clk arrival at the registers of the copy furthest from the top's,
less the top's.

======  ======  ===========  ==========  ===============  ==============  ===========
Run     Mode    Corner       Setup       Hold             Boundary setup  Arrival
======  ======  ===========  ==========  ===============  ==============  ===========
FT1     func    slow         +0.283      +0.309           +0.290          -0.225
FT1     func    fast         +1.920      +0.134           +1.920          -0.066
FT1     shift   fast         +27.167     -0.0002 (2)      +27.220         -0.066
FT2     func    slow         +0.268      +0.234           +0.379          -0.213
FT2     func    typ          +1.241      +0.214           +1.241          -0.110
FT2     func    fast         +1.776      +0.131           +1.776          -0.050
FT2     shift   slow         +22.610     +0.234           +23.289         -0.213
FT2     shift   typ          +25.241     +0.222           +25.674         -0.110
FT2     shift   fast         +26.818     +0.131           +27.089         -0.050
======  ======  ===========  ==========  ===============  ==============  ===========

FT1 failed on two removal checks from aresetn to the AXI reset
synchronizer in shift mode at the fast corner, the same pair that sign-off
run TS2 failed by 0.030 ns. Those stages have no removal check in shift mode
since commit f9039c8 (record "Run TS2"), and FT2 passes in every mode and
corner. Every driver inside the partitions was annotated, and one top-level
driver had no parasitics.

The partitions' registers are clocked 0.05 to 0.21 ns before the top's, by
corner, because the top's tree was balanced against the insertion delay of
the partition's timing views. No useful skew was added at the partition
clock pins.

3. Not checked
==============

- Each level's SPEF is the flow's own extraction, read at every corner,
  where sign-off scales capacitance by 1.12 at slow and 0.88 at fast.
- The final netlists leave out the antenna diodes that the SPEF names, so
  their pin capacitance (682 nets in FT1) is missing from both levels.
- The port budgets take a partition register as clk's reference pin here,
  and a top register in sign-off, which moves port slack by up to about
  0.2 ns at slow.
