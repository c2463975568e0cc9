.. ============================================================================
.. index.rst
.. Palembango-RIM document set
.. ============================================================================

=======================================
Palembango-RIM documents
=======================================

Palembango-RIM identifies ducting aggressor cells in the uplink of a TDD
radio unit. Its documents are listed below.

Palembango-RIM specification
    Function, arithmetic, registers, memories, timing budget and floorplan.
    It is the reference for the RTL and the model.

Palembango-RIM interface
    Port timing, register fields and the outcome of requests that meet, as
    needed by the testbenches.

Palembango-RIM physical flow
    Technology set-up and its cell lists, the flow's settings by stage, and
    the check of the set-up against the installed kit.

Palembango-RIM integration guide
    Clocks, resets, port budgets and pins, power and IR drop, programming,
    scan, SRAMs, keep-outs, antenna and the hand-off views.

Palembango-RIM design review
    Findings against the design, their fixes and the runs that cover them.
