Run release-1.1: release 1.1
============================

Release 1.1 brings the power on the bench workload below 13.0 mW with every
target of release 1.0 kept (:doc:`power-1` for the measurement and the tree
stage trials). This record covers its first whole build (run cand-1), whose
views and figures are committed, and the clean rebuild of the committed
views' commit with the release run (run release-1.1), which gave the same
database and SIGNOFF PASS under the release bars.

First whole build (cand-1)
--------------------------

Commit 8a9a431 was checked out into a folder of its own with an empty build
folder, and ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` built every
stage from synthesis and ran the project's checks and the sign-off command.

.. code-block:: text

   9 passed, 0 failed                    (make scan-sim)
   4 passed, 0 failed                    (make xcheck)
   antenna check passed: 371 pins
   views check passed: 68 figures within their tolerance
   OPEN  rebuilt      1 of 8 items passed (pending: the committed views were release 1.0.1's)
   FAIL  goals        3 of 4 items passed
           fail pending/power_mw: nothing fails under the pending row susak_cls:goals:power_mw: remove the row
   SIGNOFF FAIL susak_cls (not signed off): 27 passed; failed: goals; open: rebuilt

Every other check passed: power 9.3841 mW, setup +0.055 ns, hold +0.033 ns,
DRC, LVS, IR drop, antennas, the electrical limits, the clocks and the port
budgets. The two misses were the pending list's own: the power row no longer
had a miss to cover, and the views were release 1.0.1's. The build's views
were then committed with its recorded figures, both pending rows removed,
and the sign-off command run again from the project's folder on the same
database (``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record``, commit
ead7c1d before its commit, same flow and RTL as 8a9a431):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      8 of 8 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=9.3841 period_ns=7.27 setup_slack_ns=0.055313 hold_slack_ns=0.033359 ...
   SIGNOFF PASS susak_cls: 30 passed; not applicable: frozen, levels, faults, record

The recorded figures were the same in both runs. The build took 3 h 18 min
beside no other run:

========================================  ========  ===========
stage                                     ended     minutes
========================================  ========  ===========
synthesis to the tree stage               10:56:24  5.7
global and detailed route                 11:48:56  52.5
ECO pass 1 (functional)                   12:18:10  29.2
ECO pass 2 (functional)                   12:43:10  25.0
ECO pass 3 (functional)                   13:08:56  25.8
ECO pass 4 (shift)                        13:22:48  13.9
fix stage, with both modes' reports       13:37:08  14.3
finish, GDS, views and project checks     13:44     about 7
sign-off command (DRC the last to end)    14:08:45  24.6
total                                               198
========================================  ========  ===========

Clean rebuild (release-1.1)
---------------------------

Commit 05b52a7 holds the committed views and recorded figures of cand-1. Its
RTL, constraints, flow stages and sign-off configuration equal those of
8a9a431, apart from the pending list, now empty, and two report targets
outside the build (``make sram-paths`` and the clock network lines of
``make power-estimate``).
A clean clone of it, with ``build/`` linked to an empty folder, ran ``make
signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` from 15:33 UTC, beside no
other run:

========================================  ========  ===========
stage                                     ended     minutes
========================================  ========  ===========
synthesis to the tree stage               15:38:39  5.6
global and detailed route                 16:29:20  50.7
ECO pass 1 (functional)                   16:51:48  22.5
ECO pass 2 (functional)                   17:14:39  22.9
ECO pass 3 (functional)                   17:38:07  23.5
ECO pass 4 (shift)                        17:51:56  13.8
fix stage, with both modes' reports       18:06:44  14.8
finish, GDS, views and project checks     18:12:33  5.8
sign-off command (DRC 24.9 min of it)     18:37:32  25.0
total                                               184.5
========================================  ========  ===========

.. code-block:: text

   9 passed, 0 failed                    (make scan-sim)
   4 passed, 0 failed                    (make xcheck)
   antenna check passed: 371 pins
   views check passed: 68 figures within their tolerance
   PASS  rebuilt      8 of 8 items passed
   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=34815 ... cell_area_um2=7.3721e+05 wire_length_um=2.7732e+06 power_mw=9.3841 period_ns=7.27 setup_slack_ns=0.055313 hold_slack_ns=0.033359 ...
   SIGNOFF PASS susak_cls: 29 passed; not applicable: lock, frozen, levels, faults, record

The rebuild repeated the first build exactly. Every stage's log (tree,
route, the four ECO passes, the fix stage and both modes' reports) equals
cand-1's line for line apart from run times and memory; the final database
and DEF are byte for byte the same files; the GDS differs only in the dates
of its library and structure headers (compared record by record with those
dates left out); the built views equal the committed ones (rebuilt, 8 of 8,
and ``cmp`` on each file); and ``runs/signoff.csv`` did not change. It took
3 h 04 min against cand-1's 3 h 18 min, the ECO passes 1 to 3 about 11
minutes less in all. The lock check had nothing to compare in a clone
outside the project's own folder.

Release run
-----------

``signoff run signoff/susak_cls.toml --release -j 8 --out
build/signoff/release`` followed in the same clone, on the same commit, from
18:37 UTC, and took 15.0 minutes:

.. code-block:: text

   PASS  rebuilt, design, size, placement, structure, bench, antenna, grid,
         crossings, coverage, equiv, parasitics, electrical, corners, slack,
         constrained, clocks, exceptions, sdc, macros, routing, power, lvs,
         drc, ir, gatesim, rtl, mutants, goals, record (18 of 18 items passed)
   N/A   lock (no locked copy beside the clone), frozen, levels, faults
   figures: ... power_mw=9.3841 period_ns=7.27 setup_slack_ns=0.055313 hold_slack_ns=0.033359 ...
   SIGNOFF PASS susak_cls: 30 passed; not applicable: lock, frozen, levels, faults

``signoff lock`` and ``signoff run --only lock`` from the project's own
folder, whose locked files and pending list equal the release commit's,
then passed (3 of 3 items). Release 1.1 is signed off: power 9.3841 mW
against the goal of 13.0, setup +0.055 ns at the slow corner, hold
+0.033 ns.

Before and after
----------------

Release 1.0.1's figures come from its release database (run
:doc:`release-1.0.1`, which equals release 1.0's), release 1.1's from this
build's final database. Power is sign-off's instance table of each run,
summed by the groups of ``make power-estimate`` (``flow/power_groups.py``),
at the typical corner on the bench workload. The clock network's cells,
nets and capacitance are from ``make power-estimate POWER_STAGE=final`` on
the final database with its typical SPEF. Insertion and skew are the flow's
clock report (slow corner, late, with derates), the SRAM path slacks ``make
sram-paths`` (slow SPEF of ``make views``), the rest sign-off's recorded
figures and the flow's timing report of the fix stage.

=====================================  ====================  ====================
figure                                 release 1.0.1         release 1.1
=====================================  ====================  ====================
power, total (sign-off)                19.62 mW              9.38 mW
clock tree buffers                     13.095 mW             4.089 mW
clock gates                            0.444 mW (175)        0.412 mW (180)
registers                              4.398 mW              3.077 mW
SRAMs                                  0.552 mW              0.552 mW
delay cells                            0.264 mW              0.391 mW
other logic                            0.867 mW              0.864 mW
clock buffers by size                  2,125 buf_16          1,602 buf_4,
                                                             95 buf_8, 19 buf_16
clock nets                             2,302                 1,898
clock net wire, pins (typical)         43.96 pF, 55.14 pF    39.99 pF, 25.68 pF
clk registers, late, slow              2.367 to 3.114 ns     1.702 to 3.514 ns
register mean, skew                    2.692 ns, 0.747 ns    2.489 ns, 1.812 ns
port registers, skew (flow report)     0.431 ns              0.971 ns
port registers from the mean           172 ps                398 ps
(sign-off's clocks, slow, limit 500)
ring_clk registers, skew               0.111 ns              0.115 ns
SRAM clock pins from the mean          -0.391 to -1.334 ns   -0.235 to -1.164 ns
SRAM read paths, worst                 +1.22 ns (weight 0)   +0.734 ns (weight 0)
paths into the SRAMs, worst            +1.26 ns              +0.125 ns (reorder
                                                             ``A_MEN``)
delay cells                            1,488                 1,946
standard cell area (sign-off)          798,873 um2           737,209 um2
worst setup, slow (sign-off)           +0.090 ns             +0.055 ns
worst hold, any corner (sign-off)      +0.019 ns (fast)      +0.033 ns
stall, slow and fast                   +0.599, +4.851 ns     +1.288, +4.769 ns
broadcast, slow and fast               +1.704, +5.195 ns     +1.886, +5.229 ns
register clock pin slew, typical       104 ps                130 ps
(sign-off's clocks, limit 150)
``clk`` pin load, slow model           0.141 pF              0.113 pF
=====================================  ====================  ====================

The power fell by 10.24 mW, 9.0 mW of it in the tree. Each clock buffer now
drives its loads from a smaller cell: the tree's pin load fell from 55 to
26 pF, its internal power from 8.90 to 1.73 mW. The wire of the clock nets
fell only from 44 to 40 pF, since the leaves still reach the same registers.
The registers draw 1.32 mW less behind the five new clock gates of review
R22. The tree stage's estimate had scaled to 9.0 mW (run cts-5 in
:doc:`power-1`); sign-off reads 9.38 mW, since the ECO added 458 delay
cells and the extraction reads more wire.

The price is skew. The registers spread over 1.81 ns at the slow corner
against 0.75 ns, and the port registers over 0.97 ns, because the
``sg13g2_buf_4`` tree balances its deep gated branches more coarsely; the
ECO answered with 458 more delay cells for hold. Sign-off's clocks check
still passes on it, but with less room: the farthest port register of
``clk`` lies 398 ps from the mean at the slow corner (limit 500 ps,
``u_reorder_buffer.frag_data[23]``), against 172 ps in release 1.0.1, and
the worst register clock pin sees 130 ps at the typical corner (limit
150 ps). The SRAM clock pins stay ahead of the register mean, and
the weakest read path keeps 0.734 ns, within the specification's bound of
0.5 ns (Susak-CLS specification, Clock tree). The path into the reorder
SRAM's ``A_MEN`` has 0.125 ns, the tightest SRAM input so far.

What each ECO pass mends
------------------------

Their own lines, slack after each step on the flow's SPEF (fast at 0.88 of
the extraction in every stage from this release on):

==========  =====================================  ======  ==============  ==========
step        cells added or resized                 nets    setup slow      hold fast
                                                   routed  (ns, TNS)       (ns)
==========  =====================================  ======  ==============  ==========
route                                                      -0.137, -0.562  -0.063
pass 1      381: 116 buffers in 137 nets for       1,895   -0.289, -0.388  -0.083
            slew and length, 8 resized, 3 pin
            swaps, 197 hold buffers, 33 diodes
pass 2      53: 19 buffers in 23 nets, 4 resized,  262     -0.132, -1.664  -0.005
            1 pin swap, 17 hold buffers, 6 diodes
pass 3      373: 4 buffers in 6 nets, 3 resized,   1,951   -0.094, -0.714  -0.010
            1 pin swap, 361 hold buffers, 28
            diodes
pass 4      16, shift mode (5 buffers, 4 hold      90      (shift mode)    (shift)
            buffers)
fix stage   2 input diodes, 1 buffer for setup,    102     +0.055, 0       +0.033
            53 delay cells in two rounds
==========  =====================================  ======  ==============  ==========

Against the rebuild of release 1.0.1, pass 1 mends slightly fewer slew and
length nets (137 against 156) and no longer opens a setup miss of 1.1 ns, so
pass 2 has little to do. The setup misses left after passes 2 and 3 are the
reset's fan-out to the reorder buffer's valid bits, through a chain of
``sg13g2_buf_1`` stages left by placement, and ``u_mac_sequencer.launch[1]``
behind an ``sg13g2_o21ai_1`` on a long net. Pass 3 is mostly hold at the fast
corner. The route of pass 4 moved the functional endpoints again, and the fix
stage found only one setup miss under its 0.03 ns margin
(``u_requantizer.overflow[3]``, -0.007 ns), which one buffer mended.
The four passes and the fix stage took 1 h 48 min, the route 53 min; neither
got shorter against release 1.0.1's rebuild (1 h 36 min and 50 min beside
other runs), so a route that leaves fewer endpoints to the ECO is still
open.

Clock insertion at the views
----------------------------

``make views`` (the committed ``.insertion`` files): reference register early
and late with the 5% derates, and the register mean.

=========  =======  ==================  ==================  ====================
clock      corner   reference (ns)      register mean (ns)  release 1.0.1 (ns)
=========  =======  ==================  ==================  ====================
clk        slow     2.044 to 2.259      2.170               2.265 to 2.503
clk        typical  1.352 to 1.494      1.347               1.441 to 1.593
clk        fast     0.862 to 0.953      0.874               0.998 to 1.104
ring_clk   slow     0.902 to 0.997      0.955               0.941 to 1.040
ring_clk   typical  0.576 to 0.637      0.605               0.630 to 0.696
ring_clk   fast     0.389 to 0.429      0.407               0.447 to 0.494
=========  =======  ==================  ==================  ====================

The reference register of ``clk`` is now ``u_bist_mux.read_word_q[0]`` at
the slow corner and ``u_bist_mux.g_sram[1].addr[0]`` at the others.

Noticed and left alone
----------------------

- The incremental global route of the fix stage wrote its congestion report
  to a file named by a control character in the working folder instead of
  the file that ``-congestion_report_file`` names, in both builds. The file
  holds one entry: vertical congestion in one 7.2 um cell of the routing grid
  at (741.6, 842.4) um, capacity 7 against a usage of 201, between the clock
  nets ``clknet_3_3_0_u_bist_mux.g_sram[5].sram_clk`` and
  ``clknet_0_u_mac_sequencer.u_window.g_fill_row[0].row_clk``, on a layer
  given as ``-``. A usage of 201 in one cell can't stand after a clean
  detailed route; the detailed route after it ended with no violation, and
  sign-off's routing and DRC checks passed. Where the figure comes from was
  not traced (an earlier version of this record said the file showed no
  overflow, which was wrong). The flow was not changed before the release's
  rebuild.
- Register skew of 1.81 ns and 458 more delay cells than release 1.0.1:
  cloning the widest clock gates by region would shorten the deepest gated
  branches; not tried.
