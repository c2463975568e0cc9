.. ============================================================================
.. rim_beam_place_repair.rst
.. Setup repair of the placement and the mask fanout
.. ============================================================================

=================================
rim_beam placement setup repair
=================================

Run P11 removed the collection register of the magnitude unit (working tree
on commit 0b3692e), run P12 added the setup repair ahead of legalisation, and
run P13 is commits b574637 and 3601b2a, with four mask pins on each mask
register. Each ran by ``make place-rim_beam``.

Failing paths
=============

Run P11 failed only on the recovery of ``rst_n``, at -2.132 ns into
``memory_req`` and ``memory_write`` of reference 2. The reset net ran through
29 buffers, five of them in a row with 3 fF loads, and zig-zagged through
three channels. Run P12 met setup with +0.537 ns but reported nine mask
registers with a fanout of 9 against the limit of 8, each driving eight
``A_BM`` pins and its own scan input.

Diagnosis and fix
=================

Timed placement strings buffers along a long net, and the stock placement
step repairs slew and load alone, so such strings stayed until the tree was
built. ``place_repair.tcl`` runs a setup repair between the resizer and
legalisation, which took the strings out and resized the rest (P12
removed 1,252 buffers and inserted 910). Once the chains are stitched, a scan
output takes the place of the scan input that each register now drives, so
each mask register drives four mask pins, a fanout of five.

===  =========  =========  ========  =========
Run  Setup WNS  Setup TNS  Hold WNS  Cell area
===  =========  =========  ========  =========
P11  -2.132     -19.456    -0.693    864,932
P12  +0.537     0.000      -0.693    862,629
P13  +0.560     0.000      -0.695    866,211
===  =========  =========  ========  =========

Times are in ns and cell areas are placed standard-cell area in um2. The
recovery of ``rst_n`` is the worst path after P13 as well, at +0.25 to
+0.56 ns. It depends on how the repair buffers a net of 666 reset
pins across the die (P14), so it is the first path to watch in later runs. Not
checked: routing and the clock tree.
