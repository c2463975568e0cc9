.. ============================================================================
.. rim_top_placed_setup.rst
.. Placed setup closure and unclocked endpoints of rim_top
.. ============================================================================

=============================
rim_top placed setup closure
=============================

These runs closed the placed func setup of ``rim_top`` on ``clk`` and
``aclk`` at the slow corner and removed the unclocked endpoints. Every run
was ``make BUILD=build/topclose FLOW_THREADS=4 -o views-rim_beam
place-rim_top timing-rim_top`` on four pinned cores, with the partition
views of run P14 as ``views-rim_beam`` had written them. The figures are
those that ``timing-rim_top`` reports, with the partition views loaded.
Runs E1 to E3 were copies of the tree under ``build/topclose`` with the
RTL, constraints or settings of another commit, to separate the causes.

Failing paths and unclocked endpoints
=====================================

Run T3 repeated run T2 at commit d0795bf, and run E1 repeated it again in a
copy of that commit with the same figures. Six ``clk`` endpoints failed,
worst at -0.336 ns from ``u_core_access.result_wait`` through the read
multiplexer to ``acc_rdata``. The path held an AND gate driving 0.28 pF and
a NAND4 driving 0.09 pF with a 1.6 ns slew, and the read multiplexer took
``acc_addr`` straight from the ``aclk`` register (-0.17 ns).

The eight unclocked endpoints were the ``rst_n`` and ``aresetn`` inputs of
the scan bypass multiplexers of ``rim_reset_ctrl`` (six on ``rst_n``, the
four partition synchronizers, the core synchronizer and ``core_srst``, and
two on ``aresetn``). The bounds ``set_max_delay -from [get_ports rst_n]``
and its ``aresetn`` twin had no end, so they also ended at these inputs,
which ``set_case_analysis 0`` on ``scan_mode`` cuts in func mode, and left
them as path ends without a clock.

Later runs failed on other paths of the same kind, each with weak gates on
long nets: the NCO sums of the frequency shift (-0.583 ns in run T4), the
hypothesis sums and the sequencing of the identity test (-0.327 ns in run
T7), the capture buffer strobe decoded from ``read_select`` (-0.284 ns in
run T8), the decimator output into the beamformer butterflies (-0.232 ns in
run T8) and a partition's ``sts_busy_cycles`` into the core access read
(-0.331 ns in run T9, a 0.185 pF partition output with no buffer).

Diagnosis and fix
=================

The top's ``config.mk`` did not run the shared placement setup repair
(``POST_RESIZE_TCL = place_repair.tcl``) that ``rim_beam`` runs, so the
placed timing read the netlist before any setup repair. With the repair,
and with ``region_adopt.tcl`` for the buffers that it adds in the
pass-through regions, setup was met in run T10. Run E3 put the same two
settings under the RTL and constraints of commit d0795bf and met setup as
well (+0.305 ns), so the missing repair was the main cause of run T3's
failures. Run E2 repeated run T10 at the original placement density of
0.60, with the same result, and 0.60 was kept.

Each named path was also given a register stage in the RTL (commit
c100c34), so that no single-cycle path crosses the die through logic:

======================================  =================================================
Path                                    Register stage
======================================  =================================================
AXI request into the core access        ``acc_req`` and ``acc_addr`` taken into ``clk``
                                        before any decode, read select one-hot in a
                                        register
Capture read multiplexer                Selected word registered in ``rim_capture``,
                                        FFT load offsets one cycle later
FFT partial products                    Operands registered one phase ahead
NCO sums                                High and low parts summed a cycle apart,
                                        antenna operand registered in slots 1 to 4
Hypothesis sums                         Addend picked a cycle ahead
Decimator into beamformer               Fourth antenna registered with the other three
Capture strobes of the identity test    One-hot buffer select in a register
======================================  =================================================

The reset bounds now end at their clock (``-to [get_clocks clk]`` and
``-to [get_clocks aclk]``), so they end at the synchronizer clears alone,
which are timed as recovery checks. A first attempt with
``-to [all_registers -async_pins]`` (run T4) made the clears themselves
unclocked path ends (12 endpoints). With the clock as the end, run T5 left
three unclocked ends, ``aresetn`` to ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready``. Synthesis had merged the scan bypass of ``axi_srst`` into
the ready logic as NAND terms that the case analysis does not cut. The
readies no longer take ``axi_srst``, because ``accept_enable`` is cleared
by ``axi_rst_n`` at once and is low whenever ``axi_srst`` is set. Run T6
had no unclocked endpoint, and neither had any later run.

The top bench passed every run after each change
(``python3 tb/run_bench.py top --work build/topclose/bench``). A bench run
with the read index of the PSS bins moved by one failed 10 of 11 runs on
result words, so the bench sees that path.

Figures
=======

====  ========  ===========  =========  =========  ========  =========  ==========
Run   Commit    Clk WNS      Clk TNS    Aclk WNS   Hold WNS  Unclocked  Cell area
====  ========  ===========  =========  =========  ========  =========  ==========
T3    d0795bf   -0.336       -1.286     +3.035     -0.490    8          989,093
T4    d0795bf*  -0.583       -2.391     +3.128     -0.450    12         not kept
T5    d0795bf*  +0.160       0.000      +2.729     -0.386    3          not kept
T6    d0795bf*  -0.148       -0.148     +1.870     -0.539    0          not kept
T7    d0795bf*  -0.327       -2.504     +2.749     -0.492    0          not kept
T8    d0795bf*  -0.284       -0.700     +1.816     -0.430    0          not kept
T9    c100c34*  -0.331       -0.376     +1.235     -0.358    0          not kept
T10   c100c34*  +0.353       0.000      +1.954     -0.386    0          738,566
E3    d0795bf*  +0.305       0.000      +2.303     -0.467    8          987,636
E2    c100c34*  +0.327       0.000      +2.684     -0.459    0          737,661
T11   1e5fa93   +0.327       0.000      +2.684     -0.459    0          737,661
T12   91851b6   +0.322       0.000      +2.678     -0.455    0          740,644
E4    5322c19   +0.336       0.000      +3.257     -0.484    0          739,824
====  ========  ===========  =========  =========  ========  =========  ==========

Times are in ns. A positive WNS is the worst slack where no endpoint fails.
Cell area is the placed standard-cell area in um2, the design area less the
four partitions and ten SRAMs. It was not kept for runs whose database a
later run replaced. A commit marked with * is the one under a working tree
that held the change named above. Runs T8 to T10 and E3 used a placement
density of 0.75, all others 0.60. From run T9 on, and in runs E2 and E3,
the working tree's ``config.mk`` also stitched the scan chains after global
placement (``POST_GLOBAL_PLACE_TCL``), a change of the scan work that these
commits do not contain. Run E4 placed commit 5322c19 without that hook and
was timed by the placement's own report, which lacks the partition views
(16,084 ``clk`` endpoints).

In run T12 the worst ``clk`` slack is at the SRAM read registers (+0.322
ns), 16,393 ``clk`` and 600 ``aclk`` endpoints are timed, and hold fails on
28 SRAM data inputs by up to 0.455 ns, which hold repair behind the tree is
to mend. The top floorplan rules all passed on run T11
(``check-top-floorplan-rim_top``), the pass-through stages included.

Equivalence and reset simulation
================================

The placed netlist of run E4 is equivalent to the RTL (the top's
equivalence check in the copy, PASS). The same check on the placed netlist
of run T12 failed at ``u_beam0.scan_in[3]``, which the stitched chain drives
and the RTL ties low, so the equivalence settings do not yet cover the
chains that the working tree's stitching hook inserts. The four-state reset
simulation of the top passed its four runs and caught its bad case in all
four (``tools/reset_sim/run_reset_sim.py --design rim_top``).

Not checked
===========

The clock tree, routing and hold repair were not run. The early sign-off
run on the placed DEF of run T11 (``signoff run signoff/rim_top.toml
--early``) passed lock, exceptions and constrained and failed sdc, because
the stitched chains make ``scan_in`` drive flops and the limits give the
scan ports a budget in shift mode only. Without the func delays on the scan
ports the constrained check fails instead, so the SDC keeps them and the
item stays open. The placed timing varied by about 0.5 ns between runs whose
changes lay elsewhere, so a margin of 0.3 ns at placement is no promise for
the routed layout.
