Run route-2: tree, route and two ECO methods on the frozen RTL
==============================================================

The whole flow was rebuilt from a clean build folder on the RTL of commit
6cff832 (``make route``, eight threads), with the flow scripts of commit
74bae92 and the ECO scripts named below. Synthesis and placement repeated
place-2 exactly (+0.460 ns at the slow corner with ideal clocks).

Clock trees (cts-2)
-------------------

The first attempt split every clock net whose loads lay on both sides of an
SRAM, trunk levels included. That moved 95 loads onto copies of trunk
buffers and raised the skew of ``clk`` from 1.14 to 1.46 ns, so the split is
kept to leaves (nets that drive no tree buffer); 22 leaves were split.

.. code-block:: text

   clocks: clk late: 5599 sinks, insertion delay 1.736 to 2.878 ns, mean 2.641 ns, skew 1.142 ns
   clocks: ring_clk late: 130 sinks, insertion delay 1.232 to 1.412 ns, mean 1.313 ns, skew 0.180 ns
   timing: slow: setup 0.115 ns, TNS 0.000 ns, hold 0.008 ns, stall 1.512 ns, broadcast 2.499 ns
   timing: fast: setup 2.171 ns, TNS 0.000 ns, hold 0.030 ns, stall 4.720 ns, broadcast 5.171 ns
   Design area 1218402 um^2 63% utilization.

The earliest ``clk`` sinks are the SRAM clock pins (2.02 to 2.68 ns, slow),
hung on leaves near their pins; the registers spread from 2.6 to 3.5 ns.

Routing (route-2)
-----------------

Global route with 0.3 of every layer held back: no overflow.

.. code-block:: text

   Metal2          278112        117839           42.37%             0 /  0 /  0
   Metal3          322495        152712           47.35%             0 /  0 /  0
   Metal4          280027         46485           16.60%             0 /  0 /  0
   Metal5          318211         50958           16.01%             0 /  0 /  0
   Total          1198845        367994           30.70%             0 /  0 /  0

After repair on the global route: setup -0.379 ns (TNS -1.346 ns) slow,
hold -0.005 ns slow and -0.001 ns fast. Detailed routing converged in 27
minutes (20,165, 8,237, 7,377, 237, 0 violations), and two antenna rounds
left no router marker and no antenna violation. On the extracted wiring:

.. code-block:: text

   slow: setup -1.593 ns, TNS -25.173 ns, hold -0.098 ns, stall 0.663 ns, broadcast 2.460 ns
   fast: setup 2.426 ns, TNS 0.000 ns, hold -0.049 ns, stall 4.719 ns, broadcast 5.469 ns

The worst paths run from the core reset synchronizer through the BIST
read-data clear into ``u_bist_mux.bist_dout``, through an ``sg13g2_buf_1``
driving 496 fF with a 2.56 ns edge. That net, ``net12284``, joins two cells
710 um apart in y east of x = 1,400 um; its route runs round the west end of
weight SRAM 1 (x = 728 um). Placement estimated 124 fF for it, extraction
gives 494 fF. A net that routes as estimated reads about 1.23 times its
placement estimate at the slow corner (``net12572``: 161 fF against 199 fF).

Sign-off on the route-2 database, before any ECO
------------------------------------------------

A whole ``signoff run`` on the route-2 database (finished and streamed with
the finish stage's script), 27 minutes on six threads:

.. code-block:: text

   FAIL  electrical   9 of 19 items passed
         slew/func/slow: 122 pins over; worst 4.607 ns (at most 2.507)
         capacitance/func/slow: 71 pins over; worst place12285/X 496.5 fF (at most 300)
   FAIL  slack        32 of 39 items passed
         setup/func/slow: -1.5933 ns, u_core_reset.stages[1] to u_bist_mux.bist_dout[59]; 54 endpoints
         hold/func/slow: -0.098 ns, u_mac_sequencer.sram_addr[3] to weight SRAM 1 A_ADDR[3]; 6 endpoints
         hold/func/fast: -0.043 ns, u_bist_mux.g_sram[6].g_wide.din[51] to reorder SRAM A_BIST_DIN[51]; 33 endpoints
   FAIL  clocks       14 of 16 items passed
         slew/func/typ: 223.82 ps (at most 150), u_mac_sequencer.u_requantizer.buffer_write/CLK; 4 pins
   PASS  every other check, among them drc, lvs, antenna, parasitics, ir,
         power (18.99 mW), gatesim, rtl, equiv, crossings, mutants, goals

The parasitics check, which failed on 192 nets in signoff-1, passes.

ECO, first method: a whole new route
------------------------------------

The ECO stage repaired on the route stage's extracted wiring (14 idle tree
buffers removed, eight slow clock nets split, 36 buffers and 23 resizes for
slew and capacitance, 39 resizes for setup, 138 hold buffers), then took up
every wire and routed the design again. Each antenna round reran the
router, and the second round still left one net over the ratio; four rounds
cleared it. Sign-off on the result:

.. code-block:: text

   setup/func/slow: -2.2292 ns, u_bist_mux.read_sel_owner[2] to u_bist_mux.bist_dout[11]; 65 endpoints
   hold/func/slow: -0.148 ns; hold/func/fast: -0.100 ns, 77 endpoints
   slew/func/slow: 100 pins over; capacitance/func/slow: 48 pins over (fanout15839/X 556 fF)

The new route moved long nets far enough to undo the repair: the repair is
judged on wiring that the new route does not keep.

ECO, second method: incremental
-------------------------------

The ECO stage now routes again only the nets whose pins changed and the nets
of new, resized or moved cells and of their row neighbours (1,283 nets for
243 touched cells); every other net keeps the wiring the repair was judged
on. No pin-access failure (DRT-1231) occurred. On the extracted wiring:

.. code-block:: text

   slow: setup -1.152 ns, TNS -20.949 ns, hold -0.056 ns, stall 0.635 ns, broadcast 2.436 ns
   fast: setup 2.422 ns, TNS 0.000 ns, hold -0.081 ns, stall 4.722 ns, broadcast 5.477 ns

The flow's own electrical report still lists 105 pins. The buffers that
repair_design adds are placed on the straight line between the pins, and
their nets are timed with wire-load models until extracted, so nets that
must route round an SRAM stay slow. The sign-off run on this database is
recorded in :doc:`signoff-2`.

What changes next
-----------------

From global routing on, repair_design works to slew and capacitance limits
30% tighter than the kit's and buffers any net over 600 um (route-3).
