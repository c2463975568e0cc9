.. ============================================================================
.. interface.rst
.. Palembango-RIM ports, registers and access ordering
.. ============================================================================

=======================================
Palembango-RIM interface
=======================================

1 Interfaces
============

``rim_top`` has four interfaces: the sample stream in the core clock domain,
the AXI4-Lite slave and the interrupt in the AXI clock domain, and the scan
ports. Each ``rim_beam`` partition has a beam, sequencer, configuration,
peak-list and status interface, all in the core clock domain. This document
gives what a testbench needs to check each of them. The functions behind the
ports are defined in the specification, to which it refers by section title.

Every input is sampled on the rising edge of its clock and every output
changes only after a rising edge of its clock. The table below gives the
clock and the value during reset of each port of ``rim_top``.

===================  ========  ==================================================
Port                 Clock     Value while its domain is in reset
===================  ========  ==================================================
``smp_in_valid``     ``clk``   Ignored
``smp_in_data``      ``clk``   Ignored
``frame_strobe``     ``clk``   Ignored
``smp_out_valid``    ``clk``   0
``smp_out_data``     ``clk``   Not reset, ``smp_in_data`` of three cycles before
``s_axi_awready``    ``aclk``  0
``s_axi_wready``     ``aclk``  0
``s_axi_arready``    ``aclk``  0
``s_axi_bvalid``     ``aclk``  0
``s_axi_rvalid``     ``aclk``  0
``s_axi_bresp``      ``aclk``  Don't care while ``s_axi_bvalid`` is low
``s_axi_rresp``      ``aclk``  Don't care while ``s_axi_rvalid`` is low
``s_axi_rdata``      ``aclk``  Don't care while ``s_axi_rvalid`` is low
``irq``              ``aclk``  0
``scan_out``         none      0 in the RTL (chains are stitched later)
===================  ========  ==================================================

2 Sample stream
===============

2.1 Input
---------

A sample is taken in each ``clk`` cycle in which ``smp_in_valid`` is high.
The source asserts it in exactly one cycle of every five, and
``frame_strobe`` is high only in a cycle in which ``smp_in_valid`` is also
high. ``frame_strobe`` in any other cycle is outside the interface. The
lanes of ``smp_in_data`` are given below, for antenna ``n`` from 0 to 3.

=========================  ==========================================
Bits                       Content
=========================  ==========================================
``32n + 31 : 32n + 16``    I of antenna ``n``, two's complement
``32n + 15 : 32n``         Q of antenna ``n``, two's complement
=========================  ==========================================

2.2 Output
----------

``smp_out_valid`` and ``smp_out_data`` repeat ``smp_in_valid`` and
``smp_in_data`` of three ``clk`` cycles before, in every cycle, whatever the
state of a search. There is no back-pressure, and the sink must accept every
valid cycle. The first output after core reset appears three cycles after
the first input that follows the release of the core reset, and
``smp_out_valid`` stays 0 until then.

The diagram below shows one sample ``A`` passing through.

::

    clk cycle        0    1    2    3    4    5
    smp_in_valid     1    0    0    0    0    1
    smp_in_data      A    .    .    .    .    B
    smp_out_valid    .    .    .    1    0    0
    smp_out_data     .    .    .    A    .    .

2.3 Period numbering
--------------------

The core counts the valid input samples of each TDD period in a position
counter. The counter wraps to 0 after the position given by a copy of
``TDD_PERIOD``, and the sample that carries ``frame_strobe`` takes position 0
wherever the count stands. Both the wrap and a strobe begin a new period, so a
strobe that comes before the wrap ends the period under way early. A strobe at
the wrap begins one period, not two.

While no search runs, the count wraps at the ``TDD_PERIOD`` copied by the last
START, or at 0x0257FF after ``rst_n``. From a START on it wraps at the new
copy. ``rst_n`` clears the count, and the first sample after the release of
the core reset takes position 1. Periods follow the frame from the first
``frame_strobe`` after ``rst_n``.

The periods of a search are numbered from 0. Period 0 is the first period
whose first sample is taken at the pins after the core has taken START, and
every later period begin, by wrap or by strobe, adds one. A period that is
under way when START is taken carries no number and opens no window, even if
its position has not yet reached ``WIN_START``. A window that is open takes
its full count of samples, whatever strobes or wraps fall inside it.

The table below gives an example with a period of 1,400 samples and strobes
at samples 0 and 2,100.

=============  ====================  ===============================
Sample index   Event                 Period number
=============  ====================  ===============================
0              strobe                0
1,400          wrap                  1
2,100          strobe                2, and 1 ends after 700 samples
3,500          wrap                  3
=============  ====================  ===============================

3 AXI4-Lite slave
=================

3.1 Transfers
-------------

The slave follows the AXI4-Lite protocol with 16-bit byte addresses and
32-bit data. It has no ``AWPROT`` or ``ARPROT`` inputs, and every access is
treated alike. Each transfer is one data beat. A testbench must not rely on
the number of cycles between a valid and its ready, or between an address
handshake and its response, because accesses to core resources pass through
the handshake between the clock domains and take several ``aclk`` cycles.
Read data is valid only with ``s_axi_rvalid`` high.

A write takes effect at the ``aclk`` edge at which its ``s_axi_bvalid``
rises. A read returns its data on the R channel after its address handshake.
The order in which a read and a write that are in progress together complete
is free, except as section 7 states.

The response code of every access is given below.

.. list-table::
   :header-rows: 1
   :widths: 50 12 28

   * - Access
     - Response
     - Read data
   * - Address below 0x1000 other than a core resource
     - OKAY
     - Register value, 0 if unlisted
   * - Core resource, answered before the fall of ``rst_n`` or after the
       core reset state has fallen in the AXI domain
     - OKAY
     - Current value
   * - Core resource, answered at the first or second ``aclk`` edge after the
       fall of ``rst_n``
     - OKAY or SLVERR
     - With OKAY the value from before the fall or after the reset (0 for
       ``STATUS``, ``LAGS`` and ``BUSY``, the kept word for ``RESULTS``),
       with SLVERR 0
   * - Core resource, answered at the third ``aclk`` edge after the fall of
       ``rst_n`` or later, until the core reset state has fallen in the AXI
       domain
     - SLVERR
     - 0
   * - Address 0x2000 and above
     - DECERR
     - Not checked

The core resources are ``STATUS``, ``LAGS0`` to ``LAGS3``, ``BUSY0`` to
``BUSY3`` and ``RESULTS``. Software sees a core reset as SLVERR on these
addresses and can poll ``STATUS`` until it answers OKAY.

Writes honour ``s_axi_wstrb`` byte by byte. A byte whose strobe is low keeps
its value, and a pulse or clear-on-one bit in a byte whose strobe is low has
no effect.

3.2 Registers
-------------

The fields of each register are listed below. Access W means write-only
pulses that read 0, R read-only, RW read-write, and RW1C a bit that a write of
1 clears. Bits outside the listed fields read 0 and ignore writes, and writes
to read-only registers are ignored with the response of the table in 3.1.

=======  ============  =======  =============  ======  ============  ===============================================
Address  Register      Bits     Field          Access  Reset         Behaviour
=======  ============  =======  =============  ======  ============  ===============================================
0x000    CTRL          0        START          W       0             Starts a search when ``STATUS.BUSY`` is clear,
                                                                     otherwise ignored (3.6)
0x000    CTRL          1        ABORT          W       0             Stops a running search at once, otherwise
                                                                     ignored (3.6)
0x004    STATUS        0        BUSY           R       0             Set while a search runs
0x004    STATUS        1        DONE           R       0             Set when a search has written its records,
                                                                     cleared when a search starts (3.7)
0x004    STATUS        2        Reserved       R       0             Reads 0; core reset shows as SLVERR   
0x004    STATUS        3        SATURATED      R       0             Saturation flag, cleared when a search starts,
                                                                     held after it ends or is aborted
0x004    STATUS        21:16    Write pointer  R       0             Record that the next result write uses
0x004    STATUS        31:24    Search count   R       0             Searches completed since ``rst_n``, modulo
                                                                     256 (3.7)
0x010    TDD_PERIOD    23:0     Period         RW      0x0257FF      TDD period length minus one, input samples
0x014    WIN_START     23:0     Start          RW      0x000040      Search window start, input samples
0x018    BINS          10:0     Bins           RW      0x400         Bin window length; 0 acts as 1, above 1024
                                                                     as 1024
0x01C    PERIODS       7:0      Periods        RW      0x01          Search periods per search; 0 acts as 1
0x020    SPACING       4:0      SPACING        RW      0x01          TDD periods between search periods, 1 to 31;
                                                                     0 acts as 1
0x020    SPACING       11:8     PHASE          RW      0x0           Number of the first search period; at or
                                                                     above SPACING no period matches (3.5)
0x024    NCO_FREQ      23:0     Frequency      RW      0x000000      NCO phase step per input sample
0x028    GAIN          3:0      SHIFT          RW      0x4           Quantizer gain shift; above 10 acts as 10
0x028    GAIN          10:8     ACC_SHIFT      RW      0x0           Shift ahead of accumulation
0x02C    THRESHOLD     15:0     Threshold      RW      0x0100        Rank threshold on accumulated bins
0x030    IRQ_STATUS    0        DONE           RW1C    0             Set when a search completes, whatever
                                                                     ``IRQ_ENABLE`` holds (3.7)
0x034    IRQ_ENABLE    0        DONE           RW      0             Drives ``irq`` from ``IRQ_STATUS.DONE``
0x040    LAGS0..3      31:0     Lags           R       0             Lag counter of beam 0 to 3, at 0x040 + 4b
0x050    BUSY0..3      31:0     Busy cycles    R       0             Busy-cycle counter of beam 0 to 3, at 0x050 + 4b
0x07C    ID            31:0     Identifier     R       0x52494D01    Constant
0x1000   RESULTS       31:0     Word           R       none          Peak-list SRAM word ``(address - 0x1000) / 4``,
                                                                     repeated up to 0x1FFF (3.5)
=======  ============  =======  =============  ======  ============  ===============================================

The configuration registers (``TDD_PERIOD`` to ``THRESHOLD``) read back what
was last written, including values that act as another value. Their meaning
is defined in the specification sections *Sequencer and windows*,
*Frequency shift*, *Partition input and history* and *Max-hold, accumulation
and rank*. The reset column of ``STATUS`` applies after both resets, and
around a core reset ``STATUS`` answers as the table in 3.1 gives.

3.3 Result records
------------------

``RESULTS`` holds 64 records of four words, record ``n`` at
``0x1000 + 16n``. Their layout is given in the specification section
*Results*. The record written last in a search is the one before
``STATUS`` bits 21:16, modulo 64. Records of a search carry its search count
in word 2, so software can tell them from older records. The SRAM is not
cleared by either reset, so words that no search has written read as
unknown values.

3.4 Clock-domain timing
-----------------------

``aclk`` rises with every second rising edge of ``clk``, as shown below.
START and ABORT are one-cycle ``aclk`` pulses, which the core sees as a level
for two ``clk`` cycles and detects by its edge. An access to a core resource
raises a request level, which is held until its answer or until a core reset
ends the access. The core answers with a level that rises together with the
read data and is held until the request falls, and the next request is raised
only after that answer has fallen. A core reset clears the answer, and that
clearing is never taken as an answer.

::

    clk          _|^|_|^|_|^|_|^|_|^|_|^|_|^|_|^|_|^|_|^|_
    aclk         _|^^^|___|^^^|___|^^^|___|^^^|___|^^^|___
    aclk pulse   _________|^^^^^^^|________________________   START or ABORT, one aclk cycle
    core sees    _________|^^^^^^^|________________________   two clk cycles, edge-detected
    request      _________|^^^^^^^^^^^^^^^|________________   access, held until the answer
    core answer  _____________________|^^^^^^^^^^^|________   held until the request falls
    aclk samples                          ^                   at the next aclk edge

The number of ``clk`` cycles between a request and its answer is not part of
the interface.

3.5 Values outside the register ranges
--------------------------------------

Every configuration register stores the bits of its fields as written and
reads them back unchanged. The core acts on the copy that it takes at START,
with the values outside the documented ranges treated as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Value
     - Outcome
   * - ``BINS`` from 1025 to 2047
     - Acts as 1024. The search window, the lag counts and the capture are
       those of 1,024 bins.
   * - ``SPACING`` from 17 to 31
     - Acts as its value. Period numbers count from 0 to ``SPACING - 1`` and
       start again, and ``PHASE`` from 0 to 15 selects the first search
       period among them.
   * - ``PHASE`` equal to or above ``SPACING`` (``SPACING`` 0 acting as 1)
     - No period matches. START is taken, ``STATUS.BUSY`` is set and
       ``STATUS.DONE`` cleared, but no window opens and ``LAGS`` and ``BUSY``
       do not move. The search stays busy until ABORT or ``rst_n``, and a
       further START is ignored. ABORT ends it without a record, without
       DONE and without a change of the search count.

The address space from 0x1000 to 0x1FFF is decoded on address bits 12 and
9:2 alone. The blocks at 0x1400, 0x1800 and 0x1C00 are therefore copies of
``RESULTS``, and address ``a`` reads peak-list word
``((a - 0x1000) / 4) mod 256`` with the response of a core resource (3.1).

A write to a read-only register or memory is ignored. This covers ``STATUS``,
``LAGS0`` to ``LAGS3``, ``BUSY0`` to ``BUSY3``, ``RESULTS`` and its copies,
and ``ID``. The write answers OKAY, except at a core resource around a core
reset, where it answers as the table in 3.1 gives.

3.6 Control writes
------------------

START and ABORT are pulses of one write to ``CTRL``, which the core takes
at the second ``clk`` edge after the one at which ``s_axi_bvalid`` rises. A
write whose strobe of byte 0 is low carries neither. The table below gives
the outcome of each combination, where idle and busy refer to
``STATUS.BUSY`` in the core when the pulse arrives.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Write
     - Outcome
   * - START, idle
     - A search starts. ``STATUS.BUSY`` is set, ``STATUS.DONE`` is cleared
       and the configuration is copied.
   * - START, busy
     - Ignored with OKAY. The running search is not disturbed.
   * - ABORT, idle
     - Ignored with OKAY.
   * - ABORT, busy
     - The search stops at once, as given in section 7.
   * - START and ABORT in one write
     - Each bit acts as if written alone on the state before the write.
       While idle a search starts and ABORT is ignored, and while busy the
       search stops and no new search starts.
   * - START with ``rst_n`` low
     - Lost, with OKAY. The core keeps no trace of it.
   * - START after the rise of ``rst_n``
     - Taken when its write response (the rise of ``s_axi_bvalid``) comes at
       or after the first ``clk`` edge that follows the rise of ``rst_n``, and
       lost when it comes earlier. Core resources still answer SLVERR for
       at most four ``aclk`` cycles after the rise of ``rst_n``, so a START
       written while ``STATUS`` answers SLVERR can start a search. An access
       whose address handshake comes at the fifth ``aclk`` edge after the
       rise or later answers OKAY. Software that needs a known outcome
       writes START once ``STATUS`` answers OKAY.

3.7 Search status, interrupt status and counts
----------------------------------------------

``STATUS.DONE`` is set when a search has written its last record, in the
same cycle in which ``STATUS.BUSY`` clears and the search count increments.
A search whose merge has no candidate writes no record and completes after
the merge, without a capture period. ``STATUS.DONE`` is cleared when the core
takes a START, and by ``rst_n``. Reads, ABORT, ``aresetn`` and writes to
``IRQ_STATUS`` leave it unchanged, so an aborted search leaves it clear,
because its START cleared it.

``IRQ_STATUS.DONE`` is set when a search completes, whatever
``IRQ_ENABLE.DONE`` holds, and no later than the first ``STATUS`` read that
returns DONE. ``irq`` is high while both are set. Setting ``IRQ_ENABLE.DONE``
while ``IRQ_STATUS.DONE`` is set therefore raises ``irq``. ``IRQ_STATUS.DONE``
is cleared by a write of 1 to bit 0 and by ``aresetn``, and ``rst_n`` leaves
it unchanged. A write of 1 that takes effect in the
``aclk`` cycle in which a search sets the bit leaves it set, so no
completion is lost.

The search count in ``STATUS`` bits 31:24 and in word 2 bits 31:16 of every
record counts the searches completed since ``rst_n``, modulo 256 and 65,536
respectively. ``rst_n`` clears it, so the first search after ``rst_n``
carries 1 in its records and leaves 1 in ``STATUS``. ``aresetn`` does not
change it. An aborted search does not count.

3.8 Identity bit and repeated cell IDs
--------------------------------------

The identity test runs for every candidate, so word 0 bit 30 of every
record is 1 and bits 9:0 always hold the full N_ID (``3 * N_ID_1 + N_ID_2``).
A record with bit 30 clear is never written.

The once-only rule compares these full N_IDs within one search. A candidate
whose N_ID equals that of a record already written by the same search writes
nothing, and the write pointer does not advance for it. Candidates with the
same N_ID_2 and different N_IDs are all written. The next search starts with
no N_ID written, so it writes a cell again under its own search count.

4 Interrupt
===========

``irq`` is a level in the ``aclk`` domain. It is high while
``IRQ_STATUS.DONE`` and ``IRQ_ENABLE.DONE`` are both set. ``IRQ_STATUS.DONE``
is set when a search completes, and a write of 1 to bit 0 of
``IRQ_STATUS`` clears it and with it ``irq``. ``aresetn`` clears it. An
aborted search sets neither. ``irq`` is registered, so it follows a change of
either bit one ``aclk`` cycle later. Section 3.7 gives the rules for
``IRQ_STATUS.DONE`` in full.

5 Scan ports
============

``scan_en`` and ``scan_mode`` are static in functional mode and both low.
``scan_in`` and ``scan_out`` carry chain ``i`` on bit ``i``. In the RTL,
``scan_out`` is tied low and ``scan_in`` is unread, and the chains are
inserted after synthesis as described in the specification section *Scan*.

6 Partition interface
=====================

6.1 Beam and sequencer inputs
-----------------------------

All ports of ``rim_beam`` are in the ``clk`` domain. The top drives one
``bm_valid`` cycle per decimated sample, so at most one in twenty cycles, and
``bm_data`` is valid in that cycle only. A window is announced by a one-cycle
``seq_win_start`` pulse at least one cycle before its first ``bm_valid``, and
``seq_first`` and ``seq_last`` are sampled in the pulse's cycle only. The top
drives ``seq_win_start`` only while ``sts_ready`` is high. The partition takes
the first ``8 * seq_bins + 257`` valid samples after the pulse as the window
and ignores the rest of them.

::

    clk cycle         0    1    2   ...  21   22  ...  41
    sts_ready         1    0    0         0    0        0
    seq_win_start     1    0    0         0    0        0
    seq_first         F    .    .         .    .        .
    seq_last          L    .    .         .    .        .
    bm_valid          0    1    0         1    0        1
    bm_data           .   x0    .        x1    .       x2

``seq_bins`` and the ``cfg_`` inputs are held from the first
``seq_win_start`` of a search until the last peak-list beat is taken.
``seq_abort`` is a one-cycle pulse that ends the search in the partition at
once. From the cycle after it ``pk_valid`` is low, the partition returns to
ready, and the next ``seq_win_start`` with ``seq_first`` set begins a new
search.

6.2 Peak list
-------------

After the window of a search's last period has been processed and ranked,
the partition offers eight beats on ``pk_valid`` and ``pk_data`` with
``pk_last`` high on the eighth. A beat is taken in a cycle in which both
``pk_valid`` and ``pk_ready`` are high. While ``pk_valid`` is high and the
beat is not taken, ``pk_data`` and ``pk_last`` hold. The beats come in the
order of the peak list, and invalid entries are all zero. The fields of
``pk_data`` are given below.

=======  ========  ==========================================
Bits     Field     Content
=======  ========  ==========================================
28       valid     1 for a candidate
27:26    ref       N_ID_2 of the reference
25:16    bin       Delay bin
15:0     power     Accumulated bin value
=======  ========  ==========================================

::

    clk cycle      0    1    2    3   ...   8    9
    pk_valid       1    1    1    1         1    0
    pk_ready       1    0    1    1         1    .
    pk_data       P0   P1   P1   P2        P7    .
    pk_last        0    0    0    0         1    0

6.3 Status outputs
------------------

``sts_ready`` is high when the partition can take a ``seq_win_start``. It is
low in the cycle after every ``seq_win_start``, and at least while the lag
engines, the rank or the peak list of an earlier window are still at work.
``sts_busy`` rises in the second cycle after the ``seq_win_start`` that
carries ``seq_first``, and falls in the cycle after the last beat is taken, or
by the second cycle after ``seq_abort``. ``sts_overflow`` is the saturation
flag of the current search and holds until the first window start of the
next search. ``sts_lags`` and ``sts_busy_cycles`` count as defined in the
specification section *Lag engine schedule*, change in the ``clk`` domain,
and are read through ``LAGS`` and ``BUSY``.

7 Requests that meet
====================

Where two requests can reach one register, memory or resource in the same
cycle, the outcome is fixed as listed below. Where the design prevents the
meeting, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI read and write of one register completing their address handshakes
       in one cycle
     - Both are accepted. The read returns the value before the write.
   * - AXI access during ``rst_n``
     - Configuration and interrupt registers and ``ID`` answer as usual. Core
       resources answer as the table in section 3.1 gives.
   * - AXI access during ``aresetn``
     - No ready is given and no response is returned. A transfer in progress
       when ``aresetn`` falls is dropped, as AXI requires.
   * - Configuration write during a search
     - Accepted and readable at once. The running search keeps the values
       copied at its START, and the next search uses the new ones.
   * - ``aresetn`` during a search
     - The search keeps its copied configuration and completes. The register
       file returns to its reset values, so ``irq`` stays low until
       ``IRQ_ENABLE`` is written again.
   * - Rank of one search against the first period of the next
     - The sequencer opens no window while any partition is not ready. That
       period is skipped and not counted, and the search uses its next
       search period.
   * - History write against the broadcast read
     - The write takes a cycle in which the broadcast does not read. The
       sample stream and the broadcast never stall.
   * - Capture writes against FFT reads
     - Never at once, because a search cannot start while another is busy.
   * - Result write against an AXI read of ``RESULTS``
     - The write takes the cycle. The read returns the word as it stands
       after every write issued in or before the read's issue cycle in
       the core domain.
   * - START while ``STATUS.BUSY`` is set
     - Ignored, with OKAY. The running search is not disturbed.
   * - START and ABORT in one write
     - Each acts on the state before the write, as given in section 3.6.
   * - START around the rise of ``rst_n``
     - Taken or lost as given in section 3.6.
   * - START and configuration writes
     - The core copies the configuration when it takes START (section 3.6),
       before any later write can complete. A write answered before START is
       used by the search, and one issued after it is not.
   * - ABORT
     - Stops the search at once. No further record is written,
       ``STATUS.DONE`` and ``IRQ_STATUS.DONE`` are not set, the search count
       stays, and ``STATUS.BUSY`` clears.
   * - ABORT while the records are being written
     - The records completed before ABORT stay in the ring, the write
       pointer stays after them, and they carry the search count that the
       next completed search will carry. The record being written is
       dropped, its word 0 keeps its old value and its words 1 to 3 may hold
       the dropped record. Software that needs the records of one search
       reads the write pointer before its START.
   * - ``rst_n`` while the records are being written
     - The write stops at a ``clk`` edge at most three cycles after the
       fall, and the record being written is dropped as for ABORT. Every
       word written holds the values of one record, and the records
       before it keep their contents.
   * - Write of 1 to ``IRQ_STATUS.DONE`` in the cycle in which a search
       sets it
     - ``IRQ_STATUS.DONE`` stays set (section 3.7).

8 Outcomes not defined
======================

The outcome of the cases below is not defined. A testbench must not check
them, and software must not use them.

* An address whose bits 1:0 are not zero.
* ABORT that the core takes in the last two ``clk`` cycles of a search, after
  its last record is written.
