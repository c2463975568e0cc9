.. ============================================================================
.. rim_beam_area_classes.rst
.. Run AC1, rim_beam standard-cell area by class
.. ============================================================================

===================================================
Run AC1: rim_beam standard-cell area by class
===================================================

1. Run
======

The final layout of rim_beam from run F4 (commit e550228) holds 895,782 um2
of standard cells at 68.41% utilization against the 62% target, as given in
"Run U1: areas and utilization, both levels". Run AC1
divides that area into classes of cells so that each class can be weighed
for recovery.

The run read the frozen copy of F4's layout and its sign-off extraction,
never the live build folder. It was made with::

    make -f Makefile -f flow/area.mk area-classes-rim_beam \
        AREA_BUILD=build/area_h \
        AREA_LAYOUT=/var/cache/palembango/snap_f4ts3/rim_beam \
        AREA_PARASITICS=/var/cache/palembango/snap_f4ts3/rim_beam/signoff_parasitics

It took 9.4 s in all. The place-and-route tool ran four times at 4 threads
(0.5 s for the cell list, 1.2 s, 0.8 s and 1.7 s for the three timing
runs), and its results are in ``build/area_h/rim_beam``. The standard-cell
area comes from ``flow/common/utilization.py`` on the same DEF and LEFs,
and ``flow/common/area_classes.py`` fails unless its classes hold every
cell and sum to that area within 0.1 um2. The run printed::

    total                                      49609     895782.0
    area_classes: PASS, 49609 cells and 895782.0 um2 in 11 classes match utilization

2. Class rules
==============

Each cell takes the first class in the table below whose rule it meets,
so no cell lands in two classes. Fill cells are left out, as in run U1.

====  ===============================  ==================================================================
Step  Class                            Rule
====  ===============================  ==================================================================
1     Antenna diodes                   master ``sg13g2_antennanp``
2     Tie cells                        masters ``sg13g2_tiehi`` and ``sg13g2_tielo``
3     Flops                            masters ``sg13g2_sdf*`` (scan) and ``sg13g2_df*`` (non-scan)
4     Scan port buffers and lockups    latches, the scan stitch's ``scan_in_buffer_N`` and
                                       ``scan_out_buffer_N``, and any buffer or inverter fed by
                                       ``scan_en``, ``scan_mode`` or a scan input alone, or feeding a
                                       scan output alone
5     Clock gates                      masters ``sg13g2_lgcp`` and ``sg13g2_slgcp``
6     Clock-tree buffers and           buffers and inverters reached from port ``clk`` through buffers,
      inverters                        inverters and clock gates
7     Hold repair, SRAM inputs         hold cells (name ``holdN`` or a delay-cell master) in the chain
                                       of buffers and delay cells directly in front of an SRAM input
8     Hold repair, other endpoints     every other hold cell
9     Setup and design repair          buffers and inverters named ``rebufferN``, ``splitN``,
      buffers                          ``load_slewN``, ``max_capN``, ``max_lengthN``, ``fanoutN``,
                                       ``wireN``, ``inputN`` or ``outputN``
10    Logic                            every other cell that is not a buffer or inverter, and the
                                       buffers and inverters named by synthesis (``_N_``) or by the
                                       setup repair's remapping (``remapN``)
11    Rest                             anything left
====  ===============================  ==================================================================

A flop belongs to the unit that its instance name starts with, and to the
first two levels where the first is a generate block (``g_group[0].u_group``).
The netlist is flat below the partition, so a logic cell is given the unit
that most of its loads belong to. The vote runs back from the flops and
SRAMs through the logic, and cells whose loads carry no unit take the
unit of most of their drivers. This is an attribution and not the RTL
hierarchy. Every clock-tree cell found this way carries the tree builder's
``clkbuf`` prefix, and no ``clkbuf`` cell lies off the tree.

3. Results
==========

The table below gives each class of run AC1 with the area that could be
recovered without a change of function. Every recoverable figure is an
estimate, and its basis is given in the sections that follow.

===============================  ======  ===========  ======  ==============  ===========================================
Class                            Cells   Area (um2)   Share   Recoverable     Measure
                                                              (um2, est.)
===============================  ======  ===========  ======  ==============  ===========================================
Antenna diodes                   4       21.8         0.00%   0               none
Tie cells                        1,553   11,271.1     1.26%   2,700           share ties up to the fanout limit of 8
Flops                            7,456   473,761.6    52.89%  0               none without a change of function
Scan port buffers and lockups    1,578   10,574.3     1.18%   2,950           rebuild the ``scan_en`` tree at fanout 8
Clock gates                      389     11,998.6     1.34%   not estimated
Clock-tree buffers and           2,446   27,214.2     3.04%   not estimated
inverters
Hold repair, SRAM inputs         1,080   14,152.3     1.58%   13,990          plan an earlier clock at the SRAMs
Hold repair, other endpoints     1,054   7,860.0      0.88%   not estimated
Setup and design repair buffers  3,694   27,263.2     3.04%   390             shorten chains of three or more buffers
Logic                            30,355  311,664.9    34.79%  270             downsize logic with 1 ns of slack or more
Rest                             0       0.0          0.00%   0
Total                            49,609  895,782.0    100%    20,300
===============================  ======  ===========  ======  ==============  ===========================================

Every flop is a scan flop. Synthesis maps 7,412 of them to
``sg13g2_dfrbpq_1`` (48.99 um2), and the scan swap after the floorplan
gives ``sg13g2_sdfrbpq_1`` (63.50 um2), so scan costs about 108,000 um2 of
the flop area. That is a change of the test function and is not counted as
recoverable. The scan class is almost all of the ``scan_en`` buffer tree
(1,565 cells, 10,462 um2), and the layout holds no lockup latches.

The units hold the flops and logic below. The logic figures follow the
vote of section 2.

=====================  ======  ===========  ======  ===========
Unit                   Flops   Area (um2)   Logic   Area (um2)
=====================  ======  ===========  ======  ===========
g_group[0].u_group     832     52,882.5     5,477   58,030.0
g_group[1].u_group     832     52,862.5     5,230   55,634.9
g_group[2].u_group     832     52,860.7     5,309   56,284.5
g_group[3].u_group     514     32,664.6     3,202   34,145.2
u_magnitude            1,961   124,538.6    5,059   51,175.2
u_accumulate           578     36,712.6     1,346   12,706.2
u_history              572     36,324.3     660     6,225.2
u_maxhold              436     27,705.9     1,637   14,863.6
u_rank                 491     31,214.9     1,234   11,205.7
u_control              144     9,144.6      197     2,075.7
u_broadcast            136     8,683.7      548     4,846.3
u_input                128     8,166.6      430     4,267.5
no unit                0       0.0          26      205.0
=====================  ======  ===========  ======  ===========

4. Hold at the SRAM inputs
==========================

The four SRAMs (``RM_IHPSG13_1P_256x64_c2_bm_bist``) have 556 signal inputs
that are not tied, and 1,080 hold cells stand in the chains in front of
them (630 ``dlygate4sd3``, 61 ``dlygate4sd2``, 18 ``dlygate4sd1`` and 371
buffers). The table below gives the hold cells per pin and the hold
requirement. The Liberty range is the whole hold table of the SRAM's fast
Liberty (``..._fast_1p32V_m55C.lib``). The timed figures are the library
hold time that the timer applied at the layout's slews, at the fast corner
and, for comparison, at the slow one. A hold cell that feeds several pins
counts at each of them.

=======  ====  ==========  ========  ========  ================  ============  ============
Input    Pins  Hold cells  Mean per  Most per  Fast Liberty      Timed, fast   Timed, slow
               on pins     pin       pin       hold (ns)         (ns)          (ns)
=======  ====  ==========  ========  ========  ================  ============  ============
A_ADDR   32    87          2.72      4         -0.011 to 0.642   0.30 to 0.33  0.74 to 0.82
A_DIN    256   759         2.96      6         0.075 to 0.479    0.37 to 0.40  0.93 to 1.02
A_BM     256   905         3.54      8         0.075 to 0.479    0.34 to 0.40  0.87 to 1.02
A_WEN    4     4           1.00      1         -0.136 to 0.482   0.14 to 0.15  0.28 to 0.30
A_MEN    4     3           0.75      1         -0.136 to 0.482   0.14 to 0.17  0.33 to 0.38
A_REN    4     4           1.00      1         -0.124 to 0.493   0.18 to 0.19  0.39 to 0.41
=======  ====  ==========  ========  ========  ================  ============  ============

The slow corner binds. There the SRAM's hold time is near 1 ns, and the
delay cells on the worst path into a pin add up to 1.51 ns against 0.64 ns
at the fast corner.

The SRAM's clock can be planned to arrive earlier instead. For each input,
the hold slack without the delay of the hold cells on its worst path was
taken as its slack less that delay. The shift that brings the worst input
of each SRAM back to the flow's hold margin of 0.1 ns is given below,
together with what the shift spends. Input setup slack falls by the shift,
output hold slack falls by it, and output setup slack gains it. Eleven
hold cells also drive loads off their SRAM's chain and are kept.

===============================  =========  =========  ===========  ===========  ==========  =====  ================
SRAM                             Shift,     Shift,     Input setup  Output hold  Output      Cells  Recoverable
                                 fast (ns)  slow (ns)  slack, slow  slack, fast  setup slow         (um2, est.)
===============================  =========  =========  ===========  ===========  ==========  =====  ================
u_accumulate.g_reference[0]      0.52       0.99       4.59         1.76         0.37        349    4,060
u_accumulate.g_reference[1]      0.45       0.96       4.45         1.71         0.43        245    3,370
u_accumulate.g_reference[2]      0.41       0.85       4.60         1.70         0.48        196    2,990
u_history                        0.48       0.98       4.66         1.74         0.40        290    3,580
===============================  =========  =========  ===========  ===========  ==========  =====  ================

Every SRAM has the slack to take its shift, and its output paths gain
setup slack from it, so about 13,990 um2 of delay cells could go. This
assumes that removing the cells changes no other delay and that the tree
can give the shift at both corners. The slow shift is 1.9 to 2.1 times the
fast one, and the clock reaches each SRAM 2.16 to 2.30 times later at the
slow corner than at the fast one (0.65 to 0.72 ns against 1.49 to 1.56 ns),
so a tree shortened for the fast shift gives at least the slow one. Output
hold at the slow corner keeps at least 4.78 ns.

5. Ties
=======

Each tie drives the loads below. The 801 ties with eight loads are
``tiehi`` cells on the flops' ``RESET_B`` pins, and 564 of the single-load
ties are ``tielo`` cells that each hold one BIST pin of an SRAM.

=============  ====  ===  ===  ===  ===  ===  ===  ===
Loads per tie  1     2    3    4    5    6    7    8
=============  ====  ===  ===  ===  ===  ===  ===  ===
Ties           654   45   23   8    12   4    6    801
=============  ====  ===  ===  ===  ===  ===  ===  ===

A tie can go when each of its loads can move to another tie of its kind
within 30 um (Manhattan, pin to pin) with room under the fanout limit of 8.
Half of today's loads are within 16.8 um of their tie and nine in ten
within 34.2 um. Ties with the fewest loads are tried first, and a tie that
has taken loads stays. This greedy pass removes 372 ties (368 ``tielo``
and 4 ``tiehi``), about 2,700 um2. It is a lower bound of what sharing
gives at this distance.

6. Buffer trees and chains
==========================

The ``scan_en`` tree holds 1,565 buffers for 7,845 enable pins of flops and
clock gates. A tree at the fanout limit of 8 needs 1,123, so about 440
buffers (2,950 um2) are above that count. The tree's wires across the SRAM
channels may need some of them for slew, which was not checked.

A chain is a tree of setup and design repair buffers in which every buffer
but the last drives only such buffers. There are 11 chains of three or more
(97 buffers, 874.5 um2, the longest 13 deep). Keeping each chain's first
and last buffers and dropping the 40 between them gives about 390 um2,
assuming that a stronger first buffer keeps the slew. Counted together
with the hold cells, 347 chains hold 1,388 cells (13,866 um2), most of
them the SRAM input chains of section 4.

Logic with 1 ns of setup slack or more at the slow corner covers 17,645
cells (184,514 um2). Only 270 um2 of it is in cells above drive strength 1,
so downsizing gains little. Area-oriented mapping of these cells in
synthesis was not run, and its gain was not estimated.

7. Before and after
===================

The table below sets F4's figures against those of the estimated recovery
of section 3, over the same free area (1,309,463 um2).

=====================  ==========  =================
Figure                 F4 (AC1)    After (estimate)
=====================  ==========  =================
Standard cells (um2)   895,782     875,480
Utilization            68.41%      66.86%
=====================  ==========  =================

The recovery found here does not reach the 62% target, which needs about
71,000 um2 less within its tolerance of one point (63%). Flops and logic
hold 87.7% of the area, and the scan twins alone account for 108,000 um2.

8. Not checked
==============

- Only mode func was timed, at the fast and slow corners. Mode shift and
  the typical corner were not timed, and the flow's repair frees
  ``scan_en``, so hold cells on the SRAM inputs that serve shift mode were
  not told apart.
- No earlier SRAM clock was built or timed. The shift figures come from
  the present paths less their hold cells, with the wires and loads as
  they are.
- The fast Liberty of the SRAM is at -55 C and the cells' fast corner at
  -40 C, because the SRAM has no other fast Liberty in the kit set-up.
- Hold cells deeper in an SRAM input's cone than its buffer chain count as
  other endpoints. Of the 1,054 such cells, 606 (4,456 um2) sit on scan
  paths between flops of different clock nets, 313 on functional ``D``
  pins and 115 in front of output ports. Their recovery was not estimated.
- Tie sharing, the ``scan_en`` tree and the chains were estimated from the
  netlist and places alone. No placement, routing or timing was run on a
  changed netlist.
- The clock gates and the clock tree were not weighed for recovery.
- 26 logic cells (205 um2) found no unit by the vote.
- The check's bad cases (``make -f Makefile -f flow/area.mk
  area-classes-selftest``) were run. A cell list without its hold cell sums
  to 100 um2 against 116 um2 and fails, a cell list with a repeated cell is
  refused, and the good case passes.
