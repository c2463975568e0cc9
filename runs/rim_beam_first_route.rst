.. ============================================================================
.. rim_beam_first_route.rst
.. First routing of the partition and its ECO
.. ============================================================================

========================================
Runs R1 to R7: first routing of rim_beam
========================================

``rim_beam`` was routed from the clock tree of run C2 (record "Runs C1 and
C2: rim_beam clock tree") with ``make route-rim_beam``: global routing on
Metal2 to Metal5 with tracks every 0.48 um across and 0.42 um up and a
capacity adjustment of 0.3, repair on global-route wires, antenna repair,
then detailed routing. The judgement at global routing lets detailed
routing start only with no overflow and the worst setup slack at the slow
corner above -0.20 ns. R1 used the placement of 07:38, R2 to R6 that of
07:53 and R7 that of 09:14. Every run's global route passed
the judgement. Slack below is the flow's own at the stage named, unless it
is marked as sign-off's.

R1 and R2: shorts at the SRAM edges
===================================

R1 (commit f7f0786) ended detailed routing with four Metal1 shorts, each the
VSS rail of the channel's top row against the SRAM above it. The channel's
top row ends exactly at the SRAM's lower edge, so the rail and the rail pins
of every cell in that row lie 0.22 um inside the macro. R2 trimmed the rails
to the macro edge on the working tree. Its route, on the new placement,
ended with 584 markers (582 Metal1 shorts and 2 spacing faults) between the
cells' rail pins and the SRAMs, which the rail had covered before.

From R3 on, the row that abuts a macro edge is taken out over the macro's
width and one site beyond, together with its outer rail, before the tree is
built. Its cells, the fixed read-data registers among them, are legalised
into the rows below (26 um at most), and fill cells keep out of it too. The
floorplan itself leaves that row in place, so the fix is repeated at every
run of the clock-tree stage.

R3 to R5: the slow path into the rank
=====================================

R3 routed with no marker. Sign-off's timing groups on its layout
(``signoff run signoff/rim_beam.toml --only slack,clocks,electrical``)
passed clocks and electrical and failed setup at one endpoint:

::

    FAIL  slack        41 of 42 items passed, 55 s
            fail setup/func/slow_1p08V_125C: -0.12594 ns (at least 0), u_rank.lane_pick[4]$_DFF_P_/Q to u_rank.lane_word[39]$_DFF_P_/D; 1 of 15836 endpoints miss, by 0.1259 ns in all

On that path an ``sg13g2_nand2_1`` drives 0.237 pF of wire and a
``sg13g2_buf_1`` behind it 0.272 pF, with slews of 2.2 and 1.4 ns. The flow
timed the same path at +0.141 ns on its own extraction. The difference is
the wire RC: sign-off times the slow corner with 12% more wire capacitance
than the platform's rules give, and this path is mostly wire.

R4 (commit 0f35652) added the ECO stage, which extracts the routed database,
repairs setup, hold and limits, and routes the touched nets again before
fill cells are placed. With 0.05 ns of setup margin the ECO saw +0.187 ns
and left the path alone, so sign-off read -0.126 ns again. R5 (commit
a6f999e) asks the ECO for 0.30 ns, and sign-off's timing groups then passed.
Sign-off's rule check of R5's routing found one Metal2 spacing fault at the
pin access of ``_38263_/B1`` (net ``net12740``) that the router's own check
had passed. Routing the net again drew the same access, so R6 (commit
dfcf82e) moves that cell two sites east in the ECO stage and routes its
five nets again, and sign-off's routing check passed
(``--only routing``).

==========================  =========  =========  =========  ==========  ==========
Figure                      R3         R4         R5         R6          Source
==========================  =========  =========  =========  ==========  ==========
Setup, slow (ns)            -0.126     -0.126     +0.282     (F1)        sign-off
Failing setup endpoints     1          1          0          (F1)        sign-off
Hold, worst (ns)            +0.079     +0.115     +0.117     (F1)        sign-off
Clock skew (ns)             0.288      0.288      0.289      (F1)        sign-off
Clock pin slew, typ (ps)    56         56         56         (F1)        sign-off
Global-route setup (ns)     +0.405     +0.405     +0.405     +0.405      flow
Global-route overflow       0          0          0          0           flow
Router markers              0          0          0          0           flow
Sign-off routing faults     not run    not run    1          0           sign-off
Final setup, slow (ns)      n/a        +0.132     +0.333     +0.333      flow
Cell area (um2)             887,998    n/a        890,241    890,241     flow
==========================  =========  =========  =========  ==========  ==========

R3's area is that of its global route. R6 has 48,685 cells, 2,179,373 um of
signal wire and 349,848 vias by sign-off's count. The whole sign-off of R6
is run F1 (record "Run F1: first sign-off of rim_beam").

R7: the stitched placement
==========================

The placement flow landed a new placed database at 09:14, with the scan
chains stitched, and the back end started from it without change to its
targets. The first tree on it left two clock gates, ``clockgate$_38`` and
``clockgate$_39``, at 0.161 ns of clock slew at the typical corner in the
clock report (limit 0.150 ns). Their leaf buffer stood above an SRAM and
drove gates in the channel below it as well. R7 (commit 5351b95) bounds
each sink cluster to 60 um across, and the clock report then passed.

==============================  ==========================
Figure (R7, flow)               Value
==============================  ==========================
Setup after the tree, slow      +0.410 ns
Global-route setup, slow        +0.273 ns
Global-route overflow           0
Router markers after the ECO    0
Final setup, slow               +0.320 ns
Final hold, fast                met with the 0.1 ns margin
Cell area                       892,665 um2 (49,510 cells)
Clock insertion, slow           1.26 to 1.60 ns
Register skew, typical          0.221 ns
Clock pin slew, typical         0.114 ns at most
``scan_en`` tree                1,555 cells, fanout 8 at most
==============================  ==========================

Sign-off's check of R7's layout is run L3 (record "Run F1: first sign-off
of rim_beam").

Left open
=========

The flow's repairs do not see sign-off's higher slow-corner RC. The ECO's
0.30 ns margin covers it on this layout, but no correlation of the flow's
extraction with sign-off's has been made. The cell moved by the ECO and the
rerouted net are named in the level's settings, so they must be reviewed
whenever the placement changes. The flow counts 256 capacitance faults at
the SRAM read-data pins, whose kit view allows 6.4e-14 pF, while sign-off's
electrical check passes them. Power, IR drop, DRC and LVS were not looked at
in these runs.
