Run power-1: where release 1.0's power goes, and a smaller tree
================================================================

Release 1.0 draws 19.62 mW on the bench workload at the typical corner
(sign-off's power check, :doc:`release-1`), against the goal of 13.0 mW
that release 1.1 must meet with every timing target unchanged. We measured
the release databases, built a power estimate for the tree stage, and
tried the tree builder's settings on the release's scan database.

Measurement
-----------

The estimate (``make power-estimate``, ``flow/power_estimate.tcl``) reads a
database at the typical corner with the bench activity of the sign-off run
(``build/signoff/full/activity/activity.tcl``), the specification's port
drivers and loads, and either placement-estimated wires or a SPEF. On the
final database with its typical SPEF a script of the same kind gave
19.621 mW, sign-off's figure. On the tree stage's database
(``cts/cts.odb``) ``make power-estimate POWER_STAGE=cts`` gives
18.978 mW, so tree-stage figures are scaled by 19.62 / 18.978 = 1.034 to
predict sign-off. Placement estimates read about 13% less clock wire than
the extraction.

==================  =======  =========  ============================
group               cells    mW         tree stage (cts.odb), mW
==================  =======  =========  ============================
clock tree buffers  2,125    13.10      12.59
clock gates         175      0.44       0.45
registers           5,831    4.40       4.36
SRAMs               7        0.55       0.54
delay cells         1,488    0.26       0.23
other logic                  0.87       0.82
total                        19.62      18.98
==================  =======  =========  ============================

The first column is sign-off's instance table on release 1.0. Every clock
buffer is an ``sg13g2_buf_16``. The ungated root trees (291 buffers, 166 of
them latency-balancing delay buffers) run at the full clock rate and draw
8.1 mW. The gated trees (1,834 buffers) draw 5.0 mW, of which 3.6 mW is
under the five control gates of bank_mux, mac_sequencer, reorder_buffer,
bypass_packer and rasterizer, whose enable ``~stall | rst`` is always high
on the bench. Of the 55 pF of pin load on the clock nets, 36 pF is the
inputs of the tree's own buf_16 cells. Gates sit near the centroid of their
registers (median 17 um), but five gates serve registers spread over more
than 1,000 um of half perimeter, and their deep trees set the latency to
which the tree builder balances every other branch.

The cause of the size is the flow's arguments. The tree builder puts its
root buffer (``-root_buf sg13g2_buf_16`` in release 1.0) at every branch
and delay buffer, and reported it in the log:

.. code-block:: text

   [INFO CTS-0050] Root buffer is sg13g2_buf_16.
   [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 160 delay buffers

Nothing later changes a size: ``repair_clock_nets`` added no buffer, and
the ECO passes added 24 copies and removed 19 idle buffers. The leaves hold
about four sinks each (1,324 leaves), because the tree builder halves each
gate's region until fewer than eight sinks remain, and each of the 171
gated nets gets a tree of its own. Wire buffering every 100 um added a
further 390 buffers.

Tree trials
-----------

Each trial ran ``clock_tree_synthesis`` alone on release 1.0's scan
database with one change to the flow's arguments, and the estimate on
placement wires. Slew is at the typical corner and skew is that of the clk
registers at the slow corner, both before any repair.

================================  ========  ==============  ============  ==========
trial                             clock     total, scaled   pins over     late skew
                                  buffers   to sign-off     150 ps        (ns)
                                  (mW)      (mW)
================================  ========  ==============  ============  ==========
release 1.0 arguments             12.35     19.6            23            0.55
sink buffer buf_4                 11.56     18.8            23            0.48
root buffer buf_8                 7.20      14.1 to 14.4    30            0.67
root buffer buf_8, no wire        5.95      12.8 to 13.2    20            0.72
buffers                                                                 
root buffer buf_4                 4.90      11.7 to 12.1    51            1.09
root buffer buf_4, no wire        4.16      10.9 to 11.4    41            0.82
buffers                                                                 
================================  ========  ==============  ============  ==========

``-tree_buf`` alone moved only the branch points, the buffer list and
``-delay_buffer_derate 0`` changed nothing, and a cluster size of 16 was
ignored. Clustering the clock gates in eights within 150 um
(``-macro_clustering_size``, ``-macro_clustering_max_diameter``) raised
the skew to 1.28 ns, so the gates keep the tree builder's own clustering.

The flow's tree now starts at ``sg13g2_buf_4`` everywhere with no wire
buffers, and a new step sizes up each tree buffer whose clock pins see more
than 0.16 ns at the slow corner on estimated wires, in up to three rounds.
The move of clock loads off SRAM crossings no longer puts a register on a
clock gate's output, which with buf_4 trees gave seven bank output registers
a 0.59 ns edge.

Tree stage with the new tree
----------------------------

The whole tree stage (``flow/cts.tcl`` with its repair, then
``flow/shift_hold.tcl``) ran on release 1.0's scan database, before the
crossing fix above:

.. code-block:: text

   cts: round 1, 53 tree buffers sized up
   cts: round 2, 19 tree buffers sized up
   cts: round 3, 5 tree buffers sized up
   timing: slow: setup -0.047 ns, TNS -0.092 ns, hold 0.022 ns, stall 0.916 ns, broadcast 1.712 ns
   timing: fast: setup 1.856 ns, TNS 0.000 ns, hold 0.029 ns, stall 4.561 ns, broadcast 4.888 ns

==============================  =================  =================
tree stage                      release 1.0        new tree
==============================  =================  =================
clock tree buffers              2,120 (12.59 mW)   1,730 (4.48 mW)
total estimate                  18.98 mW           10.81 mW
scaled to sign-off              19.62 mW           11.2 mW
clk registers, slow, late       2.382 to 3.015 ns  1.629 to 3.050 ns
register skew, slow             0.633 ns           1.421 ns
port registers, slow, late      0.403 ns           0.623 ns
SRAM clock pins from the mean   -1.330 to -0.366   -1.289 to -0.195
worst setup, slow               +0.015 ns          -0.047 ns
worst hold, fast                -0.001 ns          +0.029 ns
clock pins over 150 ps          12                 14
==============================  =================  =================

The wider skew comes from the BIST registers: those of weight SRAM 0's
BIST port arrive at 1.63 ns and those of weight SRAM 1's at 3.05 ns, while
5% to 95% of the clk registers lie between 2.16 and 2.91 ns. The pins over
150 ps are the bank output registers that the crossing move put on their
clock gate.

What was not run: the estimate uses release 1.0's bench activity, mapped by
name, so cells that the new tree adds take the activity of their driver,
and 786 pins of cells that the tree stage holds and the final netlist does
not (repair buffers) have none. No trial went through the route, the ECO
or sign-off here.

Global route with the new tree (route-6)
----------------------------------------

The route stage ran on that tree stage, with the crossing fix, at four
threads. At global route, against release 1.0's route stage at the same
point:

=========================  =================  =================
global route               release 1.0        new tree
=========================  =================  =================
overflow                   0                  0
wire length                3,446,301 um       3,362,313 um
setup, slow (TNS)          -0.279 (-2.355)    -0.162 (-0.808)
hold, slow and fast        -0.034, -0.065     -0.116, -0.152
stall, slow                1.074 ns           0.787 ns
=========================  =================  =================

Setup is better and hold worse before the ECO, which repairs hold. The run
was stopped in detailed routing to give its cores to the first whole build
of release 1.1 below, whose RTL differs.

First whole build of release 1.1 (cts-5)
----------------------------------------

A whole build of commit eaef873 (the tree above and the five clock gates of
review R22 with the resets of R23) started from synthesis at eight threads.
Synthesis gave 34,822 cells with 180 clock gates and the same 5,831
flip-flops. Its tree stage:

.. code-block:: text

   [INFO CTS-0036]  inserted 127 delay buffers
   cts: round 1, 58 tree buffers sized up
   clocks: clk late, registers: 5701 pins, insertion delay 1.806 to 3.019 ns, mean 2.468 ns, skew 1.213 ns
   timing: slow: setup 0.017 ns, TNS 0.000 ns, hold -0.048 ns, stall 0.972 ns, broadcast 1.813 ns
   timing: fast: setup 1.853 ns, TNS 0.000 ns, hold 0.014 ns, stall 4.547 ns, broadcast 4.930 ns

Every SRAM clock pin is ahead of the register mean, by 0.15 ns (weight
SRAM 1) to 1.00 ns (hit bank 3), within the bound of the specification's
Clock tree section; the read paths' slack is judged after the route.

Release 1.0's activity has no count for the new gates, and the new RTL
renames much of the logic. The estimate was therefore run with each new
gate's duty on the bench (counted in a simulation of the RTL: 0.003 to
0.183) put on every pin of its clock subtree, from a copy of
``flow/power_estimate.tcl`` with that one step added:

.. code-block:: text

   group                   cells   internal  switching    leakage   total mW
   clock tree buffers       1721      1.556      1.991      0.001      3.547
   clock gates               180      0.396      0.017      0.000      0.413
   registers                5831      2.805      0.258      0.004      3.067
   SRAMs                       7      0.536      0.000      0.001      0.537
   delay cells               868      0.158      0.073      0.000      0.232
   other logic             31680      0.384      0.564      0.003      0.951
   total                              5.835      2.903      0.009      8.747
   activity: 2196 buffer pins from their net's driver, 41355 pins without a count

Scaled by 1.034, that is 9.0 mW against the goal of 13.0 mW. The 41,355
pins without a count are logic whose names changed, and take the tool's
default activity, so the other-logic figure is the least certain; it was
0.82 mW in release 1.0. Sign-off's own power check on this build's final
database, with a bench run of its own netlist, is what will judge the goal.
Its route stage (route-7), on the flow's extracted SPEF, against the route
stage of the release 1.0.1 rebuild:

==========================  =================  =================
route stage                 release 1.0.1      release 1.1 build
==========================  =================  =================
setup, slow (TNS)           -0.163 (-1.115)    -0.137 (-0.562)
hold, slow and fast         -0.022, -0.048     -0.094, -0.063
stall, slow                 0.562 ns           1.222 ns
clk registers, slow, late   2.383 to 3.073 ns  1.764 to 3.492 ns
port registers, slow, late  0.486 ns           0.743 ns
==========================  =================  =================

The late end is the bias, product and accumulator registers of lanes 9 to
14, behind a chain of seven delay buffers. One of them, ``delaybuf_14_clk``
(``sg13g2_buf_4``), drives 309 fF of routed wire round an SRAM with a
0.49 ns edge at the slow corner, which the placement estimate did not show:

.. code-block:: text

   3    0.309    0.494    0.427    1.734 ^ delaybuf_14_clk/X (sg13g2_buf_4)
   1    0.015    0.072    0.372    2.106 ^ delaybuf_10_clk/X (sg13g2_buf_4)

The ECO passes size such a buffer up (over 0.18 ns on extracted wires). The
same sizing at global route, tried on this build's tree stage in a folder
of its own, stopped the route's ``repair_design`` with ``EST-0104``
(inconsistent parasitics state), with and without a new estimate and with
the incremental route ended between them, so it is not in the flow. The
build's first ECO pass ended at -0.289 ns of setup at the slow corner (TNS
-0.388 ns) and -0.083 ns of hold at the fast corner, where the first pass of
the release 1.0.1 rebuild ended at -1.100 ns (TNS -1.478 ns) and -0.103 ns.
The build was in its second pass when this record was written, and the
session's end stops it.
