.. ============================================================================
.. rim_beam_registered.rst
.. Registered entries into the SRAM channels
.. ============================================================================

=================================
rim_beam registered channel entry
=================================

These runs made every signal that enters an SRAM channel leave a register,
kept the SRAM input nets unbuffered until hold repair, and let buffers that
stand in a channel join its region. Run P7 is commits d04a9b7 and 7edadcb,
run P10 is commits 43e65fa and 0b3692e, and the runs between were working
trees on top of them, each by ``make place-rim_beam``.

Failing paths
=============

Run P7 failed at -0.786 ns from the rank's ``step`` through the 11-bit end
compare and the read request to ``memory_req`` of reference 2, and at
-0.442 ns on the recovery of ``rst_n``. Run P8 failed at -0.599 ns from the
read registers through the saturation carry to the central ``overflow``
register, and at -0.445 ns from the accumulation shift through the rounding
adder to the staged values in the channels. Run P9 failed at -1.027 ns on
``rst_n`` into ``staged_valid`` in a channel, where a buffer of timed
placement stood 400 um below its loads.

Diagnosis and fix
=================

Each reference got its own copy of the write sequence, the staged lane
select and the first-period flag, so that its write enables start in its
channel. A rank read now waits one cycle in a register of its reference,
the rank's tags allow for that cycle, and the saturation flags are
registered per reference and joined in the control. The accumulation shift
moved to the max-hold bin register, so that the accumulators take the value
as it is. The partition bench passed all eleven runs after each change.

The buffers that timed placement puts on nets into a channel belong to no
group, and the legaliser moved them out of the region, far from the nets
they serve. ``region_adopt.tcl`` adds such a cell to the region it stands in
before legalisation. The nets into the SRAM inputs are kept whole until
hold repair. These two steps cleared the slew faults at the SRAM pins.

===  =========  =========  ========  =========
Run  Setup WNS  Setup TNS  Hold WNS  Cell area
===  =========  =========  ========  =========
P7   -0.786     -3.860     -0.695    869,794
P8   -0.599     -4.496     -0.695    871,388
P9   -1.027     -6.010     -0.695    870,983
P10  +0.002     0.000      -0.695    870,983
===  =========  =========  ========  =========

Times are in ns and cell areas are placed standard-cell area in um2. The
read nets still break the platform's 6.4e-14 pF limit at ``A_DOUT``, which
sign-off's electrical check will report unless the pins are listed as macro
pins with a limit that no cell meets. Not checked: routing and the clock tree.
