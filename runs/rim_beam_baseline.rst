.. ============================================================================
.. rim_beam_baseline.rst
.. Placement of rim_beam at 29 lag engines, before closure
.. ============================================================================

=========================================
Run P2: rim_beam placement at 29 engines
=========================================

Run P2 placed rim_beam as the tree stood at commit e9a99de, with
``LAG_ENGINES`` at 29, by ``make place-rim_beam`` (``FLOW_THREADS=6``). The
figures come from ``build/flow/rim_beam/timing_place_func.json`` at the slow
corner, with scan flops, 5% derates and 0.2 ns setup uncertainty, and wires
estimated from the placement.

Failing paths
=============

Setup failed at 72 endpoints in five groups, found by listing every failing
endpoint by start and end register.

=========================================================  =========  =====  ======================================
Group                                                      Worst ns   Ends   Cause
=========================================================  =========  =====  ======================================
``staged_lane`` to ``memory_wmask``                        -2.040     13     192 mask registers behind one register
``A_DOUT`` to the read-data registers of reference 0       -1.125     34     a buffer on each read net, 180 um away
``tag_reference`` to ``value`` in the rank                 -0.785     1      one select across three SRAM channels
``rst_n`` to ``memory_write`` (recovery)                   -0.364     1      22 buffers on the reset net
``staged_lane`` to ``memory_wdata``                        -0.139     23     the same lane select
=========================================================  =========  =====  ======================================

The mask and data registers of the accumulators were placed up to 300 um
from their SRAM pins, below other SRAMs of the column, and the report showed
max-slew faults of up to 2.0 ns against 0.6 ns at ``A_BM``, ``A_WEN`` and
``A_DIN``. Hold failed by up to 0.659 ns at the SRAM inputs, which hold repair
behind the tree is meant to close.

Diagnosis
=========

The platform's Liberty of the 256x64 SRAM limits ``A_DOUT`` to
``"6.4e-14"`` pF, where the kit's own file gives 0.064 pF. No wire meets that
limit, so timed placement and repair put a buffer on every read net (the
repair reported the limit still unmet at 256 drivers), and the placer moved
it away from the fixed read register.

The slew faults stayed for three reasons. The registers and the buffers of
timed placement that drive the SRAM inputs stood far from the pins, so the
estimated wires ran round the SRAM column. The channels were covered by a
40% partial blockage, which the legaliser treats as closed (later runs
failed DPL-0036 with every cell of a region under such a blockage), so no
repair buffer could stand along those wires. And the cells' own slew limit
is 2.5 ns, so the repair left long nets elsewhere unbuffered.

=====================  ============
Figure                 Value
=====================  ============
Setup WNS              -2.040 ns
Setup TNS              -38.206 ns
Hold WNS               -0.659 ns
Die                    1366.08 um x 1368.36 um
Standard-cell area     941,485 um2
=====================  ============

Not checked: routing, the clock tree and sign-off.
