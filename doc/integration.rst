.. ============================================================================
.. integration.rst
.. Palembango-RIM clocks, resets, programming and hand-off views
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

2 Clocks
========

``clk`` runs at 153.6 MHz (6.510 ns), five times the input sample rate.
``aclk`` must be ``clk`` divided by two outside the block, with its rising
edges on every second rising edge of ``clk`` at the pins. The block has no
divider, no clock multiplexer and no synchronizer between the two domains,
because every crossing is timed as a synchronous path. Both clocks are
defined on their ports with waveforms starting at 0, as below.

::

    create_clock -name clk  -period 6.510  -waveform {0 3.255} [get_ports clk]
    create_clock -name aclk -period 13.020 -waveform {0 6.510} [get_ports aclk]

The timing views assume that the two edges coincide at the pins. They hold
no margin for skew between ``clk`` and ``aclk`` at the pins beyond the clock
uncertainty (0.05 ns for hold and 0.2 ns for setup), and the skew that the
integrator may allow is not yet specified.

In scan shift both clocks are driven by the same 25 MHz tester clock.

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
running search.

4 Sample stream and pin timing
==============================

``smp_in_data`` carries the four antennas at 30.72 Msps, with
``smp_in_valid`` high in one ``clk`` cycle of every five. ``frame_strobe``
marks the valid that carries the first sample of each TDD period, which the
block counts as position 0. The output repeats the input three ``clk`` cycles
later, with no back-pressure.

The timing views expect the external delays below. Every port is driven by
an ``sg13g2_buf_4`` and loaded with 10 fF in the views.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - External delay (ns)
     - Direction
   * - ``smp_in_valid``, ``smp_in_data``
     - ``clk``
     - 0.0 to 2.6
     - Input
   * - ``frame_strobe``
     - ``clk``
     - 0.0 to 3.0
     - Input
   * - ``smp_out_valid``, ``smp_out_data``
     - ``clk``
     - 0.0 to 2.9
     - Output
   * - ``s_axi_*`` inputs
     - ``aclk``
     - 0.0 to 5.9
     - Input
   * - ``s_axi_*`` outputs, ``irq``
     - ``aclk``
     - 0.0 to 5.9
     - Output
   * - Every port, scan shift
     - Both
     - 0.0 to 10.0
     - Both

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

The pins of ``rim_top`` lie on the die edges given in the specification
section *Floorplan*. Along each edge the ports follow the order of the
specification's port table, and the bits of a bus are in ascending order
from south to north on the west and east edges and from west to east on the
south edge, so ``smp_out_data`` leaves in the same bit order as ``smp_in_data``
enters. ``clk`` and ``aclk`` lie next to each other at the
south end of the spine, so that both trees start from the same point.

Supply connects to the top-level grid, whose top layer is TopMetal2. Signal
pins are on Metal1 to Metal5.

7 Scan
======

The design has 16 scan chains. ``scan_mode`` is held high for the whole scan
test and ``scan_en`` is high while shifting. Both clocks are driven at
25 MHz from one tester clock. In scan mode every reset synchronizer is
bypassed, so ``rst_n`` and ``aresetn`` reach the registers directly from the
pins, and every SRAM is held disabled. The SRAMs are therefore not covered by
scan, and their built-in self-test ports are tied off. Chain ``i`` enters on
``scan_in[i]``, passes a segment of top-level flip-flops and chain
``i mod 4`` of partition ``i div 4``, and leaves on ``scan_out[i]``. The
chain lengths are known once the chains have been stitched.

The timing views have two modes, ``func`` and ``shift``. Capture at the
functional clock rate is not part of the views.

8 Hand-off views
================

The views below are built by ``make handoff`` from the repository, for each
of ``rim_top`` and ``rim_beam``, into ``build/handoff/LEVEL`` with a list of
their SHA-256 sums. The top's netlist and SPEF hold the top alone and name
each partition as an instance of ``rim_beam``, whose own netlist and SPEF
complete them. The SDC files source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for the port budgets, so a system that reads them
needs that file or the budgets written out.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Full layout, with the standard cells and SRAMs merged in and the
       partitions placed in the top.
   * - LEF
     - Abstract with the outline, pins, obstructions on the routing layers
       and supply pins.
   * - Liberty
     - Timing and power model, one file per timing corner of the sign-off.
   * - Netlist
     - Gate-level Verilog after routing, with the scan chains stitched.
   * - SPEF
     - Parasitics of the routed design from the flow's own extraction, one
       file at nominal RC. Sign-off scales its capacitance by 1.12 at the
       slow corner and 0.88 at the fast one.
   * - SDC
     - Constraints, one file per mode (``func`` and ``shift``).
