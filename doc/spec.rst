.. ============================================================================
.. spec.rst
.. Palembango-RIM functional and physical specification
.. ============================================================================

=======================================
Palembango-RIM specification
=======================================

1 Design
========

Palembango-RIM is a ducting aggressor-cell identifier for the uplink sample
path of a 4T4R TDD small-cell radio unit. Four antennas arrive on one
valid-qualified 128-bit bus at 30.72 Msps and leave unchanged after exactly
three core cycles. During a programmed sample window of each TDD period the
block moves the SSB's raster position to DC, decimates the four antennas to
7.68 Msps, forms four fixed beams and searches each beam for the three NR PSS
waveforms (TS 38.211, section 7.4.2.2). The eight strongest arrivals are
captured in a later period, transformed, and identified against the 336 SSS
group identities (TS 38.211, section 7.4.2.3). Cell ID, beam, delay and power
are written to a result memory that is read over AXI4-Lite, and an interrupt
is raised.

The table below gives the fixed names of the design.

==========================  ===========================================
Item                        Name
==========================  ===========================================
Top level                   ``rim_top``
Partition                   ``rim_beam``, instances ``u_beam0`` to ``u_beam3``
Core clock                  ``clk``, 153.6 MHz, 6.510 ns
AXI4-Lite clock             ``aclk``, 76.8 MHz, 13.020 ns
Resets                      ``rst_n`` (core), ``aresetn`` (AXI), active low
Modes                       ``func``, ``shift`` (25 MHz on both clocks)
Sizing parameter            ``LAG_ENGINES`` of ``rim_beam``
==========================  ===========================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The core clock runs at five times the input sample rate, so a valid input
arrives every fifth ``clk`` cycle and a decimated sample every twentieth. The
AXI clock is ``clk`` divided by two outside the block, and its rising edges
coincide with rising edges of ``clk`` at the pins. Both clocks are defined on
their ports with waveforms starting at 0, so every path between them is timed
as a synchronous single-cycle path. The core domain does not know which
``clk`` edge carries an ``aclk`` edge, so every signal from ``clk`` to
``aclk`` is held for at least two core cycles, and every single-cycle ``aclk``
pulse is seen as a two-cycle level in the core domain and edge-detected there.
No data synchronizer and no multicycle path is used between the clocks.

2.2 Resets
----------

Each reset asserts asynchronously and is released through a two-flop reset
synchronizer of its own domain. Each partition has its own core reset
synchronizer in the top, whose stages are cleared directly by ``rst_n``, so a
partition enters reset without a clock edge. Inside a partition ``rst_n`` is a
synchronous input timed for recovery and removal.

Registers that drive the other domain are reset synchronously, through their
D input, from a second two-flop chain per domain that both asserts and
releases on its own clock (the *synchronous reset*). These are the AXI
register file and interrupt status on the ``aclk`` side, and the core's
access response and handshake registers on the ``clk`` side. A register that
the other domain samples therefore never changes between clock edges.

The peak-list SRAM keeps its contents through ``rst_n``, so its input
registers have no reset, and every register that feeds them takes the core's
synchronous reset through D in the same way: the result writer, the record
fields of the detection sequencer, the saturation flag and the ABORT pulse.
A fall of ``rst_n`` therefore stops a record write at a ``clk`` edge, at most
three cycles later, and every word written comes whole from one record.

The table below states what each reset does alone.

============  ===========================================================  =======================
Reset         Effect                                                       Minimum length
============  ===========================================================  =======================
``rst_n``     Clears the valid stages of the pass-through, the datapath,   8 ``clk`` cycles
              the sequencer, the partitions, the FFT and identity test,    (4 ``aclk`` cycles)
              the result writer and the result write pointer. The
              register file, interrupt status and the SRAM contents are
              kept. AXI accesses to core resources answer as given in
              the Palembango-RIM interface, section 3.1.
``aresetn``   Clears the AXI slave, the register file (to its reset         4 ``aclk`` cycles
              values) and the interrupt status. A running search keeps
              its shadowed configuration and completes.
============  ===========================================================  =======================

The minimum lengths cover the two-flop reset synchronizer, the two-flop
synchronous reset chain and one further edge that clears the registers behind
it. No port accepts a transfer while the logic behind it is in reset:
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while the
AXI domain is in reset, and ``smp_out_valid`` is low while the core domain is
in reset.

2.3 Scan
--------

Scan shift drives ``clk`` and ``aclk`` with the same 25 MHz tester clock.
``scan_mode`` bypasses every reset synchronizer to its reset port, the
partitions' included, with the bypass after the last synchronizer stage at
each partition's ``rst_n``. It also holds every SRAM disabled. ``scan_en``
drives the test enable of every clock gate. There are no clock multiplexers
and no lockup latches.

Full scan has 16 chains. Each partition has four. Top-level chain ``i`` runs
from ``scan_in[i]`` through a segment of top-level flops, then through chain
``i mod 4`` of partition ``i div 4``, to ``scan_out[i]``. The ``aclk`` flops
form the head segment of chain 15. Chains are inserted and stitched after
synthesis, so the RTL ties ``scan_out`` low and leaves ``scan_in`` unread.

3 Top-level ports
=================

The ports of ``rim_top`` are listed below by interface.

===================  =====  ======  ===========================================================
Port                 Dir    Width   Description
===================  =====  ======  ===========================================================
``clk``              in     1       Core clock
``aclk``             in     1       AXI clock, ``clk`` divided by two, edge-aligned
``rst_n``            in     1       Core reset, active low
``aresetn``          in     1       AXI reset, active low
``smp_in_valid``     in     1       Input sample valid, one cycle in five
``smp_in_data``      in     128     Antenna n in bits 32n+31:32n, I in the upper 16 bits, Q in the lower
``frame_strobe``     in     1       High with the valid that carries a frame's first sample
``smp_out_valid``    out    1       ``smp_in_valid`` delayed by three ``clk`` cycles
``smp_out_data``     out    128     ``smp_in_data`` delayed by three ``clk`` cycles, same bit order
``s_axi_awvalid``    in     1       AXI4-Lite write address channel
``s_axi_awready``    out    1
``s_axi_awaddr``     in     16
``s_axi_wvalid``     in     1       AXI4-Lite write data channel
``s_axi_wready``     out    1
``s_axi_wdata``      in     32
``s_axi_wstrb``      in     4
``s_axi_bvalid``     out    1       AXI4-Lite write response channel
``s_axi_bready``     in     1
``s_axi_bresp``      out    2
``s_axi_arvalid``    in     1       AXI4-Lite read address channel
``s_axi_arready``    out    1
``s_axi_araddr``     in     16
``s_axi_rvalid``     out    1       AXI4-Lite read data channel
``s_axi_rready``     in     1
``s_axi_rdata``      out    32
``s_axi_rresp``      out    2
``irq``              out    1       Level interrupt, ``aclk`` domain
``scan_en``          in     1       Scan enable
``scan_mode``        in     1       Scan mode
``scan_in``          in     16      Scan chain inputs
``scan_out``         out    16      Scan chain outputs
===================  =====  ======  ===========================================================

4 Signal processing
===================

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift,
``round_k(v)`` is ``(v + 2^(k-1)) >>> k``, and ``sat_n(v)`` clamps ``v`` to
the signed n-bit range. The bit-exact reference is the Python model, which
follows this section.

4.1 Pass-through
----------------

``smp_in_valid`` and ``smp_in_data`` pass three register stages (west pins,
centre of the die, east pins) to ``smp_out_valid`` and ``smp_out_data``. The
latency is exactly three ``clk`` cycles and there is no back-pressure.

4.2 Sequencer and windows
-------------------------

The sequencer counts valid input samples within a TDD period. The sample
with ``frame_strobe`` high has position 0, and the position wraps to 0 after
``TDD_PERIOD`` (the register holds the period length minus one). TDD periods
are numbered from the first period that begins after a search is started.

A search uses ``PERIODS`` search periods spaced ``SPACING`` TDD periods
apart. The first search period is the first numbered period ``n`` with
``n mod SPACING = PHASE``. The capture period follows the last search period
after another ``SPACING`` periods. With an SSB period of 20 ms and a TDD
period of 5 ms, ``SPACING`` = 4 and software steps ``PHASE`` from 0 to 3
until a search finds arrivals.

In a search period the sample window opens at position ``WIN_START`` and
lasts ``8 * BINS + 257`` decimated samples, so the last bin's lags are
complete. In the capture period it opens 64 input samples (16 decimated
samples) earlier, at ``WIN_START - 64``, and lasts ``8 * BINS + 828``
decimated samples, so every candidate's SSS lies inside it. ``WIN_START`` must
be at least 64. A window is never cut short by the end of a TDD period, so
software must end the capture window at least 1,024 input samples before the
period ends. The capture window spans ``32 * BINS + 3312`` input samples from
``WIN_START - 64``, so the longest bin window for a period of ``P`` input
samples is ``BINS = floor((P - WIN_START - 4272) / 32)``, 1,024 bins for the
5 ms period with ``WIN_START`` up to 116,560.

A search period's window is opened only when every partition reports ready;
otherwise the sequencer waits for the next search period and does not count
the skipped one. A partition is ready again within 800 input samples after the
last sample of a search window, so only a window that opens sooner, after a
strobe that ends a period early, can be skipped. Inside that time the outcome
is free.

4.3 Frequency shift
-------------------

Each input sample ``x[n]`` of antenna a, counted from the window start
(n = 0), is multiplied by a numerically controlled oscillator whose 24-bit
phase is ``phi[n] = (n * NCO_FREQ) mod 2^24``, restarting at each window. With
``i = phi[n] >> 14`` (10 bits), ``c = COS[i]`` and ``s = SIN[i]``, where
``COS[i] = round(2047 * cos(2 pi i / 1024))`` and
``SIN[i] = round(2047 * sin(2 pi i / 1024))``::

    yI = sat_16(round_11(xI * c - xQ * s))
    yQ = sat_16(round_11(xI * s + xQ * c))

To bring an SSB that lies ``f`` above the carrier to DC, software writes
``NCO_FREQ = round(-f / 30.72 MHz * 2^24) mod 2^24``.

4.4 Decimator
-------------

Each antenna is decimated by four in two equal half-band stages with
``h = [-1, 0, 9, 16, 9, 0, -1]``. The filter state is zero at the window
start, so ``x[n] = 0`` for ``n < 0``. Stage one gives ``u[m]`` from the
shifted samples ``y`` and stage two gives ``v[i]`` from ``u``::

    u[m] = sat_16(round_5(sum_{k=0..6} h[k] * y[2m + 1 - k]))
    v[i] = sat_16(round_5(sum_{k=0..6} h[k] * u[2i + 1 - k]))

Decimated sample ``v[i]`` is the window's sample i, available after input
sample ``4i + 3`` of the window.

4.5 Beamformer
--------------

The four beams are the 4-point DFT across antennas, with 18-bit I and Q::

    B0 = v0 + v1 + v2 + v3
    B1 = v0 - j v1 - v2 + j v3
    B2 = v0 - v1 + v2 - v3
    B3 = v0 + j v1 - v2 - j v3

Beam b goes to partition ``u_beam<b>`` as ``bm_data = {BI[17:0], BQ[17:0]}``
with ``bm_valid`` high for one cycle per decimated sample of the window.

4.6 Partition input and history
-------------------------------

The partition quantizes each beam sample with the gain shift ``g``
(``GAIN.SHIFT``, 0 to 10) to 8-bit I and Q::

    q = sat_8((B + r) >>> g),   r = 2^(g-1) for g > 0, else 0

The quantized samples ``x[i]`` of the window, 16 bits each as ``{qI, qQ}``,
are written to the history SRAM as a ring of 1,024 samples, four to a 64-bit
word: sample i lies at address ``(i mod 1024) >> 2``, bits
``16 * (i mod 4) + 15 : 16 * (i mod 4)``. The top quantizes the capture
samples with the same rule.

4.7 Correlation
---------------

The PSS of reference r (N_ID_2 = r, 0 to 2) is ``d_r[m]``, m = 0 to 126, on
SSB subcarriers ``56 + m``, that is ``m - 64`` subcarriers from the raster
position. Its time waveform at 7.68 Msps is
``p_r[n] = sum_m d_r[m] exp(j 2 pi (m - 64) n / 256)``, n = 0 to 255. The
coefficients are the signs of its parts, ``cr[n] = +1`` if ``Re p_r[n] >= 0``
else -1, and ``ci[n]`` alike from ``Im p_r[n]``. The coefficient ROM holds
two bits per entry, bit 1 set for ``cr = -1`` and bit 0 set for ``ci = -1``.

For a sample stream ``s`` and position p, the segment sums of segment
``k`` = 0 to 3 are::

    I_k(p) = sum_{n=64k..64k+63} (sI[p+n] * cr[n] + sQ[p+n] * ci[n])
    Q_k(p) = sum_{n=64k..64k+63} (sQ[p+n] * cr[n] - sI[p+n] * ci[n])

and the metric of position p is::

    M(p) = min(65535, sum_{k=0..3} round_14(I_k(p)^2 + Q_k(p)^2))

The whole-sample lag at position p uses ``s = x``. The half-sample lag at
position ``p + 1/2`` uses ``s = h`` with ``h[t] = (x[t] + x[t+1] + 1) >>> 1``
for each of I and Q.

4.8 Lag engine schedule
-----------------------

Each reference has ``LAG_ENGINES`` (K) lanes. Positions are processed in
blocks ``j`` of K positions, ``jK`` to ``jK + K - 1``. A block is streamed
twice, first from ``x`` (whole-sample batch) and then from ``h``
(half-sample batch), each batch broadcasting 256 + K samples, one per cycle,
to all 3K lanes. Lane k sees coefficient ``c[t - k]`` from a two-bit shift
chain and completes segment s at cycle ``64(s + 1) + k`` of the batch, so one
shared magnitude unit per reference serves its lanes in turn. A block starts
when the samples it needs (up to ``jK + K + 256``) are in the history, or
when every sample of the window (``8 * BINS + 257``) is, whichever comes
first, because the lanes of positions at ``8 * BINS`` and above read samples
past the window that are never written and their results are dropped. Blocks
that hold no position below ``8 * BINS`` are not run.

With K = 32 a reference completes 64 lags (32 positions, both phases) in
``2 * (256 + K) = 576`` cycles, while the input supplies 32 new positions in
640 cycles. The lag rate is ``1000 * 2K / (2 * (256 + K))`` lags per 1,000
busy cycles, which meets the required 100 for K from 29 to 40.

The partition counts lags of reference 0 in ``sts_lags``, K for every batch
that runs, lanes beyond the bin window included, and cycles in which a batch is streaming in ``sts_busy_cycles``.
Both are 32-bit, cleared by reset only, and wrap.

4.9 Max-hold, accumulation and rank
-----------------------------------

Bin b (0 to ``BINS - 1``) holds positions ``8b`` to ``8b + 7``, 1.04 us.
Per reference and period the max-hold value is the largest of the 16 metrics
of its whole- and half-sample lags. Positions of ``8 * BINS`` and above are
dropped. The value is shifted by ``a`` = ``GAIN.ACC_SHIFT`` (0 to 7) and
accumulated in 16-bit saturating bins, one accumulator SRAM per reference
with four bins per word (bin b at address ``b >> 2``, bits
``16 * (b mod 4) + 15 : 16 * (b mod 4)``)::

    v    = (a = 0) ? MH[b] : (MH[b] + 2^(a-1)) >> a
    A[b] = first period ? v : min(65535, A[b] + v)

A saturated sum sets the search's saturation flag. Because the first period
of a search writes its bins afresh, no earlier content of an accumulator
reaches a result.

After the last period the rank reads the bins inside the window. Bin b of
reference r is a candidate when ``A_r[b] > THRESHOLD``, ``A_r[b] > A_r[b-1]``
and ``A_r[b] >= A_r[b+1]``, where a neighbour outside the window counts as
lower. The earlier of two equal neighbours therefore wins, and neighbours
within one bin of a candidate are suppressed. Candidates of all three
references are ordered by power, highest first, then by reference and by bin,
lowest first, and the first eight form the peak list.

4.10 Merge
----------

The top orders the valid entries of the four peak lists by power, highest
first, then by beam and by list position, lowest first. It takes them in that
order and drops an entry when an entry already taken has the same N_ID_2,
another beam and a bin that differs by at most one. The first eight taken are
the candidates, numbered 0 to 7 in that order.

4.11 Capture
------------

In the capture period candidate c of beam ``bb`` and bin b stores the window
samples ``s0 = 8b + 7`` to ``s0 + 255`` (PSS) and ``s0 + 548`` to
``s0 + 803`` (SSS) of beam ``bb``, quantized as in 4.6, into capture buffer
c. Capture sample positions count from the capture window's start, 16 samples
before the search window's, so the FFT window starts 9 to 16.5 samples inside
the cyclic prefix of the symbol. Word w (0 to 127) holds PSS samples ``2w`` in
bits 15:0 and ``2w + 1`` in bits 31:16, and words 128 to 255 hold the SSS
samples alike, each sample as ``{qI, qQ}``.

4.12 FFT
--------

Each symbol is transformed by a 256-point radix-2 decimation-in-frequency
FFT in place in the FFT store, one complex 16-bit sample per word. The input
is the 8-bit sample shifted left by six bits. With twiddles
``W[k] = (round(16384 cos(2 pi k / 256)), -round(16384 sin(2 pi k / 256)))``,
k = 0 to 127, stage s (0 to 7) with ``half = 128 >> s`` takes each pair
``a = X[g + i]``, ``b = X[g + i + half]``, where ``g`` steps by ``2 * half``
and i runs from 0 to ``half - 1``::

    X[g + i]        = sat_16((a + b + 1) >>> 1)
    X[g + i + half] = sat_16(round_15((a - b) * W[i << s]))

for I and Q alike, where the complex product is taken in full before
rounding. Output bin k lies at index ``bitrev8(k)``.

4.13 Identity test
------------------

For candidate c with reference r, ``Yp[m]`` and ``Ys[m]`` are FFT bins
``(m - 64) mod 256`` of the PSS and SSS symbols, m = 0 to 126. The channel
estimate is smoothed over neighbouring subcarriers, with ``E = 0`` outside
0 to 126::

    E[m] = Yp[m] * d_r[m]
    H[m] = E[m - 1] + 2 E[m] + E[m + 1]
    Z[m] = round_12(Ys[m] * conj(H[m]))

Each hypothesis N_ID_1 = h (0 to 335) is scored by the squared magnitude of
its complex sum, so the carrier phase step between the PSS and SSS symbols
does not matter::

    S_h     = sum_m dsss_{h,r}[m] * Z[m]
    score_h = SI_h^2 + SQ_h^2

where ``dsss`` is the SSS of N_ID = 3h + r. The best hypothesis is the
largest score, the lower h on a tie, and the second is the largest of the
rest. ``ratio = min(255, floor(16 * best / second))`` (255 when second is
0), and ``sss_power = min(65535, best >> 24)``.

4.14 Results
------------

Each candidate gives one record of four words in the peak-list SRAM, written
in candidate order at the write pointer, which wraps at 64 records. A cell ID
already written in the same search is not written again. After the last
record ``STATUS.DONE`` is set, the search count increments, and ``irq``
rises if ``IRQ_ENABLE.DONE`` is set.

The four words of a record are laid out as follows.

=====  =======  =============================================================
Word   Bits     Field
=====  =======  =============================================================
0      31       valid, 1
0      30       identified: 1 when the identity test ran
0      29       saturated: the search's saturation flag
0      28:27    beam
0      25:16    delay bin
0      9:0      N_ID, or N_ID_2 alone when bit 30 is 0
1      31:16    PSS power, the accumulated bin
1      15:0     SSS power
2      7:0      best-to-second ratio, four fractional bits
2      31:16    search count, from 1 after reset
3      31:0     0
=====  =======  =============================================================

5 Registers
===========

Registers are 32 bits wide at 4-byte aligned addresses. Unlisted addresses
below 0x1000 read 0 and ignore writes with OKAY. Writes honour
``s_axi_wstrb``. Addresses at 0x2000 and above complete with DECERR. The
register map is given below.

=========  ==============  ======  ==========  =======================================================
Address    Name            Access  Reset       Fields
=========  ==============  ======  ==========  =======================================================
0x000      CTRL            W       0           bit 0 START, bit 1 ABORT, pulses; read 0
0x004      STATUS          R       0           bit 0 BUSY, bit 1 DONE, bit 3 SATURATED, bit 2 reads 0,
                                               bits 21:16 write pointer (record), bits 31:24 search count
0x010      TDD_PERIOD      RW      0x0257FF    bits 23:0, period length minus one, input samples
0x014      WIN_START       RW      0x000040    bits 23:0, window start, input samples
0x018      BINS            RW      1024        bits 10:0, 1 to 1024, 0 reads as written and acts as 1
0x01C      PERIODS         RW      1           bits 7:0, 1 to 255, 0 acts as 1
0x020      SPACING         RW      0x001       bits 4:0 SPACING (1 to 16, 0 acts as 1), bits 11:8 PHASE
0x024      NCO_FREQ        RW      0           bits 23:0
0x028      GAIN            RW      0x004       bits 3:0 SHIFT (0 to 10, larger acts as 10), bits 10:8 ACC_SHIFT
0x02C      THRESHOLD       RW      0x0100      bits 15:0
0x030      IRQ_STATUS      RW1C    0           bit 0 DONE
0x034      IRQ_ENABLE      RW      0           bit 0 DONE
0x040      LAGS0..3        R       0           ``sts_lags`` of beams 0 to 3 (0x040, 0x044, 0x048, 0x04C)
0x050      BUSY0..3        R       0           ``sts_busy_cycles`` of beams 0 to 3
0x07C      ID              R       0x52494D01  constant
0x1000     RESULTS         R       -           peak-list SRAM, 256 words, record n at 0x1000 + 16n
=========  ==============  ======  ==========  =======================================================

The configuration registers (0x010 to 0x02C) live in the AXI domain. The
core copies them into shadow registers when a search starts and holds them
until its results are written, so neither a write nor ``aresetn`` changes a
running search. START while ``STATUS.BUSY`` is set is ignored. ABORT stops a
running search at once; no record is written and DONE is not set.

STATUS, LAGS, BUSY and RESULTS are core resources. Their response around a
core reset is given in the Palembango-RIM interface, section 3.1.

6 Partition ports
=================

The ports of ``rim_beam`` all lie on one edge. ``cfg_`` and ``seq_bins`` are
stable from the first window start of a search until its peak list is taken.
The ports are listed below.

===================  =====  ======  ===========================================================
Port                 Dir    Width   Description
===================  =====  ======  ===========================================================
``clk``              in     1       Core clock
``rst_n``            in     1       Reset, active low, synchronized in the top
``bm_valid``         in     1       Beam sample valid
``bm_data``          in     36      ``{I[17:0], Q[17:0]}``
``seq_win_start``    in     1       One-cycle pulse ahead of a window's first sample
``seq_first``        in     1       With ``seq_win_start``: first period of a search
``seq_last``         in     1       With ``seq_win_start``: last period of a search
``seq_bins``         in     11      Bin window length, 1 to 1024
``seq_abort``        in     1       One-cycle pulse: abort the search
``cfg_gain_shift``   in     4       Input gain shift, 0 to 10
``cfg_acc_shift``    in     3       Shift ahead of accumulation
``cfg_threshold``    in     16      Rank threshold
``pk_valid``         out    1       Peak-list beat valid
``pk_ready``         in     1       Peak-list beat taken
``pk_data``          out    29      ``{valid, ref[1:0], bin[9:0], power[15:0]}``
``pk_last``          out    1       Eighth beat
``sts_ready``        out    1       Ready for a window start
``sts_busy``         out    1       From a search's first window start to its last beat or abort
``sts_overflow``     out    1       Saturation flag of the current search
``sts_lags``         out    32      Lag counter
``sts_busy_cycles``  out    32      Busy-cycle counter
``scan_en``          in     1       Scan enable
``scan_mode``        in     1       Scan mode
``scan_in``          in     4       Scan chain inputs
``scan_out``         out    4       Scan chain outputs
===================  =====  ======  ===========================================================

The peak list always has eight beats, invalid entries being zero. A window
takes the first ``8 * seq_bins + 257`` valid samples after ``seq_win_start``
and ignores the rest.

7 Memories
==========

There are 26 single-port SRAMs of the PDK, each behind a wrapper that ties
``A_DLY`` to 1, holds the macro disabled in scan mode and registers the read
data at the macro's pins, so read data is available two cycles after the
request. The macros and their use are listed below.

=================  ================================  =====  ================================
Memory             Macro                             Count  Use
=================  ================================  =====  ================================
History            RM_IHPSG13_1P_256x64_c2_bm_bist   4      1,024 samples per beam
Accumulators       RM_IHPSG13_1P_256x64_c2_bm_bist   12     1,024 bins per reference and beam
Capture buffers    RM_IHPSG13_1P_256x32_c2_bm_bist   8      PSS and SSS symbols of a candidate
FFT store          RM_IHPSG13_1P_256x32_c2_bm_bist   1      in-place FFT
Peak list          RM_IHPSG13_1P_256x32_c2_bm_bist   1      result ring of 64 records
=================  ================================  =====  ================================

8 Word widths
=============

Every register and adder of the datapath is wide enough for the extreme value
of its quantity, so nothing wraps, and values are clamped only where section 4
says so. The widths below follow from the ranges of section 4 and are the
minimum for each quantity.

=================================================  ==========================  ===============
Quantity                                           Extreme value               Width
=================================================  ==========================  ===============
NCO product, such as ``xI * c``                    32,768 x 2,047              27 bits signed
NCO sum ahead of ``round_11``                      134,152,192                 28 bits signed
Half-band sum ahead of ``round_5``                 36 x 32,768 = 1,179,648     22 bits signed
Beam sample ``B``                                  4 x 32,768                  18 bits signed
Quantizer input ``B + r``                          131,071 + 512               19 bits signed
Samples ``x`` and ``h``, each of I and Q           -128 to 127                 8 bits signed
Lane term, such as ``sI * cr + sQ * ci``           -256 to +256                10 bits signed
Segment sum ``I_k`` or ``Q_k``                     64 x 256 = 16,384           16 bits signed
Segment energy ``I_k^2 + Q_k^2``                   2^29                        30 bits unsigned
Segment magnitude, after ``round_14``              32,768                      16 bits unsigned
Metric sum ahead of the clamp                      4 x 32,768 = 131,072        18 bits unsigned
Metric ``M`` and max-hold value ``MH``             65,535                      16 bits unsigned
Shift input ``MH + 2^(a-1)``                       65,599                      17 bits unsigned
Bin sum ``A + v`` ahead of saturation              131,070                     17 bits unsigned
Accumulated bin ``A``                              65,535                      16 bits unsigned
Window sample count (capture window)               8 x 1,024 + 828 = 9,020     14 bits unsigned
Bin number                                         1,023                       10 bits unsigned
FFT product sum ahead of ``round_15``              2 x 65,535 x 16,384         32 bits signed
Channel estimate ``E``                             32,768                      17 bits signed
Smoothed estimate ``H``                            4 x 32,768 = 131,072        19 bits signed
Product ``Ys * conj(H)`` ahead of ``round_12``     2 x 32,768 x 131,072        35 bits signed
``Z``                                              2^21                        23 bits signed
Hypothesis sum ``SI_h`` or ``SQ_h``                127 x 2^21                  29 bits signed
``score_h``                                        2 x (127 x 2^21)^2          57 bits unsigned
=================================================  ==========================  ===============

The lane segment sums set the size of the correlator. A term is at most 256 in
magnitude, because each of its two products is at most 128 in magnitude, and a
segment has 64 terms, so a segment sum lies within plus and minus 16,384. A
15-bit register would hold only up to 16,383, so the lane registers are
16 bits wide. Squaring and rounding each segment by ``round_14`` before the
four are added keeps the magnitude path at 16 bits per segment and the metric
sum at 18 bits.

9 Throughput
============

A decimated sample, and with it a new position, arrives every 20 core cycles.
Each position has a whole-sample and a half-sample lag, so each reference must
complete 100 lags per 1,000 cycles to keep up with the input. A block of
``K`` positions is streamed as two batches of ``256 + K`` cycles and completes
``2K`` lags, while the input supplies the same ``K`` positions in ``20K``
cycles. The engines keep up when ``2(256 + K) <= 20K``, that is from
``K = 28.44`` on.

The table below gives the rate for the values of ``LAG_ENGINES`` that were
considered. The nominal value is 32, and 29 or 30 is the fallback if the
partition area must shrink.

===  =====  ==============  ============  ================  =========================================
K    Lanes  Block cycles    Input cycles  Lags per 1,000    Result
                            for K         cycles
                            positions
===  =====  ==============  ============  ================  =========================================
16   48     544             320           58.8              Short. Covers whole-sample lags alone,
                                                            which need 50.
28   84     568             560           98.6              Short
29   87     570             580           101.8             Meets, area fallback
30   90     572             600           104.9             Meets, area fallback
32   96     576             640           111.1             Meets, nominal
40   120    592             800           135.1             Meets
===  =====  ==============  ============  ================  =========================================

Segment ``s`` of lane ``k`` completes at cycle ``64(s + 1) + k`` of its batch,
and the next batch completes its first segment 64 cycles after it starts. For
``K`` up to 64 no two completions of one reference fall into the same cycle,
so one magnitude unit per reference is enough. The rate is measured in the
workload runs as the figure ``lags_per_kcycle``, computed from ``sts_lags``
and ``sts_busy_cycles``.

10 Timing budget
================

10.1 SRAM access
----------------

The SRAM read is the longest path of the core domain. The table below gives
its budget at the slow corner (1.08 V, 125 C), with the macro figures read
from the PDK's timing libraries of the two macros over their range of clock
slew and output load, and the register setup read from the standard-cell
library at its smallest slews.

=============================================  ============
Item                                           ns
=============================================  ============
Clock period                                   6.510
Read access, ``A_CLK`` to ``A_DOUT``           5.1 to 5.5
Setup uncertainty                              0.2
Setup of the read-data register                0.2 to 0.3
Left for clock skew and wire                   about 0.5
=============================================  ============

The read-data register therefore sits at the macro's output pins with no
logic ahead of it, and every use of read data starts from that register.

Hold at the macro inputs is long against a flip-flop's clock-to-output delay
of 0.3 to 0.4 ns. The table below gives the hold requirement at the slow corner
for clock and signal slews up to 60 ps. The fast corner asks 0.34 to 0.42 ns
on address, data and mask pins.

==================================  ============  ============
Pins                                256x64        256x32
==================================  ============  ============
``A_ADDR``                          0.85 to 0.90  0.85 to 0.90
``A_DIN``, ``A_BM``                 about 1.05    about 0.91
``A_MEN``, ``A_WEN``, ``A_REN``     0.37 to 0.46  0.37 to 0.46
==================================  ============  ============

Every SRAM input therefore carries hold delay, inserted by hold repair after
global routing with a margin of 0.15 ns in the partition and 0.25 ns at the
top, and on the routed layout with 0.10 ns at both levels.

10.2 Long paths
---------------

The paths below are the longest of the design by construction. Each is given
its own register stages so that it closes at the slow corner without
retiming.

===================================  ===================================================================
Path                                 Structure
===================================  ===================================================================
SRAM read                            Macro output to the read-data register at its pins (10.1)
History broadcast                    One sample per cycle to the 3K lanes (96 at ``K`` = 32) through two
                                     register stages, each register driving at most eight loads
Lane add                             A term of up to 256 in magnitude added into the 16-bit segment sum
                                     in one cycle
Pass-through hops                    Three register stages (west pins, centre, east pins), about 1.6 mm
                                     of wire between stages
Accumulator read-modify-write        Read data to write data and mask of one 256x64, whose pins are
                                     spread over 784 um along its lower edge and reached on Metal5
===================================  ===================================================================

11 Physical design
==================

11.1 Area and outline
---------------------

The areas below were first estimated from the planned structure, with every
flip-flop counted as a 63.5 um2 scan flip-flop (``sg13g2_sdfrbpq_1``), and are
given against the areas measured on the final layouts by the project's own
utilization script (``make utilization-rim_beam utilization-rim_top``).
Utilization is the standard-cell area without fill and decoupling cells,
divided by the core area less the SRAM and partition area. The target
utilization of the partition is 62%.

=================================================  ====================  ======================
Item                                               Estimate              Measured (BG16, TB25)
=================================================  ====================  ======================
Cells of one ``rim_beam`` after synthesis          about 28,000          40,427
Standard cells of one ``rim_beam``                 0.58 to 0.67 mm2      0.890 mm2
SRAMs of one ``rim_beam`` (four 256x64)            0.37 mm2              0.373 mm2
Core area of one ``rim_beam``                      1.31 to 1.45 mm2      1.810 mm2
Utilization of ``rim_beam``                        62%                   61.88%
Outline of one ``rim_beam``                        n/a                   1.824 mm2
Cells of the top after synthesis                   about 22,000          30,162
Standard cells of the top region                   n/a                   0.885 mm2
SRAMs of the top region (ten 256x32)               n/a                   0.495 mm2
Top region (top logic, SRAMs, band, spine)         about 1.38 mm2        1.989 mm2
Utilization of the top region                      n/a                   59.23%
Die                                                6.6 to 7.2 mm2        9.326 mm2
=================================================  ====================  ======================

The measured figures are those of the final layouts BG16 and TB25 of
commit 7acb3bb (``make utilization-rim_beam utilization-rim_top``, runs
U13 and U14). The partition's outline is 1624.32 um by 1122.66 um, and
its core 1623.36 um by 1115.10 um, since its rows run to one site from
the east and west edges. The partition holds 40,427 cells after synthesis
against about 28,000 planned, and its standard-cell area is 0.89 mm2
against at most 0.67 mm2, so the four partitions take 7.29 mm2 and the
die misses the outline of 7 mm2 of the requirements. The partition's
utilization lies 0.12 points below its target. The die of 9.326 mm2 at
1.53 to 1 meets the specification's goal for the die of 9.327 mm2, which
was set with every partition at 62%, by about 0.001 mm2 (run U14), and
sign-off run TS12 holds the die to that goal. The
band and spine take what the nets that cross them need, and the
partitions are wider and lower than before, which makes the die smaller
at the same partition area (11.2 Floorplan). On the former outline of
1595.52 um by 1141.56 um (1.821 mm2, layout BG15) the partition stood at
62.40%, and an outline at 62% of that shape would have pushed the die to
about 9.376 mm2 (run record "Runs BH6 to BH19 and BG15: the partition's
stage margins closed", section 3).

11.2 Floorplan
--------------

The die is divided into four quadrants, one partition each. A horizontal band
of 215.46 um separates the upper pair of quadrants from the lower pair and runs
from the west pins to the east pins. It holds the pass-through, the
frequency shift and decimators at its west end, the beamformer, the sequencer
and the merge. A vertical spine of 523.68 um separates the left pair from the
right pair and runs from the north edge to the south pins. The three
pass-through stages are placed at the west pins, at the centre and at the
east pins, so each hop is about 1.6 mm of wire along the band.

Each partition is 1624.32 um wide and 1122.66 um high (1.824 mm2, 1.447
to 1). The die is two partitions, the spine and a margin of 2.88 um on
each side wide, and two partitions, the band and a margin of 3.78 um on
each side high::

    W = 2 x 1624.32 + 523.68 + 2 x 2.88 = 3778.08 um
    H = 2 x 1122.66 + 215.46 + 2 x 3.78 = 2468.34 um

which gives 9.326 mm2 at 1.53 to 1. For a partition of area ``a`` and
width ``w`` the die area is ``(2w + 529.44)(2a/w + 223.02)``, whose slope
``2 x 223.02 - 2 x 529.44 x a / w^2`` is negative for ``w`` below about
2,080 um at ``a`` = 1.824 mm2. With the band and spine held, a wider and
lower partition therefore gives a smaller die at the same area. At that
area the former width of 1595.52 um would give 9.334 mm2, past the goal
of section 11.1. A still wider outline of 1630.08 um by 1118.88 um missed
the partition's placement margin and the top's tree gate (probe BH35).

The spine holds the ten 256x32 SRAMs in two stacks of five, one in each
half, each standing against the die edge with a pin channel of 45.36 um
(12 rows) below every SRAM. The space between each stack and the band is a
bay for the top's logic (336.42 um north, 293.24 um south, final DEF of
layout TB25). The order of the stacks, counted from the band outwards, is
given below. The capture read multiplexer joins buffers 0 and 1, 2 and 3,
4 and 5, 6 and 7 in one gate a bit, so the two buffers of a pair stand next to each other. The south stack
holds capture buffers only, because every net between the south pins and
the core already passes it.

==========  ===============  ===============
Position    North stack      South stack
==========  ===============  ===============
1 (band)    FFT store        capture 3
2           peak list        capture 4
3           capture 0        capture 5
4           capture 1        capture 6
5 (edge)    capture 2        capture 7
==========  ===============  ===============

Each SRAM's own logic (its wrapper's registers, the gates that load only
that SRAM and the pair's read gate) is held by a placement region in its
pin channel, but for capture 7, whose channel lies along the south pins and
holds their buffers. No cell is placed in the strips beside the stacks,
which carry only the nets that pass them. Cells that placement repair puts
on those strips or on an SRAM go into the nearest pin channel within 100 um.

The partitions block every layer up to TopMetal1 and the top's signals end
at Metal5, so all of the top's wiring runs in the band and spine. The spine
is sized by its upright tracks, 4.17 per um on Metal2 and Metal4 at a pitch
of 0.48 um, and the band by its horizontal tracks on Metal3 and Metal5 where
it meets the spine. ``flow/rim_top/crossings.tcl`` counts the nets that pass
each SRAM upright and that cross each spine edge on the placed database.
With the stacks and regions above, at most 286 nets pass one SRAM, against
585 in the earlier floorplan with the stacks in the middle of each half.
In the placement of run TB20, the floorplan of layout TB24 on the
partitions of BG15, 278 nets pass the worst SRAM, capture 3, and 741 and
619 cross the spine's east and west edges in the band, which gives 0.62 of
the spine's upright tracks beside that SRAM and 0.72 of the band's
horizontal tracks. Layout TB25 keeps the band and the spine, and its
crossings were not counted. The derivation and the runs are in the run
records "Runs TO1 to TO5 and TA1 to TA12: a smaller top outline from the
crossing counts" and "Runs AR1 to AR22, TB1 to TB20 and BG14: the die
goals of both levels".

The ports of ``rim_beam`` lie on its south edge in its own coordinates, with
``clk`` at the east end of that edge. The partitions are placed so that every
pin edge faces the band and every clock pin faces the centre of the die, as
given below.

==========  ==========  ===========  ========  =================
Instance    Quadrant    Orientation  Pin edge  Clock pin towards
==========  ==========  ===========  ========  =================
u_beam0     north-west  R0           south     east
u_beam1     north-east  MY           south     west
u_beam2     south-west  MX           north     east
u_beam3     south-east  R180         north     west
==========  ==========  ===========  ========  =================

The four 256x64 SRAMs of a partition form one vertical stack (a strip of
784.48 um by four macro heights). No SRAM is rotated by 90 degrees, in the
partitions or in the spine, because the macros' supply bars run on Metal4 and
must cross the horizontal Metal5 straps of the grid.

The ports of ``rim_top`` are placed by interface on the die edges listed
below.

=================================================================  ====================
Ports                                                              Edge
=================================================================  ====================
``smp_in_valid``, ``smp_in_data``                                  West, at the band
``smp_out_valid``, ``smp_out_data``                                East, at the band
``frame_strobe``, ``s_axi_*``, ``irq``                             South, at the spine
``clk``, ``aclk``, ``rst_n``, ``aresetn``                          South, at the spine
``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``              South, at the spine
=================================================================  ====================

11.3 Clock distribution
-----------------------

The root of the ``clk`` tree is at the centre of the die, where the band and
the spine cross, and every partition's clock pin faces it. The top-level tree
takes each partition's insertion delay from the partition's timing views
rather than balancing into it. The ``aclk`` tree is balanced against ``clk``
at the registers that exchange data between the two domains, so the edges
that coincide at the pins also coincide there, as section 2.1 requires.
Registers that load under an enable are clocked through the clock gate
wrapper throughout the design.

11.4 Power
----------

Each partition has its own grid on Metal5 and TopMetal1. The top-level grid
uses Metal5, TopMetal1 and TopMetal2 and connects to the partition grids on
TopMetal1. TopMetal2 straps wider than 5.0 um are spaced at least 5.0 um
apart where they run in parallel for more than 50 um (rule TM2.bR). Signals
are routed on Metal1 to Metal5.

The static IR drop budget is 3% per rail from the supply to any cell. Because
the drop in a partition adds to the drop in the top grid that feeds it, the
budget is split into 1.5% within a partition and 1.5% in the top-level grid.

11.5 RC table and stage margins
-------------------------------

Each level has its own RC table per corner, fitted to the sign-off
extraction of its final layout. An entry meets the 5% target when the
table's value lies within 5% of the coefficient fitted to the extraction of
every routed net of the level at that corner (resistance and capacitance
per um of each metal layer, resistance per cut of each via, and the
resistance and capacitance per um of signal and clock wire over all
layers). The median of the nets that run 90% or more on one layer is
reported beside the fit and not judged, because it is drawn from a few
hundred nets. Metal1, TopVia1 and TopVia2 carry no signal routing and stay
unchecked.

The loss of a stage is its slack at an endpoint less sign-off's slack at the
same endpoint, at the slow corner for setup, over the endpoints that sign-off
finds within 1 ns of failing setup, and at the slow and fast corners for
hold, from the clock tree on, over those within 0.5 ns of failing hold.
Where sign-off finds no endpoint of a mode and corner within that window,
the 10 endpoints nearest failing are taken in its place, so that no check
passes for want of endpoints. Each stage's repair margin must be at least
the worst such loss, since a single endpoint that loses more than the
margin fails at sign-off. The 95th percentile over the same endpoints, and
over every endpoint, is reported beside it. A stage that repairs no hold has no hold margin, and its hold
loss is reported and not judged; the last stage before routing must repair
hold.
