.. ============================================================================
.. rim_top_flat_timing.rst
.. Flat timing of the top across its partitions
.. ============================================================================

=======================================
Runs FT1 to FT3: flat timing of rim_top
=======================================

1. Method
=========

Sign-off times the top with each partition as its Liberty view. Flat timing
(``make flat-timing-rim_top``) reads instead the top's final netlist and
SPEF and the partition's final netlist, with the partition's SPEF read once
for each of the four copies (``read_spef -path u_beamN`` after ``link_design
-hier``), in the place-and-route tool. Each mode (func, shift) and corner
(slow, typ, fast) is a session of its own, with the mode's sign-off SDC,
5% derates and propagated clocks, so the partitions' own clock trees are in
every path. The script fails on negative slack, on a warning while the SDC
is read, on more than ten unannotated drivers, and on a session that
crashed or a report it cannot parse. Its self-test rejects a summary with
negative setup slack, one without hold slack and a missing SPEF.

2. Results
==========

FT1 timed the layouts of runs TR5 and F3 (commit 1351c2a), FT2 the layouts
that run TS3 signs off (commit e550228). Slack is in ns. The boundary
columns give the worst path through a partition's pins, and the last the
mean clk arrival at the registers of the copy furthest from the top's,
less the top's.

======  ======  ===========  ==========  ===============  ==============  ===========
Run     Mode    Corner       Setup       Hold             Boundary setup  Arrival
======  ======  ===========  ==========  ===============  ==============  ===========
FT1     func    slow         +0.283      +0.309           +0.290          -0.225
FT1     func    fast         +1.920      +0.134           +1.920          -0.066
FT1     shift   fast         +27.167     -0.0002 (2)      +27.220         -0.066
FT2     func    slow         +0.268      +0.234           +0.379          -0.213
FT2     func    typ          +1.241      +0.214           +1.241          -0.110
FT2     func    fast         +1.776      +0.131           +1.776          -0.050
FT2     shift   slow         +22.610     +0.234           +23.289         -0.213
FT2     shift   typ          +25.241     +0.222           +25.674         -0.110
FT2     shift   fast         +26.818     +0.131           +27.089         -0.050
======  ======  ===========  ==========  ===============  ==============  ===========

FT1 failed on two removal checks from aresetn to the AXI reset
synchronizer in shift mode at the fast corner, the same pair that sign-off
run TS2 failed by 0.030 ns. Those stages have no removal check in shift mode
since commit f9039c8 (record "Run TS2"), and FT2 passes in every mode and
corner. Every driver inside the partitions was annotated, and one top-level
driver had no parasitics.

The partitions' registers are clocked 0.05 to 0.21 ns before the top's, by
corner, because the top's tree was balanced against the insertion delay of
the partition's timing views. No useful skew was added at the partition
clock pins.

3. Not checked
==============

- Each level's SPEF is the flow's own extraction, read at every corner,
  where sign-off scales capacitance by 1.12 at slow and 0.88 at fast.
- The final netlists leave out the antenna diodes that the SPEF names, so
  their pin capacitance (682 nets in FT1) is missing from both levels.
- The port budgets take a partition register as clk's reference pin here,
  and a top register in sign-off, which moves port slack by up to about
  0.2 ns at slow.

4. Run FT3
==========

Run FT3 times the frozen copy of the layouts that sign-off runs F4
(rim_beam, commit e550228) and TS3 (rim_top, commit 3242cf0) passed, with
the work tree on commit f542072. It meets both items of section 3 on the
extraction and the diodes. The third, on the port budgets, still stands.

4.1 Inputs
----------

Each session now reads, for its corner, the SPEF that sign-off itself
extracted for each level (``parasitics/CORNER.spef`` of the sign-off run).
The folders are the make variables ``FLAT_SPEF_rim_top`` and
``FLAT_SPEF_rim_beam``, by default ``build/signoff/rim_top_full/parasitics``
and ``build/signoff/rim_beam_full/parasitics``, where ``make signoff``
writes them. Sign-off extracts each layout once with its own via
resistance and writes that network at each corner with the capacitance
unit scaled (``*C_UNIT`` 1.12, 1 and 0.88 PF at slow, typ and fast). The
probe net inside every copy read 6.3, 5.6 and 5.0 fF at the three corners,
so the scale reached the timer.

The flow's final netlist ``6_final.v`` is written with ``-remove_cells``
over every master that the flow scripts class as physical only. That class
holds every master of LEF class ``CORE ANTENNACELL``, and so
``sg13g2_antennanp``, although the diode has a signal pin and a Liberty
cell. Flat timing now writes each level's netlist from its final database
with the place-and-route tool (``flow/common/flat_netlist.tcl``) and leaves
out only masters without a signal pin. These are the four fill cells,
since neither layout holds a tap or decap cell. The written netlists
differ from ``6_final.v`` only by the diode instances and by the comment
line at the head of ``6_final.v``. The counts below are the database's own and those found in the
written netlist.

==========  ====================  =========  ===========  ================  ===================
Level       Database instances    Left out   Written      Database diodes   Diodes in netlist
==========  ====================  =========  ===========  ================  ===================
rim_top     122,462               79,188     43,274       743               743
rim_beam    95,885                46,272     49,613       4                 4
==========  ====================  =========  ===========  ================  ===================

The top's diodes stand on 664 nets and the partition's on 4 nets of each
copy, at 1.1 fF of pin capacitance each in the slow library.

4.2 Checks
----------

The run now fails before any session on a missing database or SPEF, on a
corner that lacks a SPEF of either level, on a SPEF of another design and
on a netlist whose diode or instance count differs from its database's.
In each session every ``read_spef`` warning fails, counted by file and
kind: nets and pins of the SPEF that the netlist lacks, the nodes that a
dropped pin leaves behind, and any other warning. The tool prints no more
than 1000 warnings of one kind, so a count above that is a lower bound,
and its notice that it stopped fails the run as another warning.

In FT3 every one of the 30 SPEF reads (5 in each session) gave no warning.
Of the top's drivers, 14 have no parasitics: the 13 AXI inputs that the
design leaves unread and inverter ``_32640_``, whose output net ``_10022_``
has no load. Every driver inside the partitions was annotated.

Each new check was seen to fail on a bad input. The self-test (``make
flat-timing-selftest``, 1.2 s) keeps its three cases on summaries and its
case of missing files, and adds a corner without the partition's SPEF, a
partition netlist that lost its diode, and a SPEF with a net and a diode
pin that the netlist lacks, timed by the place-and-route tool on a small
netlist of both levels. The same small netlists with their own SPEFs must
pass. The lines below are from its output, with the paths shortened.

::

    FAIL corner typ: no SPEF of rim_beam given
    FAIL rim_beam: 0 antenna diodes in .../no_diodes/rim_beam.v, 1 in the database
    FAIL func slow: .../unmatched/rim_beam.spef at u_beam0: 1 nets not in the netlist (old_net)
    FAIL func slow: .../unmatched/rim_beam.spef at u_beam0: 1 pins not in the netlist (ANTENNA_2:A)

The session check was also run on the layouts, with the flow's
``6_final.v`` of both levels and sign-off's slow SPEFs at func slow, the
netlist check being passed with count files of no diodes. It failed on 743
diode pins of the top and 4 of each copy, and on the warning limit. Its
setup slack was +0.016 ns, 9 ps above FT3's, which is what the dropped
diode loads are worth on the worst path.

4.3 Results
-----------

The figures below are from FT3 in ns, with the columns of section 2. Each
session took 6.9 to 7.6 s at 4 threads.

======  ======  ===========  ==========  ===============  ===========
Mode    Corner  Setup        Hold        Boundary setup   Arrival
======  ======  ===========  ==========  ===============  ===========
func    slow    +0.007       +0.247      +0.007           -0.220
func    typ     +1.300       +0.202      +1.300           -0.117
func    fast    +1.903       +0.122      +1.903           -0.057
shift   slow    +22.405      +0.247      +23.019          -0.220
shift   typ     +25.350      +0.206      +25.717          -0.117
shift   fast    +27.020      +0.122      +27.254          -0.057
======  ======  ===========  ==========  ===============  ===========

The table below sets FT3 beside FT2 and beside the figures of run TS3
(``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` of its
``report.json``), which time each partition by its Liberty view. Every
figure passes. In shift mode the setup figures of all three runs are the
recovery check from ``rst_n``.

======  ======  =========  =========  =========  ========  ========  ========
Mode    Corner  Setup FT2  Setup FT3  Setup TS3  Hold FT2  Hold FT3  Hold TS3
======  ======  =========  =========  =========  ========  ========  ========
func    slow    +0.268     +0.007     +0.074     +0.234    +0.247    +0.366
func    typ     +1.241     +1.300     +1.385     +0.214    +0.202    +0.232
func    fast    +1.776     +1.903     +1.890     +0.131    +0.122    +0.130
shift   slow    +22.610    +22.405    +22.275    +0.234    +0.247    +0.366
shift   typ     +25.241    +25.350    +25.287    +0.222    +0.206    +0.232
shift   fast    +26.818    +27.020    +26.998    +0.131    +0.122    +0.130
======  ======  =========  =========  =========  ========  ========  ========

The worst setup path at func slow runs from
``u_beam0/u_rank.entry_power[0][2]$_DFFE_PN0P_`` to
``u_merge.entries[31][2]$_DFF_P_``, the endpoint of TS3's worst setup
(+0.074 ns from ``u_beam0/pk_data[2]``). FT2 gave this path +0.468 ns. It
leaves the partition through a ``sg13g2_buf_1`` and crosses the top on
three nets of about 0.19 pF each, with slews near 1 ns::

       Cap     Slew    Delay     Time   Description
     0.190    0.980    0.891    3.696 v u_beam0/output8999/X (sg13g2_buf_1)
     0.192    0.773    0.953    4.724 ^ rebuffer9848/Y (sg13g2_inv_2)
     0.194    1.057    1.240    6.029 v remap16423/Y (sg13g2_inv_1)
     0.066    0.994    1.208    7.302 ^ remap16424/Y (sg13g2_a22oi_1)
                                0.007   slack (MET)

A session on FT3's netlists that read both SPEFs at slow (``report_net``)
put those four nets at 0.184, 0.189, 0.191 and 0.064 pF of wire in
sign-off's extraction against 0.166, 0.172, 0.174 and 0.058 pF in the
flow's. The two changes of FT3 were also separated. A func slow session on
FT3's netlists with the flow's ``6_final.spef`` of both levels gave setup
+0.268 ns and hold +0.234 ns, FT2's figures, and boundary setup +0.373 ns
against FT2's +0.379 ns. With the flow's extraction the diodes therefore
cost 6 ps at the boundary and nothing on the worst paths. With sign-off's
they cost 9 ps on the worst path (section 4.2), and the rest of the
0.261 ns lost at func slow comes from sign-off's extraction.

FT3 is 0.067 ns below TS3 on the same endpoint. TS3 takes the partition's
part of the path, from its register to ``pk_data[2]``, from the Liberty
view, which is characterized on the flow's extraction. That is the likely
cause, and it was not separated further.

The hold figures at func slow differ from TS3 on the same path
(``scan_in[15]`` to ``u_axi_slave.aw_addr[8]$_DFF_PP0_``) because clk's port
budgets count from a partition register here (``u_beam2/...`` by
``at_mean_arrival``) and from a top register in sign-off, as in FT1 and
FT2. At typ the worst hold lies inside a partition
(``u_accumulate.g_reference[2].mask_select[2]`` to the SRAM's ``A_BM``),
where F4 gives +0.201 ns on the same path. At fast it lies on the output
``s_axi_bvalid``, where TS3's output hold check gives +0.146 ns on the same
path. That difference was not analysed.

4.4 Command
-----------

The run was made with the command below and took 44.0 s, of which 0.2 s
went to each of the two netlists. Its results are in ``build/flat_h/ft3``.

::

    make flat-timing-rim_top FLAT_TIMING_OUT=/work/main/build/flat_h/ft3 FLOW_THREADS=4 \
        FLAT_DB_rim_top=/var/cache/palembango/snap_f4ts3/rim_top/6_final.odb \
        FLAT_DB_rim_beam=/var/cache/palembango/snap_f4ts3/rim_beam/6_final.odb \
        FLAT_SPEF_rim_top=/var/cache/palembango/snap_f4ts3/rim_top/signoff_parasitics \
        FLAT_SPEF_rim_beam=/var/cache/palembango/snap_f4ts3/rim_beam/signoff_parasitics

4.5 Not checked
---------------

- The libraries and LEFs were read from the platform folder of the live
  build and the SDCs from the work tree, not from the frozen copy. The SDCs
  are unchanged since commit e550228.
- The port budget item of section 3 stands.
- ``make flat-timing-rim_top`` was not run on the default folders of the
  live build, which were being rebuilt.

Run FT4: flat timing of the layouts of commit bcc8116
=====================================================

Run FT4 (``make flat-timing-rim_top`` after the whole sign-off runs F7 and
TS4) timed the top's final netlist with the four partitions' netlists, the
antenna diodes in, each corner with its sign-off extraction. The table
below gives the results.

=====  ======  ===========  ==========
Mode   Corner  Setup (ns)   Hold (ns)
=====  ======  ===========  ==========
func   slow    +0.748       +0.314
func   typ     +1.693       +0.175
func   fast    +2.205       +0.109
shift  slow    +23.645      +0.314
shift  typ     +25.990      +0.174
shift  fast    +27.327      +0.089
=====  ======  ===========  ==========

Setup and hold are met in every mode and corner. The check fails on its
annotation rule, since the top has 11 drivers without parasitics against
the 10 that it allows a region::

    FAIL func slow: top: 11 unannotated and 0 partly annotated drivers, more than 10

Besides AXI ports whose nets are joined at the pins, they are the leaf
buffers of the clock tree that each SRAM left when its clock pin moved to
an early tap: ten at the top and four in each partition drive a net with
no load, so the extraction has no wire for them. Those 26 buffers serve
no function. The SRAM clock step leaves them in place, and removing them
would rebuild both levels after their sign-off; the miss stands in
``signoff/pending``.

Run FT5: flat timing of the layouts of commit 6bc6c5a
=====================================================

Run FT5 (``make flat-timing-rim_top`` after the whole sign-off runs F8
and TS5) repeated FT4 on the layouts of commit 6bc6c5a, whose SRAM clock
step removes the leaf buffers that its moves leave without a load. The
table below gives the results.

=====  ======  ===========  ==========
Mode   Corner  Setup (ns)   Hold (ns)
=====  ======  ===========  ==========
func   slow    +0.486       +0.343
func   typ     +1.529       +0.227
func   fast    +2.014       +0.108
shift  slow    +23.820      +0.343
shift  typ     +26.167      +0.227
shift  fast    +27.523      +0.108
=====  ======  ===========  ==========

The check passes in every mode and corner. No driver inside the top or a
partition lacks parasitics; the 13 drivers without them are AXI input
ports (``s_axi_araddr[0]`` and twelve more), whose nets are joined at the
pins and which the annotation rule does not count. Flat setup at the slow
corner is 0.270 ns below the top's own sign-off (+0.756 ns), which times
the partitions by their views. Its worst path runs from a register of
``u_beam1`` (``u_history.reserved[2]``) to the scan output ``scan_out[4]``
against the port's output budget, and was not traced further.

Run FT6: the layouts of commit a17a486
======================================

Run FT6 (``make flat-timing-rim_top``) timed the top of run TB20 with the
four partitions of run BG14 in place, each level with its own sign-off
extraction (runs TS6 and F9). It passes in every mode and corner. The
table below gives the worst slack (ns).

=====  ======  =========  =========
Mode   Corner  Setup      Hold
=====  ======  =========  =========
func   slow    +0.669     +0.319
func   typ     +1.659     +0.214
func   fast    +2.054     +0.104
shift  slow    +23.521    +0.369
shift  typ     +25.998    +0.217
shift  fast    +27.383    +0.104
=====  ======  =========  =========

Flat setup at the slow corner is 0.228 ns below the top's own sign-off
(+0.897 ns), which times the partitions by their views, and flat hold at
the fast corner 0.015 ns below it (+0.119 ns). The paths were not traced.
