.. ============================================================================
.. rim_top_outline.rst
.. Top outline from crossing counts, runs TO1 to TA12
.. ============================================================================

=====================================================================================
Runs TO1 to TO5 and TA1 to TA12: a smaller top outline from the crossing counts
=====================================================================================

With the partitions at their 62% outline the floorplan of the top, with
its SRAM stacks in the middle of each half of the spine, needed a die of
9.838 to 9.882 mm2. Runs TO1 to TO5 counted the nets that cross the SRAM
stacks and the spine's edges and sized a new floorplan from them, runs
TA1 to TA7 made it pass the placement and clock-tree gates, and run TA8
took it into the flow (commit 32b7098), and runs TA9 to TA12 fitted it
to the partition of BG9 (commit bcc8116).

1 Floorplan from the crossing counts
====================================

1.1 Cause
---------

With the partitions at 1607.52 x 1152.90 um, the top floorplan of commit
2d3eacb (spine 690.24 um, band 185.22 um) gives a die of 3925.44 x 2506.14
um, that is 9.838 mm2 against the specification's goal of 9.327 mm2. With
the partitions fixed, the goal allows a spine of 486.24 um beside a band of
185.22 um, or a spine of 537.60 um beside a band of 151.20 um.

The partitions block Metal1 to TopMetal1, so the nets that pass an SRAM of
the spine run on Metal2 and Metal4 in the two channels beside its stack,
and the nets that leave the spine sideways run on Metal3 and Metal5 in the
band. ``flow/rim_top/crossings.tcl`` counts both on the placed database,
and the runs below size the spine and band from those counts.

1.2 Floorplan of the runs
-------------------------

Runs TO2 to TO5 keep the partitions and their orientations, the ports, the
pass-through regions, and the SRAMs in R0 with five in each half. Their own
macro placement and region scripts are given to the flow on make's command
line (``MACRO_PLACEMENT_TCL``, ``POST_MACRO_PLACE_TCL`` and
``RIM_TOP_PIN_CHANNEL``). They change four things:

* The capture read multiplexer joins buffers 0 and 1, 2 and 3, 4 and 5,
  6 and 7 in one ``sg13g2_a22oi_1`` a bit, so the two buffers of a pair
  stand next to each other and that gate is placed in the pin channel of
  the one nearer the band.
* The south stack also carries the AXI and scan ports from the die's foot,
  so it holds capture buffers only. The FFT store and the peak list, whose
  logic lies outside the stack, stand nearest the band in the north.
* Each stack stands against the die edge with pin channels of 45.36 um (12
  rows), which leaves bays of 366.66 um north and 319.70 um south of the
  band for the top's logic.
* Each SRAM's own logic (the wrapper's read registers, the gates and tie
  cells that load only that SRAM, and its pair gates) is held by a region
  in its pin channel. A placement blockage covers the strips beside the
  stacks, so those channels carry wiring only.

The stack order, counted from the band outwards, is given below.

==========  =====================  ==============
Position    TO1 (commit 2d3eacb)   TO2 to TO5
==========  =====================  ==============
North 1     capture 0              FFT store
North 2     capture 1              peak list
North 3     capture 2              capture 0
North 4     capture 3              capture 1
North 5     capture 4              capture 2
South 1     FFT store              capture 3
South 2     capture 5              capture 4
South 3     capture 6              capture 5
South 4     capture 7              capture 6
South 5     peak list              capture 7
==========  =====================  ==============

1.3 Crossing counts
-------------------

The table below gives the nets that pass the SRAM at each position inside
the spine, and the nets that cross each spine edge, as ``crossings.tcl``
counts them on each run's placed database.

===============  =====  =====  =====  =====  =====
Cut              TO1    TO2    TO3    TO4    TO5
===============  =====  =====  =====  =====  =====
North 5          6      0      0      0      0
North 4          219    84     82     81     83
North 3          257    119    117    126    125
North 2          256    134    121    137    156
North 1          402    208    195    215    231
South 1          513    395    364    425    437
South 2          585    335    294    357    369
South 3          477    293    255    309    317
South 4          423    231    245    243    251
South 5          386    230    275    255    234
Spine west edge  609    567    633    674    584
Spine east edge  703    647    668    655    658
===============  =====  =====  =====  =====  =====

At the same outline the worst SRAM count falls from 585 (TO1) to 395
(TO2), and the north stack's from 402 to 208. In TO1 the placer had spread
the decimators, the identity test and the merge between the SRAMs, and
about 170 of the 585 nets that pass capture 5 were scan links between
those registers. In TO2 that logic lies in the band and the bays. The
counts rise again in TO4, mostly in the branches into the inputs of the
south SRAMs (58 nets at capture 3 in TO3, 111 in TO4), which the repair
splits differently from run to run.

1.4 Widths
----------

Metal2 and Metal4 have a pitch of 0.48 um, so a channel gives 4.17 upright
tracks per um. In TO1 the spine's channels of 273.6 um in all (1,140
tracks) carried a worst count of 585 without overflow on those layers, a
usable share of 0.513. TO2's worst count of 395 then needs
395 / (4.17 x 0.513) = 184.7 um of channel, a spine of 601.4 um, run as
TO3. The outline script rounds 601.44 um up to 601.92 um, because the
quotient by the site width is not exact in floating point.

Metal3 and Metal5 have a pitch of 0.42 um, so the band gives 4.76 tracks
per um, 882 at 185.22 um. TO1 overflowed with 703 crossings at the east
edge (0.80 of the tracks) and TO2 routed 647 (0.73), so the band stays at
185.22 um.

TO3 routed its worst count of 364 in 772 tracks (0.47) without overflow,
and its tightest area lay in the band, so TO4 takes a usable share of 0.75
for the spine: 364 / (4.17 x 0.75) = 116.5 um of channel, a spine of
533.28 um. TO4 then routed 425 crossings in 486 tracks (0.87). TO5 is the
goal's own outline, a spine of 537.60 um with a band of 151.20 um, that is
720 band tracks for 658 edge crossings (0.91).

1.5 Runs
--------

Each run repeated floorplan, placement, clock tree and global routing of
the top (``make BUILD=build/probe_top FLOW_THREADS=4 grt-rim_top``) on the
tree of commit de8e515, whose flow differs from that of commit 2d3eacb only
in the top's band, placement density and SRAM clock taps. The values of
2d3eacb were given on the command line (``RIM_TOP_BAND_HEIGHT=185``,
``RIM_TOP_SPINE_WIDTH=690``, ``PLACE_DENSITY=0.60``,
``rim_top_SRAM_CLOCK_LEVEL=0``), with each run's own values after them.
The settings of de8e515 itself (band 196 um, 9.882 mm2) were not run.
Setup is the flow's own at the slow corner after global routing, and the
tightest area is the router's, in percent of what detailed routing can
fill. The table below gives the results.

=====  ===================================  ========  ========  ========  ========  ==========  ========
Run    Change                               Spine um  Band um   Die mm2   Overflow  Setup (ns)  Tightest
=====  ===================================  ========  ========  ========  ========  ==========  ========
TO1    floorplan of commit 2d3eacb          690.24    185.22    9.838     17        +0.152      129%
TO2    stacks, regions and keep-out         690.24    185.22    9.838     0         +0.395      119%
TO3    spine from the counts of TO2         601.92    185.22    9.616     0         +0.422      118%
TO4    spine at 0.75 of the tracks          533.28    185.22    9.444     0         +0.303      120%
TO5    outline of the goal                  537.60    151.20    9.327     263       -0.665      140%
=====  ===================================  ========  ========  ========  ========  ==========  ========

TO1 fails the gate of ``grt-rim_top`` (no overflow, setup of 0.30 ns at
least) on both counts, with its overflow along the spine's east edge in
the band. TO2 to TO4 pass it, TO4 by 3 ps. The worst path of TO3 and TO4
is the same, inside the identity test
(``u_detect.u_ident.phase[0]`` to ``part_low[25]``), and it is a path of
logic rather than wire. The floorplan of TO4 passes every rule of
``check_top_floorplan.py`` on its placed DEF, held to a band of 185 um and
a spine of 533.28 um.

1.6 What limits the outline
---------------------------

The goal is missed. The smallest outline that routed is that of TO4,
3768.48 x 2506.14 um, that is 9.444 mm2, 0.117 mm2 (1.3%) over the goal of
9.327 mm2 and 0.394 mm2 below the die of TO1.

The spine is limited by the south stack, which carries every net between
the die's foot and the band. Of the nets that pass capture 3 in TO4, about
98 are AXI and other port nets with their input buffers, 111 are branches
into the inputs of the five south SRAMs, 45 are scan links, and the rest
are the read multiplexer, the AXI slave and buffer links. The write bus of
the capture buffers has 40 bits and each buffer has its own strobes, but
the repair buffers them from the bay with a branch for each SRAM or two,
so they pass capture 3 in 111 nets where about 50 would do. At the goal's
band of 185.22 um the spine would have 69.6 um of channel, that is 290
tracks. The ports (98), the scan links (45) and the 96 read nets that must
pass capture 3 (two pair outputs and its own read data a bit) already take
239 of them, and the bus and strobes need about 50 more even without
branches.

At the goal's own outline (TO5) the band fails. The final congestion table
shows 239 of the 263 overflowing edges on Metal3, and 212 of the 233 edges
in the congestion report lie in the band just east of the spine, between
x = 2150 and 2350 um and y = 1150 and 1300 um, for example::

    violation type: Horizontal congestion
        comment: capacity:29 usage:32 congestion:3
        bbox = (2246.4000, 1195.2000) - (2253.6000, 1202.4000) on Layer -

Setup fails there too (-0.665 ns), on the frequency shift
(``u_freq_shift.antenna_data[6]`` into its product) through a chain of
seven buffers, since the datapath has less band to sit in.

The keep-out and the regions leave the top's cells less free area, so
global placement raised its target density from 0.60 to 0.65 (TO2), 0.70
(TO3), 0.74 (TO4) and 0.85 (TO5), against a utilization of 43% in TO1.

1.7 Not done
------------

A band between 151.20 and 185.22 um was not tried. From TO2 to TO4 the
band routed 0.73 to 0.76 of its tracks, and a band of about 178 um at 0.78
would give a die of about 9.42 mm2, still over the goal. Spines between
519 um (every track used at TO4's count) and 533.28 um were not tried
either. The bus was not kept unbuffered through the stack, as the
partition does with its SRAM inputs, which would take about 60 nets off
the worst cut. Scan stitching that keeps each pin channel's registers on
one chain segment, and a region that keeps the AXI slave whole (its
registers lay both at the foot and in the bay in TO4), were not tried.
Neither was a south stack in MX or a split of six and four, since the
floorplan rules hold every SRAM in R0 and five SRAMs to a half.

The runs were judged at global routing only. No run went through detailed
routing, so the pin channels of 45.36 um and the side channels at 0.87 of
their tracks are unchecked there, and no sign-off check was run on them.
The grouping of the nets at capture 3 comes from their end points in the
placed database of TO4.

2 Placement gate
================

2.1 Starting point
------------------

The floorplan of run TO4 gives rim_top a die of 3768.48 x 2506.14 um
(9.444 mm2) with a spine of 533.28 um and a band of 185.22 um. Each SRAM
stack stands against the die edge with pin channels of 45.36 um, each
SRAM's own logic is held by a region in its channel, and a placement
blockage covers the strips beside the stacks. Run TA1 took the scripts of TO4 into the flow as committed, with the
project's SRAM clock taps: global routing ended without overflow at
+0.438 ns, but a buffer that placement repair put on
``u_passthrough.west_valid`` took its driver's group and the legaliser
pulled it 1,868 um back into the west pass-through region, which left
placed setup at -1.998 ns. Run TA2 took that floorplan
with the project's SRAM clock taps (``rim_top_SRAM_CLOCK_LEVEL=2``),
released group members that stand outside their region
(``REGION_RELEASE_OUTSIDE=1``) and left the lowest south SRAM without a
region. It routed globally without overflow at +0.335 ns, but missed the
placement gate (every mode and clock at +0.15 ns at least) with func clk
at +0.102 ns and func aclk at -1.871 ns on 31 endpoints, the worst from
``s_axi_araddr[2]`` to ``u_axi_slave.s_axi_rdata[2]``.

2.2 Cause
---------

Global placement puts some gates over the SRAMs, and timing-driven
placement and the setup repair put buffers along a net's route. In the
spine that route runs over the keep-out strips, over the SRAMs and
through their halos, where there are no free rows, and the SRAM regions
refuse every cell outside their groups. The legaliser then carries each
such cell to the nearest free rows, which for the south stack are the
foot of the die or the south bay and for the north stack the foot of the
north bay. A path through a stack then runs up and down it several times.

Run TA2h repeated TA2 on four threads (TA2 ran on six) and gave every
figure of TA2 again, so its database stands for TA2's. The AXI read path
of TA2h passes the south stack with the address decode, and the table
below gives where its cells stood after the repair and after
legalisation.

==================  ================  ==================  ==================
Cell                Master            Resized (um)        Legalised (um)
==================  ================  ==================  ==================
``_23615_``         sg13g2_nor2_2     (1912.7, 320.7)     (1914.7, 47.2)
``rebuffer15078``   sg13g2_inv_8      (2094.8, 525.2)     (2047.2, 848.6)
``_23629_``         sg13g2_o21ai_1    (1917.9, 605.2)     (1919.3, 848.6)
``rebuffer15260``   sg13g2_inv_8      (2094.8, 542.4)     (2097.6, 844.8)
``_23630_``         sg13g2_nand4_1    (1921.4, 722.4)     (1925.3, 848.6)
==================  ================  ==================  ==================

Between them stand the buffers that did fall into a pin channel
(``rebuffer15259`` at y = 546 um, ``rebuffer14112`` at 713 um), so the
path climbs the stack twice and two small gates drive the wire::

     1    0.140    2.102    1.676    8.774 ^ _23629_/Y (sg13g2_o21ai_1)
     1    0.099    1.792    1.745   12.198 v _23630_/Y (sg13g2_nand4_1)

In TA2h the legaliser moved 299 cells more than 50 um and 206 of them
more than 200 um, all but 8 from the spine. Some were free cells, and
others were buffers that took their driver's group on the keep-out
beside its channel, which the release of TA2 freed as well.

2.3 Change
----------

``region_adopt.tcl`` now works in three steps before legalisation:

* With ``REGION_RELEASE_OUTSIDE`` set, every group member whose centre
  lies outside its region leaves the group, as in TA2.
* Every free cell whose centre lies in a region's box joins that group.
* With ``REGION_ADOPT_REACH`` set (um), every free cell whose centre lies
  on a placement blockage or a placed macro is moved into the nearest
  region box within that reach and joins its group. The blockages include
  the soft ones round the macro halos, where the legaliser found no free
  rows either.

``REGION_ADOPT_REACH`` is 100 um in the level's settings. On the resized
database of TA2r, 229 of the 294 stranded cells lay within 20 um of a
region box, 27 within 60 um and 4 within 100 um. Over an SRAM the nearest
pin channel is at most about 60 um away. The 34 beyond 100 um stood over
a partition or in the foot's strips beside the lowest south SRAM, which
has no region, and are left to the legaliser, which finds free rows near
them. Without the setting the step does nothing, so the partition's use
of the script is unchanged.

The macro and region scripts are those of TA2. The level's candidate
settings add ``REGION_ADOPT_REACH`` and take a macro halo of 8 x 2 um
(section 6).

2.4 Runs
--------

Each run repeated floorplan and placement of the top with
``make place-gate-rim_top``, then the clock tree and global routing with
``make grt-rim_top``, in a build of its own on four threads, with the
settings of TA2 and each run's own given on make's command line. TA2r to
TA6 read a macro halo of 8 x 2 um from the level's settings in the
working tree, and TA2h and TA7 were given the committed 2 x 2 um. The
table below gives the placed setup at the slow corner, the setup after
the tree and after global routing from the gates of ``cts-rim_top`` and
``grt-rim_top``, and the router's tightest area in percent of what
detailed routing can fill. Every run has the die of 9.444 mm2.

====  ========================================  ========  =========  ==========  ========  ==========  ========
Run   Change                                    Placed    Placed     Tree        Overflow  Route       Tightest
                                                clk (ns)  aclk (ns)  setup (ns)            setup (ns)
====  ========================================  ========  =========  ==========  ========  ==========  ========
TA2   floorplan of TO4, project settings        +0.102    -1.871     +0.326      0         +0.335      121%
TA2h  TA2 again on four threads                 +0.102    -1.871     +0.326      0         +0.335      121%
TA2r  TA2 with a macro halo of 8 x 2 um         -0.755    +2.581     +0.361      0         +0.319      120%
TA3   stranded cells into the nearest channel   +0.263    +2.524     +0.377      0         +0.459      120%
TA4   members outside their region freed first  +0.290    +2.580     +0.382      0         +0.483      120%
TA5   macro halos counted as obstacles          +0.286    +2.558     +0.494      0         +0.522      119%
TA6   TA5 at a placement density of 0.55        +0.292    +2.581     -0.753      not run   not run     not run
TA7   TA5 with a macro halo of 2 x 2 um         +0.317    +2.541     -0.372      not run   not run     not run
====  ========================================  ========  =========  ==========  ========  ==========  ========

TA2r missed on another net through the stack, the write data of
capture 5, whose repair buffers went from the east keep-out and from
over capture 6 to above the stack and to the foot. TA7 is TA2h with the
change, and its AXI read path passes by 2.541 ns.

TA5 passes both gates, and the shift mode passes in every run by more
than 22 ns. In TA5 the legaliser moved 32 cells more than 50 um and none
more than 200 um, the farthest 129 um over a partition. The worst placed
path runs inside the merge (``u_merge.best_bin[1]`` to
``u_merge.cand_bin[10]``). The tightest area lies in the band just west
of the spine, at (1584.0, 1166.4) to (1612.8, 1195.2) um, and 1.9% of the
die is above 100%. ``check_top_floorplan.py`` passes on TA5's placed DEF
held to a band of 185 um and a spine of 533.28 um.

TA5 was repeated with the final scripts, once with the level's settings
as they stood and twice with the halo and die margin given on the command
line, and every figure came out the same. With the die margin of
12.48 um that the level's settings in the tree held by then, the die is
3773.28 x 2506.14 um (9.456 mm2), and the timing and routing figures of
the table were again the same.

The crossing counts of ``crossings.tcl`` fall with the change, since the
cells no longer leave the stacks for the bays and the foot. The table
below gives them for the south stack.

==========  =====  =====  =====  =====  =====  =====  =====
Cut         TA2h   TA2r   TA3    TA4    TA5    TA6    TA7
==========  =====  =====  =====  =====  =====  =====  =====
Capture 3   332    328    286    286    286    283    287
Capture 4   269    271    254    254    254    252    251
Capture 5   246    253    253    253    253    246    246
Capture 6   229    239    223    223    223    215    218
Capture 7   275    289    241    227    226    215    220
==========  =====  =====  =====  =====  =====  =====  =====

2.5 Clock-tree misses of TA6 and TA7
------------------------------------

TA6 and TA7 pass the placement gate but fail the tree's gate, for a
cause outside the floorplan. The early SRAM clock of
``sram_clock.tcl`` hangs a buffer of each SRAM onto a net two levels
below the tree's root, and leaves that net's driver as the tree sized it.
In TA6 the five north SRAMs and in TA7 the five south ones were moved onto
a net driven by a ``sg13g2_buf_1``, which then drove the stack's length
of wire::

     6    0.459    2.880    2.085    2.915 ^ clkbuf_4_1_0_clk_root16138/X (sg13g2_buf_1)   TA6
     6    0.520    3.268    2.342    3.208 ^ clkbuf_4_2_0_clk_root15461/X (sg13g2_buf_1)   TA7

The other registers under that buffer are clocked about 2 ns late, and
the worst paths end at ``u_detect.u_fft.u_store.rdata[2]`` (TA6,
-0.753 ns) and at the reset input of ``u_beam0`` (TA7, -0.372 ns). In
TA5 both taps are driven by ``sg13g2_buf_16``. With a ``sg13g2_buf_16``
in place of the driver in TA6's tree the worst setup fell to -2.182 ns,
on a path inside the FFT (``u_detect.u_fft.product[0]`` to
``rounded_real[31]``) that was not traced further. The SRAM buffers need
a driver of their own at the tap, which the SRAM clock step does not
give them.

2.6 Not done and open
---------------------

The ideas of a region holding the AXI slave at the die's foot and of a
south stack against the band were not tried. From TA3 on the AXI paths
pass by more than 2.5 ns with the slave split as before between the foot
(60 cells in TA5) and the south bay (196). From the port lists, the slave
has about 115 AXI port nets and about 170 nets to the core, so a slave
at the foot would add nets across the south stack, but no crossing count
was taken for either arrangement.

Whether the tree's gate passes depends on the SRAM clock taps
(section 5), and TA6 and TA7 show that a small change of the placement
can fail it. TA2h gave TA2's figures on four threads where TA2 had six,
but the candidate itself was not run on six threads, the flow's default.

The runs read the other files of the flow from the working tree of
commit cc9d7a7, which held changes not committed. From TA2r on its level
settings held the macro halo of 8 x 2 um (``MACRO_PLACE_HALO``) and its
back end a row clearance above the macros. The candidate settings keep
the halo of 8 x 2 um, with which TA5 passed. The halo was not varied
further, and TA7's miss with 2 x 2 um comes from the SRAM clock taps.

``make check-top-floorplan-rim_top`` fails on TA5 with one rule,
``spine``, since the target holds the DEF to the level's committed
settings (spine 690 um, 691.2 um in the tree by then). It passes once the
candidate settings replace them.

No run went through detailed routing or sign-off. The pin channels of
45.36 um take up to 65 more cells each in TA5 than in TA2r (``sram_south_2``
holds 303 cells of 4,233 um2 in 18,900 um2), among the SRAM's pins, and
the channels beside the stacks carry the crossing counts above. Neither
is checked by detailed routing yet. The placed setup of TA5 exceeds the
gate by 0.136 ns and the routed setup by 0.222 ns.

3 The floorplan in the flow
===========================

Commit 32b7098 took the scripts of TA5 into the flow, with a trunk buffer
(``sg13g2_buf_16``) of its own at each early SRAM clock tap
(``SRAM_CLOCK_TRUNK_CELL``), which removes the cause of the tree misses
of TA6 and TA7, and with the outline script keeping a spine that is
already on the site grid. Run TA8 is ``make final-rim_top`` at that
commit on the flow's default of six threads. The table below gives its
gates.

==========================  ==========
Figure                      TA8
==========================  ==========
Die (um)                    3768.48 x 2506.14
Die (mm2)                   9.444
Placed setup, func clk      +0.286 ns
Placed setup, func aclk     +2.558 ns
Setup after the tree        +0.308 ns
Global-route overflow       0
Setup after global route    +0.478 ns
Floorplan rules             18 of 18 pass
==========================  ==========

The review of the changed plan (design review, section 4) found that
captures 2 and 3, which share a read gate, stand in different stacks. Run
TA9 tried the order it proposed, the FFT store and captures 0 to 3 in the
north and the peak list and captures 4 to 7 in the south, and global
routing overflowed on 8 Metal3 edges across the band 280 um west of the
spine, where TA8's order had routed. TA8's order stays.

The partition was then rebuilt with its RC table fitted again (run BG9),
and the top with its own (runs RC5 and RC6). Global routing of the top
then overflowed in the band just east of the spine, where about 700 nets
cross at 4.76 tracks per um on Metal3 and Metal5, and the band was widened
until it routed. The table below gives the runs, each ``make final-rim_top``
on six threads.

=====  ====================================  ========  ========  ==========  ==========
Run    Change                                Band um   Die mm2   Overflow    Setup (ns)
=====  ====================================  ========  ========  ==========  ==========
TA8    floorplan of TA5 in the flow          185.22    9.444     0           +0.478
TA9    stack order of the review             185.22    9.444     8           +0.467
TA10   partition of BG9, RC tables of RC5    185.22    9.444     65          +0.415
       and RC6
TA11   band of 196 um                        196.56    9.487     15          +0.465
TA12   band of 207 um                        207.90    9.530     0           +0.531
=====  ====================================  ========  ========  ==========  ==========

TA12 (commit bcc8116) passes the placement gate at +0.458 ns (func clk)
and +2.580 ns (aclk), the tree's gate at +0.624 ns and global routing's at
+0.531 ns, and its final layout gives +0.861 ns at the flow's extraction.
Its die of 3768.48 x 2528.82 um (9.530 mm2, 1.49 to 1) is 0.203 mm2
(2.2%) over the goal of 9.327 mm2 and 2.530 mm2 over the 7 mm2 of the
requirements. TA8 to TA12 were judged at global routing and the final
layout. TA12's whole sign-off is run TS4 (section 4).


4 Sign-off
==========

Run TS4, the top's whole sign-off run on TA12's layout (commit bcc8116),
passed every check of the sign-off command but its goal for the die::

    fail die_area_um2: 9.5298e+06 (at most 9.327e+06) [open: ...]
    SIGNOFF OPEN rim_top (not signed off): 29 passed; open: goals

Setup is +0.745 ns and hold +0.089 ns over every mode and corner, static
IR drop 0.180% on VDD and 0.135% on VSS, and the rule check and LVS pass.
