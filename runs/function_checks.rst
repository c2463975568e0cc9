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
reset. The top level's mutants have not been run yet.
