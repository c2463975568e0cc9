.. ============================================================================
.. function_checks.rst
.. Bench, coverage and mutant runs under the sign-off command
.. ============================================================================

=========================================
Runs B1, B2 and M1: benches and mutants
=========================================

The benches were run by the sign-off command's function checks, which build
them in Verilator from the design descriptions in ``designs/`` and judge each
run by its last line.

======  ========  ========  =========================================  ==========================================
Run     Level     Commit    Command                                    Result
======  ========  ========  =========================================  ==========================================
B1      rim_beam  c8d4942   ``--only lock,design,bench``               11 runs pass in 12 s, lags_per_kcycle 101
B2      rim_top   db6ea72   ``--only lock,design,bench``               11 runs pass in 33 s, passthrough_cycles 3,
                                                                       lags_per_kcycle 101
M1      rim_beam  c8d4942   ``--only mutants,coverage``                coverage passes; 22 of 30 mutants caught
                                                                       over all modules (26 needed), control
                                                                       logic passes; 266 s on 4 cores
M2      rim_beam  49eb667   ``--only mutants,coverage``                27 of 30 and 18 of 20 caught; lines
                                                                       99.93%, branches 99.70%
M3      rim_top   7a5168d   ``--only bench,coverage,mutants``          12 runs pass; coverage passes; 25 of 30
                                                                       caught over all modules (26 needed),
                                                                       control logic passes; 1,063 s on 4 cores
F2      rim_beam  10416a3   whole run                                  bench, coverage, mutants and gate-level
                                                                       runs all pass
======  ========  ========  =========================================  ==========================================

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
