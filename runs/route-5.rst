Run route-5: the clean rebuild, and three flow causes it showed
================================================================

A rebuild from an empty build folder (``make views congestion``, eight
threads) on commit e1f639e, in which the ECO passes no longer route the
clock nets of a touched cell's row neighbours again. Synthesis, floorplan,
placement, scan, the tree and the route came out bit for bit as in
:doc:`signoff-5` (the routed database has the same checksum), so the
stages before the ECO are reproducible from committed files. The ECO then
showed three causes in the flow, each fixed and the run restarted from the
stage that the fix changed.

Setup after ECO pass 3: a weak gate into a long net
---------------------------------------------------

Pass 3 ends its repair 0.05 ns above zero, yet left one endpoint short:

.. code-block:: text

   slow: setup -0.003 ns, TNS -0.003 ns, hold 0.043 ns, stall 0.508 ns, broadcast 1.688 ns

        7    0.079    0.434    0.544    7.390 v _38731_/Y (sg13g2_inv_1)
        2    0.121    1.816    1.626    9.016 ^ _39067_/Y (sg13g2_o21ai_1)
                      1.817    0.029    9.045 ^ u_mac_sequencer.launch[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        -0.003   slack (VIOLATED)

The last gate of the core reset's fan-out to ``u_mac_sequencer.launch[1]``
is an ``sg13g2_o21ai_1`` (the only size of that cell) 230 um from the
register: 121 fF of wire and an antenna diode, a 1.8 ns edge, and 0.66 ns
of setup time at the register for that edge. Sizing can't help and
repair_design left it, since the cell's capacitance limit is not reached.
The fix stage now takes each setup miss under 0.03 ns at the slow corner,
finds the slowest cell on its worst path, and, where that cell drives a net
of more than 100 um, puts an ``sg13g2_buf_4`` at the driver to take the
net's loads (commit 5c540a5). Tried first on pass 3's database, it chose
that one net:

.. code-block:: text

   eco fix: u_mac_sequencer.launch[1]$_DFF_P_/D had -0.012 ns of setup; its slowest stage _39067_/Y
            (sg13g2_o21ai_1) took 1.617 ns into a net of 255 um, whose 2 loads setup_fix_1_1 now drives

At sign-off (run signoff-6 below) the worst setup slack of the slow corner went from
+0.018 ns (signoff-5) to +0.114 ns.

Hold after ECO pass 4: copies on a clock gate's output
------------------------------------------------------

With the neighbours' clock nets left alone, pass 4 still made the clock of
weight SRAM 1's BIST registers about 1 ns later, and the shift-mode hold at
their scan inputs missed by 0.594 ns (slow), as in :doc:`route-4`. The
reading in :doc:`route-4`, that the neighbour reroute moved those clock
nets, was therefore wrong. The clock path of
``u_bist_mux.g_sram[5].g_wide.din[28]`` before and after pass 4 (slow):

.. code-block:: text

   pass 3   2   0.043   0.280   0.386   8.970 ^ u_bist_mux.g_sram[5].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
            ...                                9.850 ^ u_bist_mux.g_sram[5].g_wide.din[28]$_DFF_P_/CLK
   pass 4   3   0.200   1.255   0.990   9.671 ^ u_bist_mux.g_sram[5].u_gate.u_cell/GCLK (sg13g2_slgcp_1)
            ...                               10.820 ^ u_bist_mux.g_sram[5].g_wide.din[28]$_DFF_P_/CLK

The passes size up a tree buffer whose clock pins see a slow edge, and give
one that is already the largest a copy for its farther loads, driven from
the same parent net. Pass 3 put a copy of ``clkbuf_0`` of that gated tree on
the gate's output, and pass 4 a copy of that copy, placed far off, so that
the clock gate, an ``sg13g2_slgcp_1``, drove 200 fF with a 1.26 ns edge. A
copy is now made only where the parent net is driven by a tree buffer
(commit 2adf9b0); elsewhere the pass prints a warning. The neighbour change
of e1f639e stays, since keeping an untouched clock net's wiring is still
right.

The fix stage's second round: adjust_rc in one session
------------------------------------------------------

Run eco-6 (below) ended with -0.388 ns of setup and -7.418 ns of TNS at the slow
corner in the flow's own report after the fix stage, where the fix stage had
found a single miss of -0.012 ns. Every net's capacitance in the second
round's slow SPEF was 13.6% over the first's. A session on pass 4's database
showed how ``adjust_rc`` works: it scales by its factor over the factor
given before it, even across a new extraction (first net of the SPEF, pF):

.. code-block:: text

   extract                              0.0128439
   adjust_rc 1.12                       0.0143852   (1.12)
   extract again                        0.0128439
   adjust_rc 0.88                       0.0100917   (0.88 / 1.12)
   extract again, adjust_rc 1.12        0.0163468   (1.12 / 0.88)

The fix stage now sets the factor back to 1 after each round's extraction
(commit ed0f682), so its second round extracts as a new session does. The
second round of eco-6 chose its cells on the first round's SPEF, and sign-off
extracts on its own, so signoff-6's figures are not affected; only the
flow's last report of eco-6 is.

The same rule means that every stage which writes the slow and then the
fast SPEF in one session (route, each ECO pass, the fix stage) has given
the flow a fast SPEF at 0.88 / 1.12 = 0.786 of the extraction, not 0.88:
the flow's fast-corner wires have read 10.7% light in every run so far.
This is the likely cause of the flow's fast-corner hold reading up to 26 ps
better than sign-off's. The fix, setting the factor back after each corner
in the flow settings' ``write_corner_spefs``, changes a file that every
stage reads and so needs a whole rebuild; it was not made in this run and
stays open. The views write one corner a session and are not affected.

Runs
----

Run eco-6 is the rebuild's ECO on commit 5c540a5 (with the setup step and
the neighbour change, without the clock-gate rule and the ``adjust_rc``
reset). Run eco-7 restarted from the same routed database on commit ed0f682:
only the ECO passes and the fix stage read the changed files, and the stages
before them were taken from eco-6's build folder, since their inputs have
the same content. Flow reports, slow corner unless named; the shift mode's
hold is read after pass 4, where that mode is repaired.

.. code-block:: text

   stage        run    setup   TNS     hold    fast hold  shift hold slow / fast  register clock, slow
   ECO pass 3   eco-6  -0.003  -0.003  +0.043  -0.045                             2.365 to 3.163 ns
   ECO pass 3   eco-7  +0.006   0.000  +0.052  -0.032                             2.366 to 3.073 ns
   ECO pass 4   eco-6                                     -0.594 / -0.231         2.367 to 4.111 ns
   ECO pass 4   eco-7                                     -0.031 / -0.087         2.368 to 3.114 ns
   fix stage    eco-6  1 buffer for setup; 57 + 2 delay cells, 26 of them the long one
   fix stage    eco-7  1 buffer for setup; 27 + 4 delay cells, all the short one
   final        eco-6  -0.388  -7.418  -0.067  +0.030     (second round's SPEF, above)
   final        eco-7  +0.090   0.000  +0.162  +0.030     +0.163 / +0.030         2.367 to 3.114 ns

In eco-7 the clock gate keeps its single load in passes 3 and 4 (the pass
prints ``clknet_0_u_bist_mux.g_sram\[5\].sram_clk not split, since
u_bist_mux.g_sram\[5\].sram_clk is not driven by a tree buffer``), the
register clock skew at the slow corner is 0.747 ns (1.744 ns in eco-6 and
1.753 ns in eco-5), and the port registers are within 0.431 ns. The
stall endpoints read +0.599 ns (slow) and +4.851 ns (fast), the
weight-broadcast endpoints +1.704 ns and +5.195 ns. Finish, views and the
congestion map followed, and the views check passed on eco-7's views (68
of 68 figures); the BIST input setup at the slow corner, whose figure the
models still read better than the block by the derates they leave out,
differs by 0.2597 ns against a tolerance of 0.2603 ns (0.10 of the late
clock insertion of 2.5032 ns, plus 10 ps). The difference is the same as
in signoff-5; the tolerance grew with the insertion delay. The models still
leave out the derates, so that figure passes with 0.6 ps to spare.

Run signoff-6, the sign-off command on eco-6's GDS and views (not recorded;
the committed views were still signoff-5's, so ``rebuilt`` failed too):

.. code-block:: text

   FAIL  slack  35 of 39 items passed
         fail hold/func/typ_1p20V_25C: -0.003454 ns, u_mac_sequencer.wgt_dout_q[90]$_DFF_P_/Q to
              u_bist_mux.g_sram[5].g_wide.din[28]$_DFF_P_/SCD; 1 of 12670 endpoints miss
         (the same endpoint at fast, -0.001 ns, and in the shift mode)
   SIGNOFF FAIL susak_cls (not signed off): 29 passed; failed: slack, rebuilt
   figures: setup_slack_ns=0.11398 hold_slack_ns=-0.003454 cell_area_um2=7.9967e+05 power_mw=19.621

   views check FAILED: 2 of 68 figures outside their tolerance
   slow    sta      bist_in    setup      1.101     1.361    +0.260     0.257 MISMATCH

The one hold endpoint is a register of the late BIST clock above. eco-7
went on to the release run, :doc:`release-1`.
