.. ============================================================================
.. rim_beam_channels.rst
.. SRAM pin registers, the 1.40 outline and the channel regions
.. ============================================================================

==================================
rim_beam SRAM channels and regions
==================================

These runs changed the floorplan to a 1.40 to 1 die and fixed every register
that drives an SRAM input in the channel under its pins, beside the read-data
registers. They ran on working trees on top of commit e9a99de with the RTL
changes of the run ``rim_beam_area`` (whole-batch bin maximum, mask registers,
per-lane sums), each by ``make place-rim_beam``.

Failing paths
=============

With the registers fixed, the first run failed by -11.965 ns from
``staged_lane`` to ``memory_wdata``, and the run with one adder per lane by
-24.379 ns from the read registers of reference 2 to its write registers. The
gates of these paths stood in three channels, those of the history SRAM and of
references 0 and 2, and each hop drove about 0.17 pF, a wire round the SRAM
in between, at slews of 1.3 to 2.3 ns.

Diagnosis
=========

The global placer weighs the 180 um between two channels as a short vertical
distance, while every wire between them runs round the column's east end,
about a millimetre. The gates of an SRAM's own logic must therefore stay in
its channel. An inclusive region over each channel, holding the gates between
the SRAM's pin registers, took setup to -2.996 ns. Cells whose loads all lie
in the channel were then added to the region too, registers and clock gates
included, and the gates shared by several SRAMs, such as the rank's read
request, were left free.

Regions under the channels' partial blockage failed legalisation (DPL-0036,
7,459 sites short at 60% and 8,323 at 85% and at 100%), and removing the
cells of one kind from the groups lowered the shortfall by their share, so
the legaliser treats a partial blockage as closed. The blockage was dropped
and the region alone keeps the channel.

===  =========  =========  ========  =========  ==============================
Run  Setup WNS  Setup TNS  Hold WNS  Cell area  Change
===  =========  =========  ========  =========  ==============================
P3   -11.965    -1789.6    -0.693    860,822    pin registers fixed
P4   -24.379    -2264.7    -0.693    867,247    adder per lane
P5   -2.996     -169.3     -0.693    865,144    channel regions
P6   -3.481     -136.3     -0.695    867,904    cells joined, blockage removed
===  =========  =========  ========  =========  ==============================

Times are in ns and cell areas are placed standard-cell area in um2. Not
checked: routing and the clock tree.
