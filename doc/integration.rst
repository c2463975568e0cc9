.. ============================================================================
.. integration.rst
.. Palembango-RIM integration into the chip and hand-off views
.. ============================================================================

=======================================
Palembango-RIM integration guide
=======================================

1 Design in the system
======================

``rim_top`` is a hard block that sits in the uplink sample path of the radio
unit, between the digital front end and the uplink baseband. The sample
stream passes it with a fixed latency of three ``clk`` cycles, whether a
search runs or not, so it can stay in the path permanently. Software on the
AXI4-Lite bus starts a search, takes the interrupt and reads the result
records. Ports, registers and protocol are given in the interface document,
and the functions in the specification.

The block is delivered as layout TB30 (commit 40d6535), with the four
partitions of layout BG18, each 1623.84 um by 1122.66 um. It measures
3777.12 um by 2468.34 um (9.323 mm2, 1.53 to 1, run U20). Its outline,
pins and supply straps are those of layout TB28. Every figure below names
the run that made it. The outline, pins, rows and supply straps of TB30
are read from its final DEF. The obstructions, the pins' antenna
figures and the timing-view figures of sections 2 to 4, 7, 8, 10 and 11
are read from the LEF, GDS and Liberty views of hand-off run HV14 on
layouts TB30 and BG18 and from their read-back check, and the clock window
of section 2.2 comes from run IS10 on TB30.

The whole sign-off passed on the partition of layout BG18 in run F18, with
a worst setup slack of 0.683 ns at the slow corner, a worst hold slack of
0.100 ns at the fast corner and 54.46 mW at the typical corner on the
partition's workload. Run F18 signed off the GDS and DEF of BG18 as the
build of commit 40d6535 wrote them. On the top the whole sign-off passed
in run TS15 on layout TB30, which holds every port budget, the clock skew
at the port registers, the IR limits and the die goal of 9.327 mm2, with a
worst setup slack of 1.009 ns at the slow corner and a worst hold slack of
0.136 ns at the fast corner. The top draws 253.3 mW at the typical corner
on the workload of TS15, with each partition counted at the 54.46 mW of
F18. Layout TB30 holds 8,343 hold cells, against 8,355 in the former
layout TB28 and 1,933 in TB20 (final DEF of each layout, every instance
named ``holdN`` or of a delay-cell master). Of them, 8,328 are ``holdN``
cells absent from TB30's database after the tree, which the hold repair
after global routing put in. The shift simulation through every scan
chain passed on layouts BG18 and TB30 (run OC10). The hold slacks of
mode ``shift`` between the clocks come from run IS1 on
layout TS3 (commit 3242cf0, 3810.24 um by 2422.98 um), whose ports,
constraints and clock structure the current layout keeps.

2 Clocks
========

2.1 Generation and edge alignment
---------------------------------

``clk`` runs at 153.6 MHz (6.510 ns), five times the input sample rate.
``aclk`` must be ``clk`` divided by two outside the block, with its rising
edges on every second rising edge of ``clk`` at the pins. The block has no
divider, no clock multiplexer and no synchronizer between the two domains,
because every crossing is timed as a synchronous path. Both clocks are
defined on their ports with waveforms starting at 0, as below.

::

    create_clock -name clk  -period 6.510  -waveform {0 3.255} [get_ports clk]
    create_clock -name aclk -period 13.020 -waveform {0 6.510} [get_ports aclk]

Inside the block, ``clk`` passes an ``sg13g2_inv_16`` and an
``sg13g2_inv_8`` to a root ``sg13g2_buf_16`` near the die centre, and
``aclk`` passes 12 ``sg13g2_buf_2`` ahead of its tree, so that its edges
reach the crossing registers with those of ``clk`` (final DEF of layout
TB30). The chip's clock network therefore delivers both clocks to their
pins with coincident rising edges, within the window of section 2.2. The
two pins lie 2.52 um apart at the foot of the south edge.

The table below gives the insertion delay from each pin at the sharpest
input slew of the timing views of hand-off run HV14 on layout TB30
(``max_clock_tree_path`` and ``min_clock_tree_path``, rising edge, in ns).
The early ``clk`` figure is the SRAMs' clock, which is taken near the root
of the tree.

======  ===============  ===============  ===============  ===============
Corner  ``clk`` late     ``clk`` early    ``aclk`` late    ``aclk`` early
======  ===============  ===============  ===============  ===============
slow    2.449            1.275            2.579            2.509
typ     1.651            0.841            1.652            1.608
fast    1.208            0.598            1.136            1.088
======  ===============  ===============  ===============  ===============

The port budgets of section 4 count from the mean arrival of the clock at
the port registers, which sign-off run TS15 found on layout TB30 at 2.473,
1.602 and 1.109 ns on ``clk`` and 2.584, 1.648 and 1.128 ns on ``aclk`` at
the slow, typical and fast corners, within 0.10 ns of the late insertion
delay above. The pin capacitance is 0.066 pF on ``clk`` and 0.0047 pF on
``aclk`` at the slow corner (run HV14).

2.2 Skew between the pins
-------------------------

A skew between the two pins adds directly to the paths between the clocks.
Run IS10 (``make clock-window-rim_top``) timed those paths on layout TB30 in
mode ``func`` at each corner, from register to register, with sign-off's
extraction of that corner, the partitions as their timing views and the
block's constraints, including the clock uncertainty (0.20 ns setup, 0.05 ns
hold) and 5% derates. With ``s`` the arrival of ``aclk`` at its pin less
that of ``clk``, a path from ``clk`` to ``aclk`` gains ``s`` of setup and
loses it of hold, and a path the other way round the reverse. The table
below gives the worst slack of each kind (ns) and the window of ``s`` that
they allow.

======  =================  =================  =================  =================  ===================
Corner  clk to aclk setup  clk to aclk hold   aclk to clk setup  aclk to clk hold   Window of ``s``
======  =================  =================  =================  =================  ===================
slow    +3.017             +0.508             +3.702             +1.024             -1.024 to +0.508
typ     +4.272             +0.312             +4.795             +0.568             -0.568 to +0.312
fast    +4.994             +0.181             +5.386             +0.322             -0.322 to +0.181
======  =================  =================  =================  =================  ===================

The binding window is the fast corner's, so ``aclk`` may reach its pin at
most 0.181 ns after ``clk`` and at most 0.322 ns before it, beyond the
clock uncertainty already in the constraints (0.215 ns and 0.198 ns on
layout TB28, run IS9). The worst hold path from ``clk`` to ``aclk`` ends
at ``u_axi_slave.irq_status_done`` at the typical and fast corners and at
``u_axi_slave.s_axi_rdata[27]`` at the slow corner. The worst hold path
from ``aclk`` to ``clk`` ends at ``u_core_access.start_seen`` at the slow
and typical corners and at ``u_core_access.request`` at the fast corner.
Ports were left out, because their budgets count from the block's own clock
arrival (section 4).

In scan shift both clocks are driven by the same 25 MHz tester clock. Run
IS10 did not time mode ``shift``. The same window is assumed to hold there,
because on the earlier layout TS3 run IS1 found the hold slacks of
``shift`` equal to those of ``func``.

3 Resets
========

``rst_n`` resets the core domain and ``aresetn`` the AXI domain. Both are
active low, assert asynchronously and can be asserted in any order and at any
time. Each is released inside the block through a reset synchronizer of its
domain, so its release needs no timing against the clocks, but the clocks
must run for the release to take effect. The table below gives the minimum
length of each.

=============  ====================================  ==========================================
Reset          Minimum length                        Clocks during reset
=============  ====================================  ==========================================
``rst_n``      8 ``clk`` cycles (4 ``aclk`` cycles)  ``clk`` and ``aclk`` running
``aresetn``    4 ``aclk`` cycles                     ``aclk`` running
=============  ====================================  ==========================================

The partitions enter reset as soon as ``rst_n`` falls, without a clock edge.
After ``rst_n`` rises, the core resources answer SLVERR until the core reset
state has been released in the AXI domain, so software waits for an OKAY read
of ``STATUS`` before it starts a search. ``aresetn`` alone does not stop a
running search. Either reset may be released first.

In mode ``func`` the constraints bound each reset from its pin to the clears
of its synchronizers, ``rst_n`` within 6.510 ns of ``clk`` and ``aresetn``
within 13.020 ns of ``aclk``, both with ``set_max_delay -ignore_clock_latency``
and with no removal check. The timing views fold the clock tree into the
reset arcs and come out optimistic against flat timing at every corner, by
1.01 to 2.25 ns on ``rst_n`` and 1.06 to 2.38 ns on ``aresetn``, the larger
figure at the slow corner (read-back check of hand-off run HV14 on layout
TB30). The chip's constraints must therefore keep these two max-delay
bounds on the pins rather than time the resets by the views.
In scan mode both resets reach the registers through the synchronizers'
bypass and are timed as tester inputs (section 4).

4 Sample stream and pin timing
==============================

``smp_in_data`` carries the four antennas at 30.72 Msps, with
``smp_in_valid`` high in one ``clk`` cycle of every five. ``frame_strobe``
marks the valid that carries the first sample of each TDD period, which the
block counts as position 0. The output repeats the input three ``clk`` cycles
later, with no back-pressure.

The constraints give the port budgets below. Every input is driven by an
``sg13g2_buf_4`` and every output loaded with 10 fF. Clock uncertainty is
0.20 ns for setup and 0.05 ns for hold, with 5% derates early and late.

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 22 12

   * - Ports
     - Clock
     - ``func`` delay (ns)
     - ``shift`` delay (ns)
     - Direction
   * - ``smp_in_valid``, ``smp_in_data``
     - ``clk``
     - 0.0 to 2.6
     - 0.0 to 10.0
     - Input
   * - ``frame_strobe``
     - ``clk``
     - 0.0 to 3.0
     - 0.0 to 10.0
     - Input
   * - ``smp_out_valid``, ``smp_out_data``
     - ``clk``
     - 0.0 to 2.9
     - 0.0 to 10.0
     - Output
   * - ``s_axi_*`` inputs
     - ``aclk``
     - 0.0 to 5.9
     - 0.0 to 10.0
     - Input
   * - ``s_axi_*`` outputs, ``irq``
     - ``aclk``
     - 0.0 to 5.9
     - 0.0 to 10.0
     - Output
   * - ``scan_in``
     - ``clk``
     - 0.0 to 3.255
     - 0.0 to 10.0
     - Input
   * - ``scan_out``
     - ``clk``
     - 0.0 to 3.255
     - 0.0 to 10.0
     - Output
   * - ``rst_n``
     - ``clk``
     - 6.510 at most, to its synchronizers
     - 0.0 to 10.0
     - Input
   * - ``aresetn``
     - ``aclk``
     - 13.020 at most, to its synchronizer
     - 0.0 to 10.0
     - Input

In ``shift`` the period of both clocks is 40 ns. ``scan_en`` and
``scan_mode`` are held by case analysis, at 0 in ``func`` and at 1 in
``shift``, and have no budget. The delays count from
the mean arrival of the port's clock at the block's registers, not from the
clock pin, once the tree is built (``at_mean_arrival`` of the sign-off
command's SDC procedures). The clock's insertion delay of section 2.1 lies
between the pin and that reference, so a budget seen from the pins is later
by about the late insertion delay, 2.45 ns for ``clk`` and 2.58 ns for
``aclk`` at the slow corner. The timing views give the same requirements
against the clock pins, and are the model that the chip is timed with. At
the slow corner of the views of hand-off run HV14, for example,
``smp_in_valid`` needs up to 1.901 ns of hold, and ``smp_out_valid``
arrives up to 4.95 ns after ``clk`` at its pin at the largest load and
clock slew of its table.

5 Programming
=============

5.1 SSB position and NCO_FREQ
-----------------------------

The aggressor's SSB lies on the synchronization raster, which has a step of
1.44 MHz. Software takes the offset ``f`` of the SSB's raster position from
the carrier centre of the sample stream, positive above the centre, and
writes ``NCO_FREQ = round(-f / 30.72 MHz * 2^24) mod 2^24``. The step is
30.72 MHz / 2^24, about 1.83 Hz, so every raster position is reached exactly
when ``f`` is a multiple of 1.44 MHz. The table below gives the values for
the nearest raster positions.

=================  ============
SSB offset ``f``   ``NCO_FREQ``
=================  ============
0                  0x000000
+1.44 MHz          0xF40000
-1.44 MHz          0x0C0000
+2.88 MHz          0xE80000
+4.32 MHz          0xDC0000
=================  ============

After the shift the PSS occupies 127 subcarriers of 30 kHz around DC, about
plus and minus 1.9 MHz, inside the 7.68 Msps band of the decimator. An SSB
that is left off DC by one raster step is lost in the decimator's transition
band and in the correlation, so ``NCO_FREQ`` must match the raster position
that is searched. Software searches several raster positions one after
another, with one search each.

5.2 TDD period and window
-------------------------

``TDD_PERIOD`` holds the period length in input samples minus one, which is
0x012BFF for 2.5 ms, 0x0257FF for 5 ms and 0x04AFFF for 10 ms.
``WIN_START`` places the search window in the period, in input samples from
the strobe, and must be at least 64. It is chosen so that the window covers
the uplink part of the period in which a distant downlink can arrive. One bin
spans 1.04 us of delay, so 1,024 bins cover about 1.07 ms.

The capture window must end at least 1,024 input samples before the period
ends. For a period of ``P`` input samples the longest bin window is therefore
``floor((P - WIN_START - 4272) / 32)`` bins. With 1,024 bins, ``WIN_START``
can be at most 39,760 for 2.5 ms, 116,560 for 5 ms and 270,160 for 10 ms.

5.3 SSB period, SPACING and PHASE
---------------------------------

When the SSB period is longer than the TDD period, only one TDD period in
``SSB period / TDD period`` holds an SSB, and the block cannot know which.
``SPACING`` is set to that ratio (4 for a 20 ms SSB period and a 5 ms TDD
period, 1 when the SSB period is not longer than the TDD period). A search
then uses the TDD periods ``PHASE``, ``PHASE + SPACING`` and so on, counted
from the first period after START, and captures ``SPACING`` periods after
its last search period, so the capture sees an SSB whenever the search
periods did. Software steps ``PHASE`` from 0 to ``SPACING - 1`` over
successive searches until a search returns valid records, and then keeps
that ``PHASE`` for later searches as long as START is written at the same
point of the SSB period.

``PERIODS`` sets how many search periods are accumulated. More periods raise
the sensitivity. A search lasts about ``PHASE + PERIODS * SPACING + 1`` TDD
periods, for example 68 periods (340 ms) with 16 periods, ``SPACING`` 4 and
``PHASE`` 3.

5.4 Gain and threshold
----------------------

``GAIN.SHIFT`` scales the 18-bit beam samples to the 8-bit samples of the
correlator and is chosen from the expected input level. ``GAIN.ACC_SHIFT``
scales the per-period values ahead of accumulation. With many periods or
strong arrivals it is raised until ``STATUS.SATURATED`` and bit 29 of the
records stay clear. ``THRESHOLD`` is set above the accumulated noise level of
a bin, which grows with ``PERIODS``.

5.5 Search sequence
-------------------

A search is run in the steps below.

1. Read ``STATUS`` until it answers OKAY and ``BUSY`` is clear.
2. Write the configuration registers ``TDD_PERIOD`` to ``THRESHOLD``.
3. Write 1 to ``IRQ_ENABLE`` if the interrupt is used.
4. Write 1 to bit 0 of ``CTRL`` (START).
5. On ``irq``, or when ``STATUS.DONE`` is set, read the write pointer and
   search count from ``STATUS`` and the records of the search from
   ``RESULTS``.
6. Write 1 to bit 0 of ``IRQ_STATUS``.
7. If no record is valid, step ``PHASE`` or the raster position and start
   again.

A search can be stopped at any time with bit 1 of ``CTRL`` (ABORT), which
writes no records.

6 Pins
======

The pins of ``rim_top`` lie on the west, east and south edges, as listed
below from the final DEF of layout TB30. Every signal pin is a rectangle of
0.20 um by 0.72 um, on Metal3 at the west and east edges and on Metal2 at
the south edge, with its long side into the block.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 20 40

   * - Edge
     - Layer
     - Pitch (um)
     - Span (um)
     - Order
   * - West
     - Metal3
     - 0.96
     - y 1172.64 to 1295.52
     - From south to north, ``smp_in_valid``, then ``smp_in_data[0]`` to
       ``smp_in_data[127]``
   * - East
     - Metal3
     - 0.96
     - y 1172.64 to 1295.52
     - ``smp_out_valid`` and ``smp_out_data[127:0]`` at the y of their input
       twin, so each pass-through bit runs straight across
   * - South
     - Metal2
     - 2.52
     - x 1688.40 to 2073.96
     - From west to east, ``scan_in[15]`` down to ``scan_in[0]``, the write
       address, data, strobe and response channels, ``frame_strobe``,
       ``scan_mode``, ``rst_n``, ``clk``, then ``aclk``, ``aresetn``,
       ``scan_en``, ``irq``, the read address and data channels, and
       ``scan_out[0]`` to ``scan_out[15]``

``clk`` and ``aclk`` straddle the die's centre line (x 1888.56 um), at x
1887.48 um and 1890.00 um. Spans and positions are those of the pins'
centres. Within each channel the bits run in ascending order from west to
east. The order is the placement script's, not that of the
specification's port table.

7 Power
=======

7.1 Hook-up
-----------

The block has one supply, ``VDD`` at 1.2 V nominal, and ground ``VSS``. In
the final DEF of layout TB30 both are pins on TopMetal2 only, on horizontal
straps, 27 of ``VDD`` and 28 of ``VSS``, each 8.00 um wide, 90 um apart and
running from x 2.88 um to x 3774.24 um, that is across the core and 2.88 um
short of the west and east edges. The top ``VSS`` strap is centred at y
2453.78 um and the top ``VDD`` strap at y 2408.78 um, and both rails step
downwards at the same pitch to ``VDD`` at y 68.78 um and ``VSS`` at y
23.78 um, so the two rails alternate 45 um apart. On layout TB24 each rail had 28
straps, with ``VDD`` on top. Sign-off fed every strap as an ideal supply
(run TS15), so the chip's grid joins every strap of both rails, on
TopMetal2 at its west and east ends, since no layer lies above it. In the
GDS of hand-off run HV14 the 2.88 um margins hold no TopMetal2 shape of the
block (drawn, pin or fill), and the straps' drawn and pin shapes end at x
2.88 um and x 3774.24 um. The LEF's obstruction covers them, so a chip tool
that honours it cannot reach the straps' ends, and the joins must be drawn
by the chip's grid set-up. No other layer carries supply at the block's
boundary.

7.2 IR drop
-----------

The specification gives a static IR drop budget of 3% per rail from the
supply to any cell, split into 1.5% within a partition and 1.5% in the
top-level grid. Sign-off measures each level's drop with ideal supplies on
its own supply pins, at the typical corner and the workload's power. The
table below gives the figures.

========================================  ===========  ===========  =========
Drop                                      ``VDD``      ``VSS``      Run
========================================  ===========  ===========  =========
Top grid, from the TopMetal2 pins         0.141%       0.096%       TS15
Partition grid, from its TopMetal1 pins   0.092%       0.099%       F18
Sum, an upper bound for any cell          0.233%       0.195%       derived
Left of 3% for the chip's grid            2.767%       2.805%       derived
========================================  ===========  ===========  =========

In run TS15 the worst drops lay in the band, at hold cells at the west
edge on ``VDD`` and at the east edge on ``VSS``. The sum is a bound and
was not measured as one figure, since the top's worst drops lay at its own
cells in the band and not at the partition pins. The
specification's split assigns the whole 3% to the block, measured from its
pins, and leaves the chip's grid no share of its own. The last row is the
share that the block leaves unused, which the chip may take if it holds the
3% from its supply to every cell. The drop at the slow corner and the
current density in the straps were not measured.

8 Scan
======

The design has 16 scan chains, stitched by location after placement.
Chain ``i`` enters on ``scan_in[i]``, passes a segment of top-level
flip-flops and chain ``i mod 4`` of partition ``i div 4``, and leaves on
``scan_out[i]``. The ``aclk`` flip-flops form the head segment of chain 15.
On the final layouts TB30 and BG18 every chain holds 2,331 flip-flops, of
which 1,864 lie in the partition (measured through the final netlist of
each level by the shift simulation of run OC10). The shift simulation
passed through all 16 chains of the top on layout TB30 and the four of the
partition on layout BG18, with no mismatch (run OC10).

The scan pins are used as below.

================  ==========================================================
Pin               Use
================  ==========================================================
``scan_mode``     High for the whole scan test, low in functional mode.
                  Bypasses every reset synchronizer and holds every SRAM
                  disabled. Static, with no arc in either timing view.
``scan_en``       High while shifting. Drives every scan flop's ``SCE`` and
                  every clock gate's test enable through a buffer tree of at
                  most eight loads a net.
``scan_in``       Chain inputs, each into a buffer at the pin.
``scan_out``      Chain outputs, each from the last flop of its partition's
                  chain through a ``sg13g2_buf_8`` of its own in the top.
================  ==========================================================

Both clocks are driven at 25 MHz from one tester clock, and every port has a
budget of 10.0 ns of the 40 ns period in mode ``shift`` (section 4). In the
functional view of hand-off run HV14, ``scan_en`` has a setup of up to
13.4 ns against ``clk`` at the slow corner (14.6 ns in the views of run
HV13 on layout TB28), more than two periods, so it must settle before the
clocks run at speed. The timing views are written in mode
``func`` alone, and shift timing at chip level needs the netlist, parasitics
and ``shift`` constraints of section 12. Capture at the functional clock
rate is not part of either mode.

9 SRAMs, BIST and delay pins
============================

The block holds 26 single-port SRAMs of the PDK, 16 of
``RM_IHPSG13_1P_256x64_c2_bm_bist`` in the partitions and 10 of
``RM_IHPSG13_1P_256x32_c2_bm_bist`` in the spine. Each wrapper ties
``A_DLY`` to 1, as the macros' datasheet makes mandatory, and ties
``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM`` to 0. The
macros are single-port and have no ``B_`` port, so there is no ``B_DLY``.
No BIST or delay pin reaches the block's boundary, and the block has no
memory BIST of its own.

The SRAMs are held disabled in scan mode and so are covered neither by scan
nor by BIST. The peak-list SRAM can be read over AXI at ``RESULTS``. The
other SRAMs can be reached only through the function. A chip-level memory
test of the SRAMs is therefore not possible with the block as delivered.

10 Keep-outs and blockages
==========================

The hand-off LEF obstructs the whole outline, from 0 to 3777.12 um and
from 0 to 2468.34 um, on every metal layer from Metal1 to TopMetal2 (run
HV14, on layout TB30). The chip routes nothing over the block and
reaches it only at its pins and supply straps. The block's rows, and so
its cells and partitions, lie inside its core, 2.88 um from the west and
east edges and 3.78 um from the south and north edges (final DEF of
layout TB30). No halo round the block is specified, and the chip's n-well
spacing and fill rules across the block's edge were
not checked at chip level.

The GDS holds the block's metal fill, on TopMetal1 and TopMetal2 as well,
and the chip must add no fill over the outline. The sign-off command
checks no metal density, and it takes the SRAMs, and at the top the
partitions, as black boxes in DRC and LVS (runs F18 and TS15). The chip's
density and DRC runs must therefore cover the block's GDS as well.

11 Antenna
==========

Sign-off's antenna check found no net that breaks an antenna rule at either
level (runs F18 and TS15, on layouts BG18 and TB30). The top of layout TB30
holds 743 diodes (``sg13g2_antennanp``), 736 at the partitions' inputs and
beside the gates that their outputs drive, and 7 from the router's repair.
Each partition holds six more, from the router's repair (final DEFs of
layouts TB30 and BG18). The project's stricter antenna check
(``make antenna-rim_top``), a stricter form of the PDK's antenna deck, holds every
net to the limit without a diode on the layers below the one that joins its
diode. It found no marker in any of its 31 rules on the final GDS of TB30
(run AN10). Its run on the partition alone (``make antenna-rim_beam``) was
not made on BG18. The hand-off LEF of run HV14 carries the
antenna figures of the block's pins, a gate area on 212 pins and a
diffusion area on 191, with the partial metal and cut areas of the wiring
inside. The diffusion areas are those of the 187 outputs and of
``s_axi_araddr[2]``, ``[3]``, ``[4]`` and ``[6]``, whose nets each carry a
diode of the router's repair. The chip's antenna check judges a net into
the block by these figures. Every input that the design reads meets a
buffer at the pin, except ``clk``, which meets an inverter, ``scan_mode``,
which drives three gates, ``scan_en``, which drives seven cells (an
inverter, two buffers and the scan enables of four flip-flops), and
``s_axi_rready``, which meets an ``sg13g2_dlygate4sd2_1`` of the hold
repair (final DEF of layout TB30). A chip net into the block therefore
sees the gate area of one cell, of three at ``scan_mode`` or of seven at
``scan_en``. The final netlist leaves the diodes out (section 12).

12 Hand-off views
=================

The views below are built by ``make handoff`` for each of ``rim_top`` and
``rim_beam``, into ``build/handoff/LEVEL`` with a list of their SHA-256
sums. The top's netlist and parasitics hold the top alone and name each
partition as an instance of ``rim_beam``, whose own netlist and
parasitics complete them. What each view leaves out is given with it. The
contents were read from the top's hand-off of run HV14, whose parasitics
are copies of the sign-off command's extraction of layout TB30. The
top's read-back passed with no fault and six open figures, the two reset
arcs at each corner (section 3). The partition's views were checked only
by the hand-off's read-back, which passed with no open figure, the worst
6.3 ps off at the slow corner (run HV14). The GDS of each level in HV14
was written by the build of commit 40d6535 and has the SHA-256 sum that
sign-off runs TS15 and F18 recorded for it.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - View
     - Content
     - Leaves out
   * - GDS
     - Full layout, with the standard cells, the SRAMs and the partitions
       merged in, fill cells and metal fill.
     - Seal ring, pads and bumps. Metal density was not checked, and DRC
       and LVS took the SRAMs and partitions as black boxes.
   * - LEF
     - Outline, 412 signal pins, the two supply pins on TopMetal2,
       obstructions over the whole outline on every metal layer, and the
       pins' antenna figures.
     - The block's inside, and any pin access other than the pin shapes.
   * - Liberty, per corner
     - Timing model of the slow, typ and fast corners in mode ``func``,
       with setup and hold arcs, clock-to-output arcs, clock insertion
       delay, minimum period and pulse width.
     - Power (no internal or leakage power) and mode ``shift``. No arc
       reaches ``scan_mode`` or the 13 AXI inputs that the design leaves
       unread (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``,
       ``s_axi_wdata[31:24]`` and ``s_axi_wstrb[3]``). Each reset has a
       setup arc alone, which folds the clock tree in (section 3). An
       input's setup arcs hold every other input at its largest tabulated
       slew, and keep the port wire's delay at its zero-slew value, so a
       slowly driven input reads optimistic, by up to 39 ps at
       ``s_axi_araddr[4]`` at the slow corner (run HV10, on layout TB24).
       This figure was not measured again on the later layouts.
   * - Netlist
     - Gate-level Verilog after routing, with the scan chains stitched and
       the partitions as instances of ``rim_beam``.
     - Supply connections, fill cells and the antenna diodes, which the
       layout and the parasitics hold.
   * - SPEF, per corner
     - Sign-off's extraction of the routed design, coupling capacitance
       above 0.1 fF kept, with the capacitance unit scaled by 1.12 at slow,
       1 at typ and 0.88 at fast.
     - The partitions' nets, which the partition's SPEF holds. Resistance is
       not scaled by corner. The project sets no crosstalk limit.
   * - SDC, per mode
     - The block's constraints of ``func`` and ``shift``.
     - The sign-off command's SDC procedures, which the files source
       (``/opt/signoff/sdc.tcl``) for the port budgets of section 4, and any
       clock latency or skew at chip level.
