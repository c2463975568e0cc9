.. ============================================================================
.. rim_top_area.rst
.. PSS bins in the capture buffer and the top outline
.. ============================================================================

=========================
rim_top area and outline
=========================

The identity test kept the 127 PSS bins ``Yp[m]`` of a candidate in a ring
of 4,064 flops. The PSS half of the candidate's own capture buffer is free
once the FFT has loaded it, so the bins now live there (commit c100c34).
The figures below come from run T3 (commit d0795bf) and run T12 (commit
91851b6), whose timing is recorded with the placed setup closure.

Change
======

While the identity test loads the bins, each store read is written into
word ``m`` of the capture buffer that the candidate owns, at the cycle its
data leaves the store's read register. The write goes through the FFT's
capture port registers, which the identity test drives while the FFT is
idle, and a one-hot buffer select register in ``rim_capture`` picks the
buffer. Before the products start, a fetch state reads ``Yp[0]`` and
``Yp[1]`` back, and each slot then reads ``Yp[m + 2]``, which arrives at the
turn that takes it into the smoothing window, five cycles after its request.
The detection takes six cycles more per candidate. The top bench passed all
runs, and a copy with the read index moved by one failed 10 of 11 on result
words.

Figures
=======

==========================================  ================  ================
Figure                                      Run T3            Run T12
==========================================  ================  ================
Top cells after synthesis                   34,368            30,164
Flops after synthesis                       11,246            7,473
Standard-cell area after synthesis (um2)    768,446           580,479
Placed standard-cell area (um2)             989,093           740,644
Spine width (um)                            725.28            543.36
Die (um)                                    3,845.28 x        3,663.36 x
                                            2,381.40          2,381.40
Die area (mm2)                              9.157             8.724
Aspect, width to height                     1.615             1.538
Band use, spine use                         58.7%, 66.4%      59.5%, 71.3%
==========================================  ================  ================

The ring took 4,064 flops. The register stages of the timing work added
291, so the top has 3,773 flops fewer. The cell counts are from
``flow/common/cell_count.py`` (``build/topclose/flow/cellcount_rim_top.txt``),
the outline from ``outline.tcl`` in the floorplan, which sizes the spine from
the measured cell area with every flop at its scan twin's area
(``floorplan_outline.txt``).

Clock gates
===========

Every register group of the AXI slave and the core access that loads under
an enable is now clocked through ``rim_clock_gate``: the write address, the
write data and strobes, the eight configuration words, the read data with
the read response, and the core access address in the AXI slave, and the
read data and the result address in the core access, 14 gates in all.
Synthesis had inferred no gate in either block. A gate (30.8 um2) replaces a
hold multiplexer per bit (18.1 um2 for ``sg13g2_mux2_1``), and every gated
group has seven bits or more. The single-bit enables (the channel flags,
``irq_enable_done``, ``ack_seen``) keep their multiplexers, because a gate
with its enable logic costs more than one multiplexer. The saving was not
measured apart from the other changes.

Open
====

The die is still over its 7 mm2 limit (``check-outline-rim_top`` fails).
The four partitions alone take 6.89 mm2 and a band of 143.6 um, so no top
spine reaches 7 mm2 until the partition outline shrinks. The specification's
description of the capture buffers names the PSS and SSS symbols alone, and
does not yet say that the PSS half holds the bins afterwards.
