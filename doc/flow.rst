.. ============================================================================
.. flow.rst
.. Palembango-RIM physical flow, set-up and settings
.. ============================================================================

=======================================
Palembango-RIM physical flow
=======================================

1 Design
========

The flow takes each level of Palembango-RIM from RTL to a GDS on IHP SG13G2,
which the sign-off command then checks. The partition ``rim_beam`` is built first and hardened, and the
top ``rim_top`` reads it as a block with its LEF, its Liberty per corner and
its GDS. Both levels run the OpenROAD flow scripts on one technology set-up,
which is generated from the installed kit and only tightens it. The
synthesis and layout tools that run each step, and their versions, are
given in the document *Tools*.

The flow is timed at three corners and in two modes, as listed below.

============  ===================================  ===================================
Item          Values                               Use
============  ===================================  ===================================
Corners       slow (1.08 V, 125 C), typ (1.20 V,   The SRAM Liberty of the fast corner
              25 C), fast (1.32 V, -40 C)          is the kit's -55 C file
Modes         ``func``, ``shift``                  One SDC file each per level
Clocks        ``clk`` 6.510 ns, ``aclk``           Both 40 ns in ``shift``
              13.020 ns
Threads       6 a tool run (``FLOW_THREADS``)      A rerun gives the same layout
============  ===================================  ===================================

Every stage keeps its database under ``build/``, and reruns only when the
content of one of its inputs changes. A level takes the flow by giving a
folder ``flow/LEVEL`` with ``config.mk``, ``config_backend.mk``, ``LEVEL.mk``
and its hooks, as the document *Physical flow* describes in its section
*Using the common parts at a level*, and by taking the common settings of
section 3 unchanged unless its own table lists a value.

2 Technology set-up
===================

2.1 Generator
-------------

``flow/common/make_platform.py`` writes the set-up to
``build/platform/ihp-sg13g2``, and every step of the flow reads it as its
platform folder. It copies the platform of the OpenROAD flow scripts and
links its views (Liberty, LEF, GDS, CDL and Verilog), which sign-off reads
as well. The 256x32 SRAM, which the platform lacks, is linked from the PDK.
The 256x64 SRAM's Liberty is linked from the PDK too, because the platform's
copies give its read-data pins a ``max_capacitance`` of 6.4e-14 pF where
the PDK's own files give 0.064 pF. The generator then appends its own
settings to the platform's ``config.mk`` and places the cell lists of
sections 2.2 and 2.3 beside it.

The cell lists are generated from the PDK's slow standard-cell Liberty,
classed by the Liberty's own groups (``ff``, ``latch``, ``test_cell`` and
``clock_gating_integrated_cell``) and by name, and committed in
``flow/common/cells``. The generator fails when a kit cell of a class is not
caught by its name rule, when a non-scan flop has no scan twin that differs
by ``SCD`` and ``SCE`` alone, when the platform's Liberty would give other
lists, and when the committed lists differ from the kit. ``--update``
rewrites them for review.

2.2 Cells removed from use
--------------------------

The set-up appends the three generated classes below to the kit's
``DONT_USE_CELLS`` and keeps the kit's own four entries. The fill list and
the synthesis dont-use list are the flow's settings and are given in
section 3.

.. list-table::
   :header-rows: 1
   :widths: 16 30 20 34

   * - Class
     - Cells
     - Barred in
     - Reason
   * - Latches
     - ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``, ``sg13g2_dlhrq_1``,
       ``sg13g2_dllr_1``, ``sg13g2_dllrq_1``
     - Synthesis and every later step
     - The design holds no latch, and scan has no lockup latches
       (specification, section *Scan*), so a latch in a netlist is a fault.
   * - Non-scan flops
     - ``sg13g2_dfrbp_1``, ``sg13g2_dfrbp_2``, ``sg13g2_dfrbpq_1``,
       ``sg13g2_dfrbpq_2``
     - Every step from the floorplan on
     - Full scan needs a scan flop in every register. Synthesis maps no
       register onto a scan cell, so the flops are allowed there and swapped
       for their scan twins (``scan_map.txt``) right after the floorplan.
   * - Delay cells
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
       ``sg13g2_dlygate4sd3_1``
     - Every step but the hold repairs after global routing and, in
       rim_beam, on the routed database
     - The SRAM inputs need 0.37 to 1.05 ns of hold (specification, section
       *SRAM access*), and no other repair may spend their area and delay.
       Each of these hold repairs releases them for its own call and bars
       them again.
   * - Kit entries
     - ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``, ``sg13g2_sighold``,
       ``sg13g2_dfrbp_2``
     - Every step of the layout
     - Kept as the kit gives them. The platform's comment gives only "to
       ease congestion". The clock gates are placed by synthesis alone
       (section 3.1), and the entry keeps every repair from adding one.

The PDK's Liberty marks 11 cells ``dont_use`` itself (the antenna diode,
the fill and decap cells, both clock gates, ``sg13g2_sdfbbp_1`` and
``sg13g2_sighold``). The flow places the diode ``sg13g2_antennanp`` and
the fill cells by name, which the mark does not prevent.

2.3 Clock-net cells
-------------------

Only the cells of ``clock.txt`` may drive or pass a clock. The list holds
the kit's buffers, inverters and clock gates and nothing else, as classed
from the PDK's Liberty in run PC1.

===========  ===============================================================
Kind         Cells
===========  ===============================================================
Buffers      ``sg13g2_buf_1``, ``_2``, ``_4``, ``_8``, ``_16``
Inverters    ``sg13g2_inv_1``, ``_2``, ``_4``, ``_8``, ``_16``
Clock gates  ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``
===========  ===============================================================

The tree builder takes the buffers and inverters of the list. The top's
root buffer (``sg13g2_buf_16``) and the buffers that delay ``aclk``
(``sg13g2_buf_2``) are cells of the list too. The delay cells are buffers
by function and are left out, so that no clock passes a delay cell.
``check-clock-LEVEL`` holds every clock net of a layout to this list.

2.4 Routing layers
------------------

Signals are routed on Metal2 to Metal5 at both levels. The set-up appends
``MIN_ROUTING_LAYER = Metal2`` and ``MAX_ROUTING_LAYER = Metal5`` as plain
assignments, which the flow reads after a level's own settings, so no level
can raise the ceiling. Metal5 is the specification's signal ceiling
(section *Power*), which leaves TopMetal1 and TopMetal2 to the supply grids
and the supply pins. Signal pins lie on Metal2 and Metal3.

The set-up keeps the platform's tracks for the floorplan. From the clock
tree on, a hook of the back end lays every signal layer's tracks on the
cells' grid, 0.48 um in x and 0.42 um in y, so that the router reaches pins
without off-track vias. The table below sets these beside the platform's
tracks and the technology LEF's pitch, as run PC1 read them (pitch in um,
x and y).

=========  ==========  =================  ==============  ===================
Layer      Direction   LEF pitch          Platform        Back end
=========  ==========  =================  ==============  ===================
Metal1     horizontal  0.42               0.48 / 0.48     0.48 / 0.42
Metal2     vertical    0.48               0.42 / 0.42     0.48 / 0.42
Metal3     horizontal  0.42               0.48 / 0.48     0.48 / 0.42
Metal4     vertical    0.48               0.42 / 0.42     0.48 / 0.42
Metal5     horizontal  0.42               3.48 / 0.48     0.48 / 0.42
=========  ==========  =================  ==============  ===================

Every back-end pitch is at least the LEF's pitch in the preferred direction
and at least a wire's width and spacing (0.41 um, Metal1 0.34 um) across
it. Metal5 gets upright tracks every 0.48 um, where the platform lays
them every 3.48 um. The layouts of runs F4 and TS3 were routed on the back
end's tracks.

2.5 Check of the set-up
-----------------------

``make platform-check`` (``flow/platform.mk``) holds the generated set-up
against the installed kit, that is the platform of ``$FLOW_HOME`` and the
PDK in ``$PDK_ROOT``, and writes its report to
``build/platform_check/platform_check.txt``. It fails unless the set-up only
tightens the kit, by the rules below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Rule
   * - Dont-use list
     - Covers every entry of the kit's list, and every latch, non-scan flop
       and delay cell of the PDK's Liberty.
   * - Cell lists
     - Every cell of the cell lists, ``FILL_CELLS``, the tie cells, the
       buffers and ``CTS_BUF_LIST`` is a cell of both Liberty files and
       both LEF files of the kit. Fill cells are fillers or decaps, tie
       ports drive 1 or 0, and every clock-net cell is a buffer, an
       inverter or a clock gate of the Liberty. A level's tap script names
       kit cells alone.
   * - Other settings
     - Every other value of the kit's ``config.mk`` is unchanged, as
       evaluated by make, and the set-up adds no setting but its own five.
   * - Views and files
     - Every view links to a file of the same name in the kit. A view linked
       past the platform's own, or copied, is compared value by value when
       it is Liberty and must be identical otherwise. Every other file
       equals the platform's.
   * - Liberty values
     - A changed limit (``max_capacitance``, ``max_transition``,
       ``max_fanout`` and their defaults, the minimum limits and
       ``dont_use``) must be tighter. Any other change, and any loosened
       limit, needs a line with its reason in a change list
       (``liberty_changes.txt`` beside the set-up or its cell lists). A
       listed change that matches nothing fails.
   * - Tracks and layers
     - No track pitch is finer than the platform's, and no layer is added.
       The signal layers lie within the kit's and end at or below Metal5,
       at the set-up and at each level's settings, and pin layers lie
       within them. The back end's track hook is held to the LEF.
   * - Metal5 ceiling
     - No signal wire, via or pin of the final layouts lies above Metal5.

A file that cannot be read, an evaluation of ``config.mk`` that writes an
error and a malformed change list fail the check. ``make platform-selftest``
edits copies of the set-up and must see exactly the faults listed for each
case in ``tests/cases/platform``. The case ``bad`` drops a dont-use entry
and a latch, adds a cell that is not in the kit and an AND gate to the
clock list, raises the signal ceiling, changes a kit setting, narrows a
track pitch, edits the grid script, links a foreign LEF, loosens and
changes values of an SRAM Liberty, and gives a level setting, a track hook
and a DEF that break the rules. The case ``broken`` removes a cell list and
gives a change list without a reason.

The runs below were made on the work tree of commit f542072, with the
frozen layouts of runs F4 and TS3 as the DEFs.

====  ======================================================  ============  ======
Run   Set-up and command                                      Result        Time
====  ======================================================  ============  ======
PC1   ``build/platform/ihp-sg13g2`` as written by the work    FAIL,         10.4 s
      tree's generator, ``make -o platform platform-check``   3 faults
PC2   A copy written by the generator of commit f542072,      PASS          0.5 s
      the same check without the DEFs
PC3   ``make -o platform platform-selftest``                  both cases    1.0 s
                                                              fail as
                                                              expected
====  ======================================================  ============  ======

The three faults of PC1 are the 256x64 SRAM's read-data ``max_capacitance``
at each corner, which the link to the PDK's Liberty raises from 6.4e-14 to
0.064 pF and which no change list yet gives a reason for::

    FAIL  liberty_loosened lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
          cell(RM_IHPSG13_1P_256x64_c2_bm_bist)/bus(A_DOUT)/max_capacitance:
          6.4e-14 -> 0.064, the PDK's own Liberty gives 0.064, and no reason is listed

Every other rule held in PC1. The figures below are from its report.

=============================================  ==================================
Figure                                         PC1
=============================================  ==================================
Kit cells in both Liberty and both LEF files   84
Dont-use entries, kit and set-up               4 and 15
Views linked to the kit                        101, of which 3 past the platform
Liberty values tightened or listed             0
Standard-cell Liberty revision                 0.1.3 (platform), 0.1.4 (PDK)
Signal wire segments, rim_beam (F4)            Metal2 243,222, Metal3 118,229,
                                               Metal4 19,742, Metal5 8,859,
                                               Metal1, TopMetal1, TopMetal2 none
Signal wire segments, rim_top (TS3)            Metal2 223,086, Metal3 123,819,
                                               Metal4 41,861, Metal5 27,501,
                                               Metal1, TopMetal1, TopMetal2 none
Signal pins, rim_beam and rim_top              Metal2 186, and Metal2 154 with
                                               Metal3 258
=============================================  ==================================

The platform's standard-cell Liberty is an older revision than the PDK's,
and the flow and sign-off read the platform's. The cell lists are the same
from both, which the generator checks, but timing tables were not compared.
PC3 reported 31 faults for ``bad`` and 6 for ``broken``, each as expected.

The check does not judge a change of a timing table, which always needs a
listed reason, and it compares views only with a file of the same name in
the kit. It reads the back end's track hook by its three ``set`` lines and
fails on any other form. The class rules cover the standard cells, not the
I/O cells, which the flow does not place.

3 Settings by stage
===================

The tables below give every setting of the flow that differs from the
OpenROAD flow scripts or the platform, with its value and the reason. They
are read from ``flow/flow.mk``, ``flow/backend.mk``, ``flow/LEVEL/config*.mk``,
``flow/LEVEL/LEVEL.mk``, ``flow/common/backend_settings.mk`` and the hooks.
A setting applies to both levels unless a level is named. A level's
``config_backend.mk`` reads its ``config.mk`` and then the common back-end
settings, which replace its clock-tree hooks. A setting named ``LEVEL_X``
is set in ``LEVEL.mk`` and reaches the flow as ``X``.

3.1 Synthesis
-------------

Synthesis takes the settings below from ``flow/flow.mk`` and its script in
the tools folder.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Setting
     - Value
     - Reason
   * - Liberty
     - Slow corner, cells and SRAMs
     - Setup closes at the slow corner.
   * - Technology and cell LEF
     - Read
     - The wire model comes from the LEF rather than the library's wire
       load model.
   * - Dont-use list
     - Latches and delay cells
     - Section 2.2. The non-scan flops stay allowed.
   * - Registers
     - Kept with their names, polarity and count
     - The RTL structure check and the equivalence check pair every
       register.
   * - Clock gating
     - ``sg13g2_slgcp_1``
     - The gate with a test enable, which ``scan_en`` drives.
   * - Effort
     - ``medium``
     - No reason is recorded.
   * - ``rim_top`` black boxes
     - ``rim_beam``
     - The partition is hardened and read as its views.

3.2 Floorplan
-------------

The floorplan takes the settings below, most of them from each level's
``config.mk``.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Setting
     - Value
     - Reason
   * - ``CORNERS``
     - ``slow fast``
     - The repairs see both ends of the corner range. The typical corner is
       timed by sign-off and by the views.
   * - ``LAYER_PARASITICS_FILE``
     - ``layer_rc.tcl``
     - Wire and via RC per corner from the level's RC table (section 3.5).
   * - ``MACRO_PLACE_HALO``
     - 2 2 um (platform 40 40)
     - Keeps the cells' n-wells 1.8 um from an SRAM's (rule NW.b1). The
       platform's 40 um would take two thirds of a 60 um pin channel.
   * - ``FLOOR_UTILIZATION`` (rim_beam)
     - 56.89%
     - Sizes the die from the synthesized netlist, with flops counted at
       their scan twins. The clock tree, hold and repair cells then bring
       the final layout to 62.33% on a die of 1623.84 um x 1122.66 um
       (1.823 mm2), within 1% of the 62% target and under the 1.859 mm2
       goal (layout BG18, run U17).
   * - ``FLOOR_ASPECT`` (rim_beam)
     - 0.6885 (height over width)
     - A die of 1.446 to 1 (layout BG18), wider and lower than the 1.40 to
       1 (0.714) of layout BG15. With the band and the spine held, the top's
       die shrinks as the partitions widen at the same area, so the
       partition's outline could grow to what 62% needs while the top stays
       inside its goal of 9.327 mm2 (probes BH34, TH27). The specification derives the top's
       die in section *Floorplan*.
   * - ``FLOOR_MIN_WIDTH``, ``FLOOR_MIN_HEIGHT`` (rim_beam)
     - 900 um, 700 um
     - The SRAM column is 784.48 um wide and four SRAMs and their channels
       high.
   * - ``CORE_MARGIN`` (rim_beam)
     - 3.78 um, one row (platform 17.5)
     - No ring, since the straps run to the die edge and the top feeds them.
       The same core with the former 7.56 um would give a die of about
       1.874 mm2, over the goal.
   * - ``CORE_MARGIN_X`` (rim_beam)
     - 0.48 um, one site
     - The die is still sized with ``CORE_MARGIN`` on every side, which
       rounds to 3.84 um (eight sites) across, and the rows then run to
       one site from its east and west edges, which carry no pins. This
       gives the rows 6.72 um more width at the same die. With 0 the Metal1
       rails reached the edge and the abstract LEF got Metal1 supply pins,
       which the views check refuses (probe BH22).
   * - ``PIN_EDGE``, ``PIN_LAYER``, ``PIN_GROUPS`` (rim_beam)
     - south, Metal2, ``bm_* seq_* cfg_* pk_* sts_* scan_* rst_n clk``
     - Every port on the edge that faces the band, ``clk`` last.
   * - ``PIN_CORNER_CLEARANCE`` (rim_beam)
     - 10 um
     - Keeps pins off the corners of the die.
   * - ``SRAM_CHANNEL_HEIGHT``, ``SRAM_INPUT_ROWS`` (rim_beam)
     - 60 um, 3 rows
     - A channel below each SRAM holds its pin registers (2 rows of read
       registers, 3 of input registers) under their pins.
   * - ``SRAM_WEST_GAP`` (rim_beam)
     - 34.56 um, 72 sites
     - The nets from the logic south of the SRAM column to the pin channels
       between the SRAMs pass the column at its west end. With the column
       flush with the core's west edge, or up to 17 um from it, global
       routing overflowed there by 1 to 13 tracks (commit 2d3eacb). The
       strip keeps no rows and no TopMetal1 strap, and global routing ends
       without overflow.
   * - ``PRE_PDN_TCL`` (rim_beam)
     - ``pre_pdn.tcl``
     - Removes the rows in the strip beside the SRAMs and trims the rows
       along an SRAM edge to start at the column, so that the strip holds
       wires alone. Rows left there had rails that joined no strap, which
       the flow's power check found cut off.
   * - ``SRAM_CONE_DEPTH``, ``SRAM_JOIN_ROUNDS`` (rim_beam)
     - 24, 8
     - Depth of the logic cone and rounds of the channel region that keeps
       an SRAM's own logic in its channel.
   * - ``RIM_TOP_BAND_HEIGHT``, ``RIM_TOP_SPINE_WIDTH`` (rim_top)
     - 215 um, 523.68 um
     - About 280 nets pass the spine's worst SRAM, on 107 um of channel,
       and 650 to 750 cross the spine's east edge in the band, where global
       routing overflowed at 196 and 207.9 um (runs TB13, TB19). The
       floorplan gives the band what the die goal of 9.327 mm2 leaves.
       Around the partitions of layout BG18 the die is 3777.12 um x
       2468.34 um (9.323 mm2, layout TB30, run U20). It was 3778.08 um x
       2468.34 um (9.326 mm2, layout TB25, run U14) around those of BG16 and
       3720.48 um x 2506.14 um (9.324 mm2, run TB20) around those of BG15.
   * - ``RIM_TOP_SOUTH_GAP`` (rim_top)
     - 11.34 um, three rows
     - The FFT store's write data wraps round its corner to the pins below.
   * - ``RIM_TOP_UTILIZATION`` (rim_top)
     - 60%
     - Sizes the spine for the top's cells.
   * - ``RIM_TOP_MARGIN_X``, ``_Y`` (rim_top)
     - 2.88 um, 3.78 um
     - Gap from the partitions to the die edge, six sites and one row. The
       top's ports sit on the band's ends and the spine's foot, and its grid
       needs no ring.
   * - ``RIM_TOP_DIE_LIMIT_MM2`` (rim_top)
     - 7.0
     - The specification's outline. An oversized die is still laid out and
       ``check-outline-rim_top`` fails on it.
   * - ``FOOTPRINT_TCL``, ``LOAD_ADDITIONAL_FILES`` (rim_top)
     - ``pins.tcl``, 0
     - Ports are placed with the floorplan and no pad views are loaded.
   * - ``TAPCELL_TCL`` (rim_top)
     - ``tapcell.tcl``
     - The kit has no tap cells. Rows stop 4 um short of every macro, so the
       rail beside an SRAM still meets a TopMetal1 strap.
   * - ``PDN_TCL``
     - The level's ``pdn.tcl``
     - rim_beam has Metal1 rails, TopMetal1 straps (its supply pins) and
       Metal5 straps over each SRAM. Its TopMetal1 straps are 2.20 um wide
       at a 75.60 um pitch, offset 13.60 um plus ``SRAM_WEST_GAP``, so that
       their via stacks leave the strip's Metal2 to Metal5 free. rim_top
       adds 8 um TopMetal2 straps at a 90 um pitch a rail (its supply pins),
       37 um apart, beyond the 5 um of rule TM2.bR.
   * - ``POST_FLOORPLAN_TCL``
     - Scan swap, and edge pins at rim_beam
     - Every non-scan flop becomes its scan twin before the grid is built.
   * - ``MACRO_PLACEMENT_TCL``
     - The level's own
     - SRAM column and pin channels of rim_beam, with the column
       ``SRAM_WEST_GAP`` east of the core's west edge. Partitions in the
       quadrants and SRAM stacks in the spine of rim_top.
   * - ``POST_MACRO_PLACE_TCL`` (rim_top)
     - ``regions.tcl``
     - The three pass-through stages are held at the west pins, the centre
       and the east pins.

3.3 Placement
-------------

Placement takes the settings below.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Setting
     - Value
     - Reason
   * - ``PLACE_DENSITY``
     - 0.68 rim_beam, 0.60 rim_top (platform 0.65)
     - rim_top kept 0.60 after run E2 gave the same result at it. No reason
       is recorded for rim_beam's value.
   * - ``POST_GLOBAL_PLACE_TCL``
     - Reset tree, shared ties and scan stitching at rim_beam
       (``post_global_place.tcl``), scan stitching at rim_top
     - Chains are stitched by location once the flops are placed.
   * - Reset tree (rim_beam)
     - ``reset_tree.tcl`` on ``rst_n``, at most 8 loads a buffer,
       repeaters every 350 um, ``sg13g2_buf_4`` leaves, ``sg13g2_buf_16``
       above
     - The net is rebuilt by location and kept from the repairs, because
       the old buffer chain on it missed recovery at placement with a
       fitted RC table (run RC2). Its nets are marked ``hold_release``, so
       that hold repair after the tree can still pad the removal checks.
   * - Scan-enable tree (rim_beam)
     - ``reset_tree.tcl`` on ``scan_en``, ``SCAN_TREE_CELLS``
       ``sg13g2_inv_1``, ``sg13g2_inv_2``, ``sg13g2_buf_4`` by level
     - The same planned tree once the stitch has joined every scan enable
       to it: 1,206 cells for 7,845 loads, where the repairs had left
       1,558 (run BG14). The two inverter levels cancel, which the script
       checks.
   * - Shared ties (rim_beam)
     - ``tie_share.tcl``, 8 tied SRAM pins a tie cell within 40 um
       (``TIE_SHARE_SPAN``), and again after the ECO's repair
     - The SRAM input nets are kept whole, so no repair merges the ties on
       the BIST pins. The tie of the middle pin of each group stays. The
       ties fell from 1,575 (run BG13) to 1,065 (run BG14).
   * - ``AREA_RECOVERY`` (rim_beam)
     - 1
     - The partition's outline follows its cell area, so the repairs after
       placement, after the tree and after global routing give the slack
       beyond their stage's margin back as area (``repair_timing
       -recover_power 100``). At rim_top, whose die the band and spine set,
       it left global routing 108 edges over (run TB14).
   * - ``RECOVERY_SETUP_FLOOR`` (rim_beam)
     - 1.3 ns
     - The recovery after the tree and after global routing leaves every
       path at least this far from failing, above the stage-margin check's
       window of 1 ns and the loss of global routing, so it spends no
       slack that placement has judged (run BH10).
   * - ``LONG_NET_DRIVER_CAP``, ``LONG_NET_DRIVER_SLACK``,
       ``LONG_NET_DRIVER_MAX_DRIVE``
     - 0.025 pF, 1.5 ns, drive 1 rim_beam; 0.025 pF, 2.0 ns, drive 2
       rim_top
     - After each stage's repairs and recovery, a cell of drive d up to the
       maximum on at least d times 0.025 pF of estimated wire, on a path
       within the slack named of failing, takes the cell of drive 2d
       (``long_net_drivers.tcl``). Coupling on crowded long nets is beyond
       the layer table, and such a net of 180 um lost 0.28 ns to sign-off
       behind a ``sg13g2_a21oi_1`` (run SM12). The partition's loss from
       global routing fell from 0.255 to 0.076 ns (runs BH6, BH7). At the
       top the band's inverters drive up to 0.25 pF, and the repair after
       global routing sized one of them down, which cost a merge register
       0.81 ns from placement to sign-off (run TB22).
   * - ``LONG_NET_DRIVER_BUFFER`` (rim_beam)
     - ``sg13g2_buf_2``
     - A driver that the rule above picks but that has no twin of drive 2d
       (an XNOR or XOR gate, for example) gets this buffer after it
       instead. Such an XNOR on 425 um lost 0.54 ns from global routing to
       sign-off, its wire 0.059 pF estimated and 0.102 pF extracted (probe
       BH22). rim_top names no buffer, so such a driver is left as it is.
   * - ``MATCH_CELL_FOOTPRINT``
     - 0 (platform 1), on the flow's command line
     - The platform lets a repair swap a cell only for one of the same
       width, so a weak driver could be buffered but never sized up. Its
       setting overrides a level's.
   * - ``POST_RESIZE_TCL``
     - ``place_repair.tcl``
     - A setup repair ahead of legalisation, so that the placed timing reads
       what the layout can reach before the tree.
   * - ``LEVEL_PLACE_SETUP_MARGIN``
     - 0.55 ns rim_beam, 0.40 ns rim_top
     - Setup margin of that repair. ``make place-gate-LEVEL`` fails in a
       mode whose placed setup slack is below it, unless the miss is listed
       in ``signoff/pending``. It is meant to cover the setup lost from
       placement to sign-off (section 5). On the wider partitions the top's
       placement lost 0.330 ns at a scan input with a margin of 0.30 ns
       (probe TH24), 0.743 ns at the sequencer's state with 0.33 ns (TH26)
       and 0.012 ns with 0.40 ns (TH27).
   * - ``LEVEL_CLOCK_GATE_LATENCY``
     - -0.16 ns rim_beam, -0.75 ns rim_top
     - Ideal latency at the clock gates' clock pins
       (``clock_gate_latency.tcl``), which the placement repair and the
       placed timing read. The tree reaches a gate before its registers, and
       run SM1 found placement's worst loss to sign-off at a gate's enable.
       The partition's value is the median gate-to-register delay of run F4
       at the slow corner. The top's is that of layout TB29 at the median
       register (0.75 ns; 0.50 ns at the median gate), since its largest
       gates clock most registers. Ideal latency on a pin carries to every
       pin behind it, so the registers that the gates clock take 0 ns, since
       the tree balances them with the rest (6,220 pins in the partition,
       run BH7).
   * - ``LEVEL_CLOCK_GATE_PLACE``
     - 0 rim_beam, 1 rim_top
     - With 1, each clock gate moves to the centre of the cells on its gated
       clock net ahead of the placement repair
       (``clock_gate_place.tcl``), and legalisation gives it a site. The
       placer weighs no clock net and leaves a gate beside its enable's
       logic; the tree then moves it to its registers. On the top's layout
       TB29 the tree moved ``u_merge.u_store_gate`` 499 um, and its enable
       lost 1.47 ns from placement to sign-off, against the placement's
       margin of 0.40 ns.
   * - ``LEVEL_BLOCK_CLOCK_LATENCY``
     - none rim_beam, -1.11 ns rim_top
     - Early ideal latency at the partitions' clock pins, on top of the
       view's shortest clock tree path (``clock_gate_latency.tcl``), read by
       the placement repair, the placed timing and the stage-margin check.
       With ideal clocks the timer clocks a partition's captures early by
       that path (0.811 ns, slow), while the tree balances the partition's
       latest registers with the top's. On layout TB27 ``u_beam2/clk`` was
       clocked 0.637 ns after the port and the register driving its
       ``pk_ready`` 2.559 ns after it, 1.922 ns apart, so placement read the
       partition inputs up to 0.867 ns optimistic (run SM22). Launches from
       the partition keep the view's longest path.
   * - ``PRE_DETAIL_PLACE_TCL``
     - ``region_adopt.tcl``
     - A buffer that stands in a region joins its group, so that
       legalisation does not push it away from the nets it serves.
   * - ``SLEW_MARGIN``
     - 60%
     - A gate at the 2.5 ns slew limit across a channel cost up to 2 ns of
       setup in the partition, so every repair keeps 60% of each limit in
       hand. At rim_top, partition outputs driven at 1.1 ns of slew across
       the band read up to 0.66 ns slower routed than estimated (run SM5).
   * - Port buffers
     - ``port_buffers.tcl`` ahead of the placement repair
     - A buffer alone on a port's net is marked dont_touch, because the
       setup repair removed the input buffer of ``cfg_gain_shift[2]`` in run
       BG12 and sign-off asks for one at every port. A port wired straight
       to a partition or SRAM pin first gets a buffer of its own. Each kept
       buffer is sized for its wire first, ``sg13g2_buf_4`` beyond 150 um
       and ``sg13g2_buf_8`` beyond 400 um, since no later repair may size
       it. The partition's scan outputs reach the top's foot past the
       south SRAM stack, where no repeater can stand (run TB8).
   * - Partition views (rim_top)
     - The partition's routed Liberty, the placed LEF
     - Placement times the partitions as the back end does. With ideal
       clocks the timer takes each view's clock tree path back on the
       partition's clock pin as negative latency.
   * - ``HOLD_SLACK_MARGIN``
     - 0.15 ns rim_beam, 0.25 ns rim_top
     - The SRAM inputs need the hold margin, and each level's repair after
       global routing covers what its estimate loses to sign-off (section
       5). In the partition that loss reached 0.111 and 0.144 ns at the
       slow corner (probes BH21, BH25), and 0.155 ns once, above this
       margin (BH31), while a margin of 0.20 ns took 45,000 um2 more
       (BH32). At the top, with 0.22 ns the AXI read registers behind the
       clock crossing lost 0.271 ns, since the estimate read the clk tree
       0.38 ns slower than extraction (run TH12).

3.4 Clock tree
--------------

The clock tree and the repairs behind it take the settings below, from
``flow/common/backend_settings.mk``, the levels' ``config_backend.mk`` and
their ``LEVEL.mk``. The skew and leaf slew limits reach the tree builder
as options of the layout tool's own, which stand in the tools folder.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Setting
     - Value
     - Reason
   * - ``CTS_BUF_LIST``
     - Buffers and inverters of ``clock.txt``
     - Section 2.3.
   * - ``CTS_CLUSTER_SIZE``
     - 8
     - The cells' fanout limit of eight binds the tree's leaves too.
   * - ``CTS_CLUSTER_DIAMETER``
     - 60 um
     - Wider clusters put clock gates on both sides of an SRAM on one leaf
       net, with 0.16 ns of slew at the typical corner.
   * - ``CTS_MAX_SKEW``
     - 0.15 ns
     - Keeps the builder from spending skew on timing.
   * - ``CTS_MAX_SINK_SLEW``
     - 0.20 ns at the slow corner
     - About 150 ps at the typical corner, sign-off's clock-pin limit.
   * - ``SKIP_CTS_REPAIR_TIMING``
     - 1
     - Timing is repaired in the hook, after the SDC is read again with the
       tree built, so that port budgets count from the mean clock arrival.
   * - ``PRE_CTS_TCL``
     - ``backend_pre_cts.tcl``, at rim_top after ``backend_clock_root.tcl``
     - Lays the back end's tracks, cuts the rows that abut an SRAM edge with
       their rails, removes the placement regions and frees the clock nets
       from dont_touch. At rim_top a ``sg13g2_buf_16`` root is put at the die
       centre for ``clk``.
   * - ``POST_CTS_TCL``
     - ``backend_post_cts.tcl``, at rim_top after ``backend_clock_skew.tcl``
     - Buffers a clock of ten registers or fewer that has no tree, moves
       the SRAM clock pins to early taps, repairs design rules, setup and
       hold, and checks the ``scan_en`` tree (at most
       8 loads a net). At rim_top ``aclk`` is first delayed by up to 24
       ``sg13g2_buf_2`` until it meets ``clk`` at the crossing registers.
   * - ``LEVEL_CTS_SETUP_MARGIN``, ``LEVEL_CTS_SETUP_GATE``
     - 0.35 ns rim_beam; 0.70 ns rim_top, gated at 0.30 ns
     - Setup margin of the repair behind the tree. ``cts-LEVEL`` then fails
       unless setup at the slow corner, on wires estimated from the
       placement, is at least the gate, which is the margin unless the level
       sets it apart. The margin is meant to cover the setup lost from the
       tree to sign-off (section 5). At rim_top the repair reached 0.627 to
       0.79 ns when asked for 0.70 ns (runs TB9, TB16, TB20), and 0.345 ns
       in run TB27, on the gain shift into the west partitions, 1.4 mm of
       repeated wire from the die's centre. That input reached 0.451 ns
       after global routing and more than 0.818 ns after the routed ECO.
   * - ``LEVEL_SRAM_CLOCK_LEVEL``
     - 1 rim_beam, 2 rim_top (``sram_clock.tcl``)
     - Each SRAM clock pin leaves its leaf for a ``sg13g2_buf_8`` of its
       own beside the SRAM, fed from the tree's net at this level below the
       clock port, or from the next net down where that one has no room
       under the fanout limit. The SRAM is clocked early, so that its input hold can be met
       without delay chains. Run AC1 found 1,080 hold cells in front of the
       partition's SRAM inputs, and 4.45 ns or more of input setup slack to
       give up. A leaf buffer that is left without a load is removed, and a
       trunk buffer (``SRAM_CLOCK_TRUNK_CELL``, ``sg13g2_buf_16`` at
       rim_top) drives at most eight SRAM buffers, the cells' fanout limit.
   * - ``BACKEND_FREE_PORTS``
     - ``scan_en``
     - Freed from its case analysis, so that the shift paths get hold
       repair.
   * - ``HOLD_DELAY_CELLS``
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
     - Released for the hold repair alone (section 2.2). The repair takes
       the cell of most delay for its area, and with the largest delay cell
       free it put an ``sg13g2_dlygate4sd3_1`` (0.73 ns slow, 0.29 ns fast)
       on a D pin that a path of 0.88 ns setup slack shares, where 0.11 ns
       of fast-corner hold was missing (layout BG17). That cell stays
       barred.
   * - ``LEVEL_CTS_HOLD_MARGIN``
     - ``none`` at both levels
     - Hold margin of the repair behind the tree, or ``none`` for no hold
       repair there. The estimate from the placement lost up to 0.30 ns of
       the top's hold at the fast corner (run TH6), and up to 0.594 ns of
       the partition's at its reset pins (run SM12). A tree margin that
       covers it took 7,905 cells at the top (run TH5), so both levels
       repair hold after global routing alone.
   * - ``BACKEND_MACRO_HALO``
     - The floorplan's halo, 2 um
     - Cut rows keep it, for the n-well spacing of rule NW.b1.

3.5 Global route
----------------

Global routing takes the settings below.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Setting
     - Value
     - Reason
   * - ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``
     - Metal2, Metal5
     - Section 2.4, for signals and clocks alike.
   * - ``ROUTING_LAYER_ADJUSTMENT``
     - 0.05 rim_beam, 0.0 rim_top (stock 0.5)
     - The partition's layers keep 5% of their tracks in reserve, as the
       platform's own routing script does. With that reserve the top left
       ten edges in the band beside the east partitions one track over,
       each with free tracks (probe TH30), so its layers keep none.
   * - ``ROUTING_UPPER_LAYERS``, ``ROUTING_UPPER_ADJUSTMENT`` (rim_top)
     - Metal4 Metal5, 0.0
     - The few edges left crowded lie where the band meets the spine and at
       the partitions' corners, on these layers, so they keep no tracks in
       reserve.
   * - ``GLOBAL_ROUTE_ARGS`` (rim_top)
     - 100 congestion iterations, overflow allowed
     - The last crowded edges need more rip-up passes, and the route gate
       judges the result.
   * - ``LEVEL_GRT_SETUP_MARGIN``, ``LEVEL_GRT_SETUP_GATE``
     - 0.30 ns rim_beam; 0.53 ns rim_top, gated at 0.40 ns
     - Setup margin of the repair after global routing
       (``SETUP_SLACK_MARGIN``). ``grt-LEVEL`` then lets detailed routing
       start only with no overflow and setup at the slow corner at or above
       the gate, which is the margin unless the level sets it apart. The
       margin is meant to cover the setup lost from global routing to
       sign-off (section 5). The top's gain shift into the west partitions
       read 0.451 ns there in run TB27.
   * - ``LEVEL_GRT_HOLD_DELAY_CELLS``
     - 1 at both levels
     - With 1, the stage's repairs run in ``backend_post_grt.tcl`` in place
       of the stock ones (``SKIP_INCREMENTAL_REPAIR``), and its hold repair
       may take the delay cells, which the stock repair finds barred: run
       BH2 met the partition's hold with 683 cells there, where buffers
       alone took 2,535 (run BH1).
   * - RC table
     - ``flow/LEVEL/layer_rc.csv``, rows per corner, read by
       ``layer_rc.tcl``
     - Each level's table is fitted per corner to sign-off's extraction of
       its final layout (rim_beam run F6, rim_top run TS4, with the top's
       Metal5 rows refitted to run TS10), because the flow's single table
       missed that extraction on every metal layer (run RC3). The top's long runs give its Metal4 and Metal5 a fitted
       capacitance 27% and 42% above the partition's. A session with one
       corner takes the rows of the corner whose cell library it reads.
   * - ``LEVEL_PRE_GLOBAL_ROUTE_TCL`` (rim_top)
     - ``backend_block_diodes.tcl``, ``sg13g2_antennanp``
     - The partition's placed view carries no antenna figures, so every
       partition input, and every gate that a partition output drives, gets
       a diode. ``make antenna-rim_top`` holds the merged GDS to a stricter
       form of the PDK's antenna deck, built from the installed deck at each
       run, in which a diode protects only the layers from the one that
       joins it upwards. On the final layouts it found no marker in any of
       its 31 rules, on TB30 (run AN10). The earlier layouts TB23 to TB28,
       and the partitions BG15 to BG17 (``make antenna-rim_beam``), were
       clean as well (runs AN1 to AN9).
   * - ``CAP_MARGIN`` (rim_top)
     - 15%
     - Sign-off's slow corner has 12% more wire capacitance, and a partition
       output read 304.7 fF there against its 300 fF limit.

3.6 Detailed route
------------------

Detailed routing takes the settings below.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Setting
     - Value
     - Reason
   * - ``DRT_TIME_LIMIT``
     - 5,400 s
     - A route that has not converged by then is stopped. The option that
       passes it is the layout tool's own and stands in the tools folder.
   * - Tracks
     - 0.48 um in x, 0.42 um in y
     - Laid before the tree (section 2.4).

3.7 ECO
-------

The ECO stage repairs the routed design on its extraction, with the
settings below. The repair is a command of the layout tool's own, which
the stage sources from its hook in the tools folder.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Setting
     - Value
     - Reason
   * - ``ECO_SETUP_MARGIN``
     - 0.30 ns
     - About what sign-off's 12% higher slow-corner wire capacitance costs a
       long net. The repair runs on the routed design's extraction.
   * - ``LEVEL_ECO_HOLD_MARGIN``
     - 0.10 ns at both levels
     - Hold margin on the extraction, which sign-off's loses nothing to, so
       the higher margins before routing are not carried here. With the
       top's, the routed repair put in 3,729 cells more (run TH1).
   * - ``LEVEL_ECO_HOLD_DELAY_CELLS``
     - 1 rim_beam, 0 rim_top
     - With 1 the routed hold repair may take the delay cells, which are
       barred again after it. In the partition the 274 endpoints that
       extraction put below the hold margin took 935 buffers alone, and
       502 cells with the delay cells, 2,636 um2 less (probe BH20). rim_top
       repairs with buffers alone, the default.
   * - Crosstalk buffering
     - Off
     - No limit of the project asks for it, and it costs buffers and tracks
       round the SRAMs. The setting stands in the tools folder.

3.8 Final and views
-------------------

The final stage, the GDS and the views take the settings below.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Setting
     - Value
     - Reason
   * - ``FILL_CELLS``
     - ``sg13g2_fill_1``, ``_2``, ``_4``, ``_8`` (platform adds both decaps)
     - Decap cells break rule M1.b.
   * - ``USE_FILL``
     - 1
     - Metal fill is drawn.
   * - ``FILL_CONFIG`` (rim_beam)
     - The platform's rules without TopMetal2
     - The top's TopMetal2 straps cross the partition.
   * - ``ADDITIONAL_GDS`` (rim_top)
     - The 256x32 SRAM and the partition's final GDS
     - Merged into the top's GDS.
   * - Partition views at rim_top
     - Routed Liberty from the clock tree on
     - The tree is balanced against the partition's insertion delay (1.39
       to 1.90 ns at the slow corner), and the top is timed as sign-off
       times it. New partition views run the top again from the tree on.
   * - Views (``views-L``)
     - One corner a session, SDC without ``set_driving_cell``
     - No view takes another corner's clock-to-output, and the slow
       library's buffer is bound into no arc.
   * - Extraction (``extraction-LEVEL``)
     - Every corner, by the sign-off command's timing step, into
       ``build/signoff/LEVEL_extraction/parasitics``
     - The routed views read it. Its timing verdict is left to
       ``signoff-LEVEL``.
   * - Routed views (``views-LEVEL-routed``)
     - Each corner's Liberty from the final database with that corner's
       extraction, one corner a session, SDC without ``set_driving_cell``
     - The flow's own extraction is of one corner, and views written from
       it put the partition's port timing up to 215 ps off sign-off's (run
       HV1).

4 RC table
==========

4.1 Table
---------

Each level reads its own table, ``flow/rim_beam/layer_rc.csv`` and
``flow/rim_top/layer_rc.csv``, through ``layer_rc.tcl``, which sets each
row on the session's corner: ``set_layer_rc`` for Metal2 to Metal5 and the
vias, ``set_wire_rc`` for signal and clock wire. The estimate before routing
and the repairs up to global routing use it. The flow's own extraction after
routing reads the kit's rules file, which prices a via at the LEF's 20 ohm.

``rc_correlate.py`` writes the table. Each metal row is fitted per net to
sign-off's SPEF of that corner, weighted by inverse length, from the routed
length of every net on each layer. Each via row is the fitted resistance per
cut. The wire rows are extracted resistance and capacitance over routed
length of each kind of net, so they carry the level's mix of layers. The
table below gives the typical corner of both tables, resistance in ohm per
um and capacitance in fF per um.

=============  ==================  ==================
Entry          rim_beam (R, C)     rim_top (R, C)
=============  ==================  ==================
Metal2         0.448, 0.122        0.450, 0.131
Metal3         0.445, 0.151        0.443, 0.173
Metal4         0.431, 0.123        0.437, 0.165
Metal5         0.442, 0.116        0.441, 0.188
Via1 to Via4   20.0 to 20.1 a cut  20.0 to 20.1 a cut
Signal wire    3.697, 0.138        2.296, 0.175
Clock wire     3.666, 0.115        3.485, 0.122
=============  ==================  ==================

The top's long Metal4 and Metal5 runs in the band and spine couple 34% to
62% more capacitance per um than the partition's, which is why each level
has its own table. ``make rc-correlation-LEVEL`` writes a fitted table
beside its comparison, and with ``LEVEL_RC_REFIT`` set to a list of entries
it fits those alone and keeps the rest of the level's table. The top's
Metal5 rows were refitted so to run TS10 and its Metal4 rows to run TS14,
and its other rows are still the fit to TS4.

4.2 Correlation
---------------

The 5% target is judged as 11.5 RC table and stage margins of the
specification states, by ``make rc-correlation-LEVEL`` on the level's
whole sign-off run. The table below gives the worst routed entry of each
level on its final layout, the same at all three corners.

=========  ======  ==============  ===============================  =======
Level      Layout  Sign-off run    Worst entry                      Run
=========  ======  ==============  ===============================  =======
rim_beam   BG18    F18             Clock wire resistance, +2.4%     RC26
rim_top    TB30    TS15            Signal wire capacitance, -3.8%   RC27
=========  ======  ==============  ===============================  =======

Both runs pass. On layout TB28 the top's Metal4 capacitance, still the
fit to TS4, read 5.3% below the extraction at every corner (run RC23).
Refitted to TS14, it reads 0.4% above it on TB30 (run RC27), built with
the new rows. The partition's table, fitted to sign-off run F6, held
every routed entry within 3.8% on layout BG15 (run RC16 on F13), and on
the wider and lower BG16 its Metal5 capacitance read 4.7% below the
extraction, close to the 5% target (run RC18 on F14). On BG17, of nearly
the same outline, that entry reads 1.0% above the extraction (run RC20).
The top's table, fitted to the top's layout TS4, held every routed entry
within 3.9% on layout TB21 (run RC13 on TS9), but on layout TB23 its
Metal5 capacitance lay 6.4% below the extraction at every corner, the rest
within 2.5% (run RC15 on TS10). Its Metal5 rows were then refitted to TS10
alone. Metal5 read -0.8% on TB24 (run RC17 on TS11) and -0.5% on TB25
(run RC19 on TS12), -1.5% on TB27 (run RC21), -2.4% on TB28 (run
RC23) and -1.6% on TB30 (run RC27). Against the
earlier layouts Metal5 read 5.4% above the fit (RC8) and 5.7% below it
(RC10), so its coefficient moves by about 6% between layouts of one
floorplan, and each table holds it only as long as the layout does.
Metal1, TopVia1 and TopVia2 carry no signal routing and are unchecked.

5 Stage margins
===============

Each repair aims at a setup margin, which is also its stage's gate unless
the level sets a gate apart: at placement (``LEVEL_PLACE_SETUP_MARGIN``,
``make place-gate-LEVEL``), after the tree (``LEVEL_CTS_SETUP_MARGIN``)
and after global routing (``LEVEL_GRT_SETUP_MARGIN``). Hold is repaired
after global routing alone at ``HOLD_SLACK_MARGIN`` (0.15 ns in the
partition, 0.25 ns at the top), with the delay cells, and on the routed
database at 0.10 ns, with the delay cells in the partition and buffers
alone at the top, and is not gated. Placement puts the clock gates'
measured latency (-0.16 ns in the partition, -0.75 ns at the top) on their
clock pins and 0 ns on the registers behind them, and at the top it first
moves each gate to its registers, where the tree puts it.

``make stage-margins-LEVEL`` measures each stage's loss to sign-off as
section *RC table and stage margins* of the specification defines it, and
judges setup in mode func and hold in both modes. Where sign-off finds no
endpoint of a mode and corner within the window, the endpoints nearest
failing are judged instead, as that section gives, and the check's table
marks their count with ``*``. Before commit 7acb3bb such a row was
unjudged and failed. The table below gives each margin and the worst loss
in ns, mode func, at the slow corner for setup, on the partition's layout
BG18 (run SM27) and the top's layout TB30 (run SM28), both in the release
run MS11 against the whole sign-off runs F18 and TS15. The top's tree is gated at 0.30 ns and its
global routing at 0.40 ns, below their margins of 0.70 and 0.53 ns. The
check's own table prints the top's global-route gate as 0.53 ns, because
``flow/analysis.mk`` passes the margin as that gate, a known discrepancy
of the table against the flow's gate of 0.40 ns. Neither level repairs
hold after the tree, so the losses there are reported and not judged
(n.j.).

======================  ========  ==============  ========  ==============
Stage and check         rim_beam  rim_beam SM27   rim_top   rim_top SM28
                        margin                    margin
======================  ========  ==============  ========  ==============
Placement, setup        0.55      0.232           0.40      **0.696**
Tree, setup             0.35      0.116           0.70      0.413
Global route, setup     0.30      0.080           0.53      -0.132
Tree, hold, slow        none      0.147 (n.j.)    none      0.103 (n.j.)
Tree, hold, fast        none      0.561 (n.j.)    none      0.272 (n.j.)
Global route, hold,     0.15      0.085           0.25      0.195
slow
Global route, hold,     0.15      0.081           0.25      0.200
fast
======================  ========  ==============  ========  ==============

The partition's check passes, and the top's fails at placement. No
endpoint of the top lies within 1.0 ns of failing at sign-off (+1.009 ns),
so its ten nearest are judged, and the nearest is a scan input. The scan
inputs' delay is taken against the register clocked nearest the mean
arrival of ``clk``, while the tree clocks a chain's first register up to
1 ns earlier or later, which placement's ideal clocks cannot see. At
``u_decimator.g_stage[1].outer_i[0]`` (``scan_in[10]``) the register is
clocked 0.25 ns before the reference, and the hold repair after global
routing turned the input's buffer into a delay cell, so placement loses
0.696 ns. ``scan_in[8]``, the fifteenth endpoint from failing, loses
1.493 ns at 1.091 ns of sign-off slack.
This is not mended. One register of the partition,
``u_accumulate.g_reference[0].memory_wdata[32]``, loses 0.693 ns from
placement to sign-off, where the hold repair after global routing puts an
``sg13g2_buf_1`` and an ``sg13g2_dlygate4sd2_1`` on its D pin, and at
1.042 ns of sign-off slack it lies just outside the judged window. Its
short path starts at ``u_accumulate.staged_value[0]``, which the tree
clocks 0.29 ns earlier at the fast corner (0.608 against 0.902 ns), and
that skew is not mended. The record "Runs B11, KM3, KM4, BG18, TB28, SM23, SM24, U17, MS10, RL9 and CI16: peak-list write and stage margins" gives the misses of the layouts before
these and what changed.

In the setup rows of mode shift sign-off finds no endpoint within the
window at either level, so those rows are taken over the nearest ten. They
are reported and not judged.

The losses were taken down at their causes where the worst paths showed
one (record "Runs BH6 to BH19 and BG15: the partition's stage margins
closed"): the ideal latency of the
clock gates no longer reaches the registers behind them, a weak cell on a
long wire near failing takes the next drive after each stage's repairs,
and the partition's recovery after placement keeps every path 1.3 ns from
failing, so that it spends no slack that placement has judged. What
remains is the tree's skew between gated branches, up to 0.22 ns, which
no estimate before the tree sees, and the partition's placement margin of
0.55 ns covers it. The probes showed the worst loss moving by up to
1.4 ns at a single endpoint when one setting changed (runs BH15 to BH19),
so a margin is only shown to hold on the layout that measured it. The
top's placement loss rose from -0.124 ns on TB23 (run SM16) to 0.211 ns on
TB24, at one endpoint (``u_beamformer.beam_data[85]``), with its
placement and tree unchanged: the loss moved because the refitted Metal5
rows changed the routed layout and with it sign-off's slack there. On the
wider partitions the top's placement margin was raised to 0.40 ns
(section 3.3), and its loss was 0.012 ns on TB25 (run SM20) and 0.867 ns on
TB27 (run SM22), which the early latency at the partitions' clock pins
(section 3.3) took to -0.108 ns on TB28 (run SM24). On TB29 the tree
moved a clock gate 499 um to its registers, and the gate's enable lost
1.468 ns (run SM25), which placing the gates at their registers and their
latency of -0.75 ns took away on TB30. The partition's
margins cost 0.49 points of utilization against F10 (62.40% against
61.91%), and the top's long-net drivers and hold margin took its region
from 57.84% to 59.10%. On layout BG18 the partition stands at 62.33% (run
U17). The earlier runs are recorded in "Run SM1: rim_beam setup margins by
stage", runs SM3, SM4 and SM10 to SM14, and "Runs BH1 to BH5 and TH1 to
TH11: hold by stage".
