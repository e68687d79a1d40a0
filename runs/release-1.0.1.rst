Run release-1.0.1: release 1.0.1
================================

Release 1.0.1 keeps the layout of release 1.0 (:doc:`release-1`) and
corrects its hand-off. It was rebuilt from a clean checkout of its commit
with an empty build folder, and the rebuild gave the same database, views
and figures as release 1.0.

What changed from 1.0
---------------------

- The LEF abstract gives each signal pin its antenna figures
  (``flow/lef_antenna.py`` in ``make views``): the gate and diffusion areas
  that the pin's net reaches inside the block, from the kit's cell and SRAM
  LEFs, and the block's metal on the pin's layer joined to the pin on that
  layer.
- The views check has an antenna part (``tests/views/antenna.tcl``), which
  sums the same figures from the kit's LEF text and the final database's
  connections and holds every pin of the abstract to them.
- The integration notes take every figure from the release database and
  describe the antenna figures and what the top must still do at the pins.
- The README gives the rebuild time of this run.

Commit 29fb657 holds these changes. Its flow, RTL and constraints equal
release 1.0's apart from comments in ``flow/route.tcl`` and
``flow/views.tcl``'s abstract step.

Pins checked by hand
--------------------

Two pins were followed through the final DEF and the kit's LEF by hand:

- ``bist_addr[0]`` (input, south edge, Metal2): the net reaches
  ``hold16838`` (``sg13g2_dlygate4sd3_1``, pin A, gate area 0.1092 um2) and
  ``bist_addr_0_diode`` (``sg13g2_antennanp``, diffusion 2.0154 um2), 54 um
  from the pin. On Metal2 the pin (0.2 x 1.0 um) joins one wire that runs
  from y = 0.84 to 11.44 um, 0.2 um wide, and the Metal2 pad of a
  ``Via2_YX`` (0.21 x 0.29 um) at its end: 11.44 x 0.2 + 0.0119 = 2.2999
  um2. The abstract gives 2.2999, 2.0154 and 0.1092.
- ``frag_valid`` (output, east edge, Metal3): the net is driven by
  ``output6610`` (``sg13g2_buf_4``, pin X, diffusion 1.4136 um2) and reaches
  no gate. On Metal3 the pin joins a 26.98 um wire (5.396 um2), the pin adds
  0.192 um2 beyond the wire and the via pad 0.009 um2: 5.597 um2. The
  abstract gives 5.5970 and 1.4136, and no gate area.

``ring_load`` and ``ring_rst_n`` were found to have no diode on their pin's
net: a repair stage after the input diodes put a wire buffer
(``wire16686``, ``wire16685``) between each pin and its port buffer, whose
net holds the diode. Their pins show gate areas of 0.7254 and 0.3146 um2
with no diffusion, and the integration notes ask the top for a diode on each.

The views check's antenna part was seen to fail on a copy of the views
whose abstract lacks the gate area of ``bist_addr[0]``
(``make views-check CHECKED_VIEWS_DIR=...``):

.. code-block:: text

   bist_addr[0]       Metal2      0.2000    2.2999    0.1092         -    2.0154    2.0154 MISMATCH no gate area
   antenna check FAILED: 1 of 371 pins without matching antenna figures

Clean rebuild
-------------

A clean clone of commit 29fb657, with ``build/`` linked to an empty folder,
ran ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` from 05:45 UTC.
Other runs shared the machine's fifteen cores meanwhile (load average 9 to 11).

========================================  ========  ===========
stage                                     ended     took (min)
========================================  ========  ===========
synthesis to scan                         05:49:43  4.3
tree, both modes                          05:51:10  1.5
route, with its shift-mode report         06:36:32  45.4
ECO pass 1 (functional)                   07:03:00  26.5
ECO passes 2 and 3 (functional)           07:36:23  33.4
ECO pass 4 (shift)                        07:52:39  16.3
fix stage, with both modes' reports       08:12:34  19.9
finish, GDS and views                     08:15:05  2.5
scan-sim, xcheck, views check             08:16:42  1.6
sign-off command (DRC 26.7 min of it)     08:43:31  26.8
total                                               178.1
========================================  ========  ===========

.. code-block:: text

   9 passed, 0 failed                    (make scan-sim)
   4 passed, 0 failed                    (make xcheck)
   antenna check passed: 371 pins
   views check passed: 68 figures within their tolerance
   PASS  rebuilt      8 of 8 items passed
   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS susak_cls: 29 passed; not applicable: lock, frozen, levels, faults, record

The rebuilt views equal the committed ones (rebuilt, 8 of 8), and the
recorded figures equal those of release 1.0 line for line (runs/signoff.csv
did not change). The lock check had nothing to compare in a clone outside
the project's own folder.

What each ECO pass mends
------------------------

The ECO passes and the fix stage took 1 h 36 min of the rebuild. Their own
lines, slack after each step on the flow's SPEF:

==========  =====================================  ======  ==============  ==========
step        cells added or resized                 nets    setup slow      hold fast
                                                   routed  (ns, TNS)       (ns)
==========  =====================================  ======  ==============  ==========
route                                                      -0.163, -1.115  -0.048
pass 1      245: 135 buffers in 156 nets for       1,200   -1.100, -1.478  -0.103
            slew and length, 2 resized, 69 hold
            buffers
pass 2      99: 30 buffers in 35 nets, 7 resized,  536     -0.163, -0.188  -0.026
            6 pin swaps, 41 hold buffers
pass 3      410: 8 buffers, 4 resized, 392 hold    2,148   +0.006, 0       -0.032
            buffers
pass 4      10, shift mode                         48      (shift mode)    (shift)
fix stage   1 buffer for setup, 31 delay cells in          +0.090, 0       +0.030
            two rounds
==========  =====================================  ======  ==============  ==========

Pass 1 mends the route's slew and length misses, and its new buffers,
timed without parasitics (EST-0027), leave a setup miss of 1.1 ns that pass
2 mends. Pass 3 is mostly hold at the fast corner. That corner's SPEF in
these passes was 0.786 of the extraction instead of 0.88 (the ``adjust_rc``
fault that release 1.1's flow fixes), so part of that hold repair answers a
fast corner lighter than sign-off's. A route that left fewer slew and length
misses would spare pass 1 most of its buffers and pass 2 most of its work.

Release run
-----------

``signoff run signoff/susak_cls.toml --release -j 8`` followed in the same
clone, on the same commit, from 08:43 UTC:

.. code-block:: text

   PASS  rebuilt, design, size, placement, structure, bench, antenna, grid,
         crossings, coverage, equiv, parasitics, electrical, corners, slack,
         constrained, clocks, exceptions, sdc, macros, routing, power, lvs,
         drc, ir, gatesim, rtl, mutants, goals, record (18 of 18 items passed)
   N/A   lock (no locked copy beside the clone), frozen, levels, faults
   SIGNOFF PASS susak_cls: 30 passed; not applicable: lock, frozen, levels, faults

It took 14.2 minutes. ``signoff run --only lock`` in the same clone, with
the locked files beside it, then passed (3 of 3 items). Release 1.0.1 is
signed off, with the figures of release 1.0: setup +0.090 ns at the slow
corner, hold +0.019 ns at the fast corner, 19.621 mW.

What the checks left out is as in :doc:`release-1`.
