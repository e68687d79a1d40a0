Run antenna-1: antennas with the SRAMs' own metal, and the SRAM pin slots
========================================================================

Sign-off's antenna check, like OpenROAD's ``check_antennas``, sees an SRAM
only through its abstract. ``make antenna-strict`` runs the kit's antenna
deck on the GDS with the SRAMs' own metal and gates, a diode counting only
from the layer that joins it (the test plan, section Strict antenna
check). This record covers the builds that brought that check to zero on a
final GDS, and what they cost elsewhere. The release 1.1 layout predates all
of it; none of these builds is a release.

Before the slots: diodes legalized far from their pins
------------------------------------------------------

The first flow with SRAM edge diodes (commit 5dbdaeb) put an
``sg13g2_antennanp`` beside each SRAM input, outside the halo, and beside
each other gate on a net that crosses an SRAM's edge, at the route stage.
On the database that its route stage wrote (it stopped later, at a
SPEF reader error that commit 8b7dca0 fixed), the strict check flagged 6 gates at 200.2 to
269.6 against the kit's 200: three inside bank SRAM 3 (269.6, 217.4,
203.0), one inside weight SRAM 1 (200.3) and two gates of plain cells
(200.2, 205.5). On the detailed-route database of a rebuild of that flow on
this machine (before its antenna rounds), a fifth of the SRAM pin diodes
lay more than 100 um from their pins (1,328 diodes: median 70 um, 90th
percentile 145 um, up to 367 um), 243 of the 281 in the channels of the hit
banks, where two banks face each other across some 40 um of rows. A far
diode lengthens the pin's net instead of protecting the gate behind it.

A trial that put a buffer at each SRAM input with a far driver at the route
stage made the channels fuller still: 547 pin diodes over 100 um, and SRAM
input slews up to 1.97 ns at global route. It was stopped there.

The slots (run antenna-1, commit 3d19f9f)
-----------------------------------------

The placement stage now gives each SRAM input, the clock pins aside, a slot
in the rows just outside the halo, in the pins' order along the edge,
holding the pin's driver and a diode, both FIRM, before global placement:
the pin's tie cell where that drives only the pin (527 pins), else a new
``sg13g2_buf_2`` between the pin and its net (921 pins). On the placement
database each of the 1,448 pins had its driver within 58.1 um and its diode
within 60.0 um (medians 46.8 and 47.9 um). The fix stage's antenna repair
now always runs a first round at the margin.

The build reused synthesis, floorplan and power grid from a run of the same
inputs and ran from placement (eight threads), through ``make views
congestion``. Its placement and tree stages ran with one more setting in
``flow/config.tcl`` than the commit holds, an unused distance from a trial.

=============================  ==========================  ====================
stage                          antenna-1                   before the slots
=============================  ==========================  ====================
placement, slow WNS            +0.411 ns                   +0.143 ns
global route, overflow         none                        none
global route, slow WNS, TNS    -0.175, -0.246 ns           -0.278, -3.379 ns
global route, fast hold        -0.045 ns                   -0.186 ns
global route, SRAM input slew  0.156 ns worst              0.933 ns worst
route, router markers,         0, 0                        (not finished here)
antenna nets
strict check, route database   0 gates flagged             6 gates, 200.2 to
                                                           269.6
strict check, final GDS        0 gates flagged             (not built)
=============================  ==========================  ====================

The strict check on the final GDS (``make antenna-strict``, four threads,
about six minutes) flagged no gate.

Sign-off on antenna-1
---------------------

``signoff run signoff/susak_cls.toml`` (four threads, not recorded) on
antenna-1's final database, with the committed views still release 1.1's:

- Passed: design, size (27,601 of 62,000 cells), structure, placement,
  grid, antenna, crossings, parasitics, corners, bench, equiv, lvs,
  routing, power, coverage, constrained, exceptions, sdc, macros, drc, ir,
  gatesim, rtl.
- rebuilt: fails, since the committed views are release 1.1's.
- slack: setup at the slow corner -0.026 ns, from bank SRAM 0's
  ``A_DOUT[16]`` to its register; 2 endpoints miss by 0.040 ns in all.
- electrical: 8 SRAM read outputs over the SRAMs' 64 fF, worst bank SRAM
  0's ``A_DOUT[11]`` at 143.5 fF (slow corner).
- clocks: clock pin slew 301 ps at the typical corner against 150 ps, on 14
  pins, the requantizer's ``rounded`` registers (leaf
  ``clknet_3_5__leaf_u_mac_sequencer.u_requantizer.result_clk``).

The first two misses have one cause: every ECO pass and both fix rounds put
another read buffer on the same SRAM outputs. ``repair_sram_pins`` measures
an output's reach to its loads, and counted the diode that the flow puts
beside each read buffer, which the legalizer had put far off in the full
bank channels; so the reach stayed over 150 um. Bank SRAM 0's
``A_DOUT[16]`` went through six ``sg13g2_buf_4`` in a row, and the eight
outputs over 64 fF each drive a read buffer 164 to 186 um away and its
diode 215 to 240 um away, over 523 to 669 um of wire. The clock miss is a
leaf buffer of the requantizer's gated clock placed below weight SRAM 1
(y = 707 um) for registers above it (y = 1,013 to 1,024 um); it has not
been traced further.

The read buffers (run antenna-2, commit 3e350eb)
------------------------------------------------

``repair_sram_pins`` now leaves diodes out of the reach, and an output that
drives only an earlier round's read buffer keeps that one. The tree stage
calls it before any diode exists, so only the ECO passes and the fix stage
change: antenna-2 reran them from antenna-1's routed database.

Antenna-2 took the ECO passes, the fix stage, ``make views congestion``
(eight threads, 1 h 08 min in all, beside other runs), the strict check (``flow/antenna_strict.py`` on
the final GDS, six threads) and ``signoff run signoff/susak_cls.toml``
(eight threads, not recorded).

=============================  ==========================  ====================
figure                         antenna-2                   antenna-1
=============================  ==========================  ====================
read buffers added by ECO      4, all in pass 1            29, 20, 18 and 16
passes 1 to 4                                              (passes 1 to 4), and
                                                           more in the fix stage
fix stage, slow setup (flow)   +0.067 ns                   -0.026 ns
fix stage, fast hold (flow)    +0.036 ns                   +0.040 ns
strict check, final GDS        0 gates flagged             0 gates flagged
SRAM inputs, slot diode from   all within 60.0 um          all within 60.0 um
the pin (final database)
SRAM inputs, driver from the   1,447 within 58.1 um, one   not measured
pin (final database)           hold buffer at 79.9 um
other diodes on SRAM nets,     median 10 um, 21 of 773     not measured
from their gate                over 100 um, up to 492 um
sign-off, failed checks        clocks; rebuilt             slack, electrical,
                                                           clocks; rebuilt
=============================  ==========================  ====================

On antenna-2, sign-off ended SIGNOFF FAIL with 27 checks passed, slack
(39 of 39) and electrical (19 of 19) among them, and clocks, rebuilt and
record failed. Its figures, not recorded: setup +0.029 ns, hold +0.036 ns,
power 9.011 mW on the bench workload, standard cell area 742,830 um2,
wire 2,724,800 um. The failures:

- clocks: 14 register clock pins at 313 ps of slew at the typical corner
  against 150 ps, the requantizer's ``rounded`` and ``overflow`` registers
  at y = 1,013 to 1,024 um, above weight SRAM 1, whose leaf buffer
  ``clkbuf_3_5__f_u_mac_sequencer.u_requantizer.result_clk`` stands below
  it at (1,227.84, 706.86) um. The tree stage built that leaf this way from
  the new placement; the ECO passes' clock-slew repair did not split it
  (pass 4 reports the neighbouring leaf ``clknet_3_4`` as having no room
  for another buffer). Mended in run antenna-3 (run record antenna-3).
- rebuilt: the committed views are still release 1.1's, since this layout
  does not sign off.
- record: two figures differ from release 1.1's recorded ones beyond their
  tolerance: power 9.011 mW against 9.384 mW, and 4,406 excepted endpoints
  against 4,402. A new layout's figures are held to its own record once it
  is recorded; this one was not.

Neither layout's views were committed. The tree stage's leaf splits and the
fix stage's row removal that followed, and the build antenna-3 that signed
off with them, are in run record antenna-3.
