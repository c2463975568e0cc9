.. ============================================================================
.. function_checks.rst
.. Bench, coverage and mutant runs under the sign-off command
.. ============================================================================

=========================================
Runs B1, B2 and M1: benches and mutants
=========================================

The benches were run by the sign-off command's function checks, which build
them in Verilator from the design descriptions in ``designs/`` and judge each
run by its last line. Runs B5, B6, M6 and M7 used the bench's own runner
instead, with its work folder in ``build/verif``.

======  ========  ===========  =========================================  ==========================================
Run     Level     Commit       Command                                    Result
======  ========  ===========  =========================================  ==========================================
B1      rim_beam  c8d4942      ``--only lock,design,bench``               11 runs pass in 12 s, lags_per_kcycle 101
B2      rim_top   db6ea72      ``--only lock,design,bench``               11 runs pass in 33 s, passthrough_cycles 3,
                                                                          lags_per_kcycle 101
M1      rim_beam  c8d4942      ``--only mutants,coverage``                coverage passes; 22 of 30 mutants caught
                                                                          over all modules (26 needed), control
                                                                          logic passes; 266 s on 4 cores
M2      rim_beam  49eb667      ``--only mutants,coverage``                27 of 30 and 18 of 20 caught; lines
                                                                          99.93%, branches 99.70%
M3      rim_top   7a5168d      ``--only bench,coverage,mutants``          12 runs pass; coverage passes; 25 of 30
                                                                          caught over all modules (26 needed),
                                                                          control logic passes; 1,063 s on 4 cores
F2      rim_beam  10416a3      whole run                                  bench, coverage, mutants and gate-level
                                                                          runs all pass
M4      rim_beam  256dcb5      ``--only bench,mutants -j 4``              11 runs pass; 27 of 30 caught over all
                                                                          modules, 18 of 20 in control logic
M5      rim_beam  0241459      ``--only bench,mutants -j 4``              12 runs pass in 25 s; 28 of 30 and 18 of
                                                                          20 caught
B3      rim_top   256dcb5      ``--only bench -j 4``                      12 runs pass, 2,847,224 cycles
B4      rim_top   0241459      ``--only bench -j 4``                      12 runs pass, 3,694,246 cycles; note that
                                                                          the runs took 43 s in all
B5      rim_beam  0241459      ``python3 tb/run_bench.py beam``           12 runs pass in 5.0 s
B6      rim_top   0241459      ``python3 tb/run_bench.py top``            12 runs pass in 41.3 s
M6      rim_beam  0241459      ``tb/run_bench.py beam``, 5 changed        sat_lanes fails on each copy, the other
                               accumulators                               11 runs pass
M7      rim_top   0241459      ``tb/run_bench.py top``, 13 changes        each change fails a run, and the copy
                                                                          without a change passes
======  ========  ===========  =========================================  ==========================================

The lag rate follows from the schedule: 29 engines complete 58 lags in
2 x (256 + 29) = 570 busy cycles, 101.75 per 1,000. The pass-through figure is
measured by the top bench's scoreboard on every sample.

The eight survivors of M1 are single-bit faults in one lane of one reference,
one bit of the input rounding, bit 18 of the busy-cycle counter, and three
faults on the abort and reset paths. The peak list exposes a lane's error only
where a reported bin's maximum came from that lane, so the benches are being
extended with cases that place reported maxima on every lane and reference,
exact counter checks, and searches that start at once after an abort or a
reset. Run M2 measured the extended benches: the lane sweeps at gain shifts
1, 3 and 5 put a reported maximum on all 87 lanes and references, the
1,024-bin run passes 2^18 busy cycles, and the abort and reset runs start the
next search at once.

The top's mutant check could not run at first, because its run with no
mutant on failed on the flattened form that the check simulates. The cause
was the merge's slot writes indexed by ``cand_count``, which that form reads
back as a shift running below bit 0 and the check's simulator sets to zero.
A four-state simulation of the same flattened file passed. The writes were
recast by constant index (same function, proved by a Yosys equivalence
check), after which run M3 measured 25 of 30. Its survivors are partition
faults in one instance that the top's cases do not stress, capture buffer 4,
which needs five candidates, and the inversion of the SSS table's x0 bit,
which flips the sign of every hypothesis sum and so leaves its squared
magnitude unchanged.

Open points and the saturation flag
===================================

Runs M4 to M7 and B3 to B6 measured the benches after the open points O-4 to
O-7 were settled in the Palembango-RIM interface (sections 2.3 and 3.5 to
3.8) and the partition bench gained run ``sat_lanes``. Runs M4 and B3 used
the sources of commit 256dcb5, exported to a folder of their own, and M5 and
B4 the working tree. Both mutant runs drew the same mutants.

The mutant that takes the saturation flag from every lane of a word is not
in the sign-off command's draw, so run M6 built it by hand. Five copies of
the accumulator replaced the staged-lane select of the flag: one with all
four lanes, and four with one select bit stuck at 1, the single-bit form
that the command draws. On every copy ``sat_lanes`` fails with the line
below, and the other eleven runs pass.

::

    BENCH FAIL sts_overflow set where no sum can saturate (test sat_lanes, cycle 191886)

The run has twelve cases in which one lane of one reference saturates alone
and four in which a full lane lies beside a smaller sum of its own word in
all three references. The table below compares the mutant runs.

=================================================  ==========  ==========
Mutants caught                                     M4          M5
=================================================  ==========  ==========
Over all modules (26 of 30 needed)                 27          28
In control logic (14 of 20 needed)                 18          18
Bench runs of rim_beam                             11          12
=================================================  ==========  ==========

The one more caught in M5 is mutant 29, bit 12 of the max-hold's stored
whole-batch maximum stuck at 0, which case ``close_whole`` of run ``multi``
catches. Four mutants survive both runs and have no test yet: number 19, the
clear of ``read_active`` in the history lost, number 24, ``sample_select``
never reset, number 90, the input's ``accept`` inverted in the logic of
``shifted_index``, and number 94, bit 4 of ``FLUSH_CYCLES`` stuck at 0.

Run M7 checked that the new top bench cases fail on a wrong design. A copy
of the sequencer, AXI slave, core access and result writer carried the
thirteen changes below, each switched on by a plusarg, and the copy with
none passed runs ``config``, ``axi`` and ``fine_offset``.

======  ==============================================  ===============  ==========================================
Change  Behaviour                                       Run              First failure
======  ==============================================  ===============  ==========================================
1       ``BINS`` above 1024 taken modulo 1024           ``config``       ``test_bins_clamp``, search done early
2       ``SPACING`` above 16 taken modulo 16            ``config``       ``test_spacing_wide``, no window in
                                                                         period 2
3       ``SPACING`` above 16 clamped to 16              ``config``       ``test_spacing_wide``, window in period 18
4       ``frame_strobe`` begins no period               ``config``       record of the case search ahead of the
                                                                         noise searches
5       Period under way at START numbered 0            ``config``       ``test_numbering``, LAGS0 moved by 58
6       ``PHASE`` at or above ``SPACING`` taken as 0    ``config``       ``test_phase_unmatched``, search done
7       ABORT wins over START while idle                ``axi``          ``test_start_abort_idle``
8       0x1400 to 0x1FFF not decoded as ``RESULTS``     ``axi``          ``test_core_reset_errors``, and
                                                        ``fine_offset``  ``test_result_space``
9       Clear of ``IRQ_STATUS.DONE`` wins over DONE     ``config``       ``test_irq_collision``
10      ``IRQ_STATUS.DONE`` set only when enabled       ``config``       ``test_bins_clamp``
11      START across the core reset release lost        ``axi``          ``test_start_in_reset``
12      START leaves ``STATUS.DONE`` set                ``config``       DONE check after START
13      A repeated N_ID written again                   ``fine_offset``  write pointer 2, expected 1
======  ==============================================  ===============  ==========================================

Change 12 passes run ``basic``, whose only search starts with DONE clear. It
fails ``config``, ``fine_offset`` and ``resets``, which run more than one
search. Change 4 fails before ``test_numbering`` is reached, so that case
was not seen to fail on it.

The top bench now runs 3,694,246 cycles against 2,847,224 in B3, most of
them in the noise searches of ``config``, the second search of
``fine_offset`` and the aborted search of ``beams``. The sign-off command
noted in B4 that the runs took 43 s in all, above the 40 s over which its
gate-level and mutant checks slow down. The top's mutant and coverage checks
were not run.
