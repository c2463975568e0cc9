.. ============================================================================
.. rim_beam_cts_trial.rst
.. Trial of the clock tree and the hold repair hook
.. ============================================================================

==================================
Run C1: clock tree and hold trial
==================================

Run C1 built the clock tree on a placement made with the settings of
commit d0cbd36 and the RTL of run P13, whose placed timing equalled run
P13's, and ran the hold repair hook, to see the delay cells released for
hold repair alone. It ran the flow's ``do-cts`` step by hand in
``build/closure/cts``, on a copy of ``3_place.odb`` and ``3_place.sdc``
(``PRE_CTS_TCL`` region release, ``SKIP_CTS_REPAIR_TIMING = 1``,
``POST_CTS_TCL`` hold repair). No make target runs this step yet.

A first attempt built no tree: the floorplan had marked the ``clk`` net
``dont_touch`` with the other nets into SRAM inputs, the tree builder left
such a net as it was, and the clock reached 7,849 sinks with slews of
33 ns. The floorplan now marks only the nets that a pin register drives. The second attempt built the tree and
repaired as below, read from the step's log and its final report, which
time both corners in one session.

=======================================  ==========================
Figure                                   C1
=======================================  ==========================
Clock latency                            0.87 to 1.76 ns
Clock skew, as the tree builder reports  0.886 ns
Largest clock slew at a register         0.103 ns
Setup worst slack after repair           +0.23 ns
Hold endpoints found, first pass         354
Hold buffers inserted                    381
Delay cells in the database              87 dlygate4sd1, 70 dlygate4sd2
Nets released from dont_touch            364
=======================================  ==========================

Not checked: hold slack after the repair at each corner alone, routing,
sign-off, and the skew of 0.886 ns, which the tree builder reports over the
SRAM clock pins and the gated registers and which later runs must bring down
or explain.
