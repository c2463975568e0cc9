.. ============================================================================
.. index.rst
.. Run table of both levels
.. ============================================================================

==========
Run record
==========

Every run that decided something is listed below, with its record. Figures
are from the run named; slack is at the slow corner in mode ``func`` with
5% derates and 0.2 ns setup uncertainty, area is standard-cell area.

=====  ========  ========  ===========  =========  ==========  =========  ========  =====  ===========  ==============================
Run    Level     Commit    Stage        WNS (ns)   TNS (ns)    Hold (ns)  Overflow  DRC    Area (um2)   Record
=====  ========  ========  ===========  =========  ==========  =========  ========  =====  ===========  ==============================
S1     rim_beam  4c8ed8f   synthesis    n/a        n/a         n/a        n/a       n/a    824,250      rim_beam_first_synthesis.rst
S2     rim_beam  c8d4942   synthesis    n/a        n/a         n/a        n/a       n/a    766,883      rim_beam_first_synthesis.rst
P1     rim_beam  b4de4aa   placement    -2.938     -138.0      -0.643     n/a       n/a    960,233      rim_beam_first_placement.rst
T1     rim_top   4eed739   placement    -0.268     -1.741      -0.501     n/a       n/a    768,446      rim_top_first_placement.rst
=====  ========  ========  ===========  =========  ==========  =========  ========  =====  ===========  ==============================
