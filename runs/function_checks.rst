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
instead, with its work folder in ``build/verif``, and runs M8 to M10 used
``build/verif2``.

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
M8      rim_beam  1867870      ``tb/run_bench.py beam --no-build``, 4     all 12 runs pass on each copy with the
                               copies of surviving mutants, bench         committed bench; with case
                               before and after case ``first_sample``     ``first_sample``, ``multi`` fails on
                                                                          mutant 90 alone and the RTL passes
M9      rim_beam  1867870      differential simulation of the RTL and     mutants 19, 24 and 94 give the RTL's
                               the 4 copies, 16 or 24 runs each; SBY      outputs in every run, mutant 90 differs
                               proof of mutant 19 on the history module   in all 16; mutant 19 proved equivalent
M10     rim_beam  1867870      ``--only bench,mutants -j 3``              12 runs pass, 3.5 s of simulation; 28 of
                                                                          30 and 19 of 20 caught
B7      rim_beam  c1ee58e*     ``tb/run_bench.py beam``, benches of       every run fails on ``sts_ready`` after
                               9c76755                                    ``seq_win_start``; ``abort`` fails on
                                                                          ``pk_valid`` after ``seq_abort`` with that
                                                                          check off
B8      rim_top   c1ee58e*     ``tb/run_bench.py top``, run ``resets``    fails: a RESULTS read answered OKAY with
                               of 9c76755                                 0 at the second aclk edge after the fall
                                                                          of ``rst_n``
B9      rim_beam  9c76755      ``tb/run_bench.py beam``                   12 runs pass in 5.2 s
B10     rim_top   9c76755      ``tb/run_bench.py top``                    12 runs pass in 51.2 s
M11     rim_beam  9c76755      whole run F16                              12 runs pass; 28 of 30 and 19 of 20
                                                                          caught, mutant 98 of the new ``pk_valid``
                                                                          mask among them
B11     rim_top   b849c57      ``--only design,bench -j 3``               12 runs pass, 78.2 s of simulation
M12     rim_beam  c3384a1      whole run F17 (release run MS10)           12 runs pass; 28 of 30 and 19 of 20
                                                                          caught, survivors 19, 24 and 94
M13     rim_top   c3384a1      whole run TS14 (release run MS10)          12 runs pass; 28 of 30 and 19 of 20
                                                                          caught, survivors 3, 5 and 102
M14     rim_beam  40d6535      whole run F18 (release run MS11)           12 runs pass; 28 of 30 and 19 of 20
                                                                          caught, survivors 19, 24 and 94
M15     rim_top   40d6535      whole run TS15 (release run MS11)          12 runs pass; 28 of 30 and 19 of 20
                                                                          caught, survivors 3, 5 and 102
======  ========  ===========  =========================================  ==========================================

Runs B7 and B8 ran the benches of commit 9c76755 on a work tree of commit
c1ee58e, the RTL before the four mends of the record "Runs B7 to B10,
KM1, KM2, BG17, TB26, TB27, F16 and TS13: four RTL mends".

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

Window start and the last survivors
===================================

Runs M8 to M10 answer the four mutants that survived M4 and M5. Each mutant
was written by hand into a copy of ``rim_beam_history.sv`` or
``rim_beam_input.sv`` under ``build/verif2/rtl``, and the partition bench
was built on each copy in Verilator with ``--x-initial unique``, once as
committed and once with the new case. The table below gives the copies and
the outcome of run M8.

======  ==================================================  ==============  ============================
Mutant  Change in the copy                                  Bench before    Bench with ``first_sample``
======  ==================================================  ==============  ============================
19      A batch read that starts in the cycle of an abort   12 runs pass    12 runs pass
        loads ``read_half``
24      ``sample_select`` left out of the reset             12 runs pass    12 runs pass
90      ``shifted_index`` loads in cycles without           12 runs pass    ``multi`` fails, 11 pass
        ``accept`` and holds in cycles with it
94      Bit 4 of the next ``flush_count`` held at 0, so a   12 runs pass    12 runs pass
        window start gives 13 flush cycles, not 29
======  ==================================================  ==============  ============================

Mutant 90 loads the write index from the sample count of the cycle before
the sample is accepted. The two counts differ only when a window start
clears the count in that cycle, that is, when the first ``bm_valid``
follows ``seq_win_start`` in the next cycle. The Palembango-RIM interface
(section 6.1) allows this spacing and draws it. The window's first sample is
then written at the index where the window before ended, so sample 0 of the
window is an older sample, against the history layout of the specification
(section 4.6). The bench drew one to nineteen cycles from the pulse to the
first sample at random, and at the runs' default seed no window with a
one-cycle gap had a reported bin that depended on its sample 0.

Case ``first_sample`` of run ``multi`` answers it. Its windows hold replica
bursts of reference 0 at position 0, with amplitude 100 in period 0 and 50
in period 1, so bin 0's maximum in each period is the metric of position 0.
The generator checks that the expected peak list changes when each window's
first sample is that of the window before, and this check failed as it
should on a variant with amplitude 100 in both periods. The bench sends
every first sample of the case in the cycle after ``seq_win_start``
(plusarg ``start_gap``, set to 0 for this case only). On the copy the run
ends as follows.

::

    peak 0: read 1000c1cc, expected 1000c350
    BENCH FAIL 1 of 8 peak-list entries differ (test multi, cycle 382368)

The RTL passes ``multi`` with seeds 1 to 4, and the copy fails with each.
The case alone after reset (``+case=first_sample +start_gap=0``) also fails
on the copy, with a power of 0xc39f. Regenerating every case gave files
identical to the committed ones apart from the new folder, and the model's
self-check passed 15 of 15.

Mutants 19, 24 and 94 change nothing at the partition's ports, so no test
was forced. The specification defines the partition by its peak list, its
status outputs and its counters (interface, sections 6.2 and 6.3), and
these follow from the lanes' segment sums of in-range samples (specification,
sections 4.7 and 4.8).

* Mutant 19 changes ``read_half`` only when an abort falls in the cycle in
  which a batch read starts. The abort clears ``read_active`` in the same
  cycle, no read is issued until the next batch read starts and loads
  ``read_half`` again, and a read tag is pushed only for an issued read. An
  SBY proof on the history module, with the SRAM read data a free input
  shared by both copies, passed by k-induction at depth 3. Every register
  other than ``read_half`` and ``tag_half`` is asserted equal, ``read_half``
  while a read is active, and ``tag_half`` in every stage that carries a
  read. The same proof fails at step 1 with mutant 94 in the copy. A proof
  of the outputs alone by ABC's PDR was stopped undecided after 17 minutes.
  The equivalence checker of the flow compares netlists and refused both
  the copies and Yosys's Verilog of them, so SBY stood in for it.
* Mutant 24 leaves ``sample_select`` as it was before a reset. It is loaded
  at every batch start before any streamed sample can carry an in-range
  time, and until then the samples it selects reach the lanes only as flush
  entries. Those carry time 256, which no lane takes into a sum, and the
  interpolation register that they load is reloaded by the lead sample of
  every half-sample batch before it is used.
* Mutant 94 shortens the flush after a window start from 29 idle entries to
  13. A lane restarts its sum after an idle entry, and before the first
  sample of a batch reaches lane ``k`` that lane takes the entries that
  lanes ``k - 1`` to 0 held when the batch started. The entry of lane 0 is
  idle after any flush of one entry or more, so every lane starts the batch
  from zero. Stale entries left deeper in the chain by an abort leave it
  within 29 cycles, and the first segment result of a batch comes at cycle
  64. Flush cycles count neither as busy cycles nor as lags, and the first
  block of a window needs at least 265 samples, 5,300 cycles at one sample
  in twenty, so the flush never delays a batch.

Run M9 checked the last two by simulation. A probe testbench outside the
project drove the RTL and each copy with the same random stimulus within the
partition interface. Bins were mostly 1 to 40 and up to 160, with one to
three periods, random gain and accumulation shifts, thresholds of 0 to 400
and a first sample one cycle after ``seq_win_start`` in a quarter of the
windows. An abort came in 40% of the searches and a reset in 15%, each at a
random sample. The probe hashed every output in every cycle, and the metric
and bin-value streams inside the partition, and the log of each copy was
compared line by line with that of the RTL under the same seed and initial
state. Eight seeds of 250 searches each ran once from zeros and once from a
random initial state, and eight more seeds placed each abort in the cycle
before a batch read starts. The table below gives what one pass of the eight
random seeds exercised on the RTL.

=================================================================  ==========
Item                                                               Count
=================================================================  ==========
Windows                                                            3,429
Peak lists                                                         895
Aborts, of which during a streaming batch                          836, 266
Window starts with an in-range entry in lanes 0 to 15              251
Resets, of which with ``sample_select`` not zero                   277, 202
First samples one cycle after the pulse, after an earlier window   677
Aborts clearing in a batch-start cycle (the eight further seeds)   733
=================================================================  ==========

Every run of mutants 19 (24 runs), 24 and 94 (16 runs each) gave the RTL's
outputs and its metric and bin-value streams in every search. Mutant 90
differed from the RTL in all 16 of its runs, which shows that the probe sees
a fault in the window's first sample. The metric stream depends on the
initial state, because lanes past the bin window read samples that were
never written (specification, section 4.8), but the outputs do not.

Run M10 repeated the sign-off mutant check on the RTL with the new case. It
drew the same mutants as M5 and reported the lines below.

::

    PASS  mutants      2 of 2 items passed, 224 s
            note: survivor 19 (all): rtl/beam/rim_beam_history.sv:127: ...
            note: survivor 24 (all): rtl/beam/rim_beam_history.sv:316: ...
            note: survivor 94 (control): rtl/beam/rim_beam_history.sv:310: ...

The table below compares it with M5.

=================================================  ==========  ==========
Mutants caught                                     M5          M10
=================================================  ==========  ==========
Over all modules (26 of 30 needed)                 28          28
In control logic (14 of 20 needed)                 18          19
Cycles of run ``multi``                            368,620     382,408
=================================================  ==========  ==========

Mutant 90 is caught by run ``multi``. The three that remain will stay
survivors while the draw holds them, because the command's proof does not
settle them within its minute. Only mutant 19 has a proof. Mutants 24 and 94 rest on
the reasoning above and on the simulation of M9, which covers random stimulus
and not every input sequence. The probe testbench and the scripts that built
the copies are kept in ``build/verif2`` and are not part of the project. The
history's comment asks for ``LAG_ENGINES`` flush entries, but one is enough,
so no test can tell a shorter flush from the present one. The bench runs
took 3.5 s of simulation in all. The top's bench and mutant check were not
rerun.
