Run signoff-2: whole sign-off run on the routed GDS
===================================================

``make signoff`` on the database of the incremental ECO of :doc:`route-2`
(RTL of commit 6cff832, flow of commit 2ee66ca), six threads. Every check
ran to the end; the run took 25 minutes. Verdict: SIGNOFF FAIL, since the
pending list did not yet name the misses.

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, coverage,
         placement, equiv, antenna, parasitics, corners, grid, power, lvs,
         routing, ir, exceptions, constrained, sdc, macros, gatesim, rtl,
         mutants, drc, goals
   FAIL  electrical   7 of 19 items passed
   FAIL  slack        32 of 39 items passed
   FAIL  clocks       14 of 16 items passed
   ERROR record       runs/signoff.csv has no row yet
   N/A   frozen, rebuilt, levels, faults

   figures: bench_lanes=16 bench_window_cycles=189 synth_cells=34508
            die_area_um2=2.0052e+06 core_area_um2=1.9444e+06
            cell_area_um2=7.5326e+05 wire_length_um=2.6943e+06
            power_mw=19.065 period_ns=7.27 setup_slack_ns=-1.1521
            hold_slack_ns=-0.099664 window_lane_cycles=3024

The project's own scan shift simulation, run by ``make signoff`` ahead of the
sign-off command on the final netlist, flushed all nine chains (8 x 698 or
699 flops on ``clk``, 130 on ``ring_clk``); the four-state reset simulation
passed on the RTL and the synthesized netlist.

Worst paths
-----------

Setup and hold at each corner in both modes (sign-off's slack check):

.. code-block:: text

   setup/func/slow   -1.152 ns  u_bist_mux.read_sel_owner[2] -> u_bist_mux.bist_dout[7]; 54 endpoints
   setup/func/typ    +1.807 ns  frag_ready -> u_reorder_buffer.u_skid1_gate (gate enable)
   setup/func/fast   +2.460 ns  frag_ready -> u_reorder_buffer.u_skid1_gate (gate enable)
   hold/func/slow    -0.055 ns  u_bist_mux.g_sram[6].g_wide.din[51] -> reorder SRAM A_BIST_DIN[51]; 6 endpoints
   hold/func/typ     -0.044 ns  u_bist_mux.g_sram[5].g_wide.din[60] -> ...din[62]/SCD; 16 endpoints
   hold/func/fast    -0.100 ns  u_bist_mux.g_sram[5].g_wide.din[60] -> ...din[62]/SCD; 33 endpoints
   setup/shift/slow +28.469 ns  scan_in[5] -> u_reorder_buffer.skid1_word[8]/SCD
   hold/shift/slow   -0.056 ns  as hold/func/slow
   hold/shift/fast   -0.100 ns  as hold/func/fast
   output setup, func, slow  +0.842 ns  u_core_reset.stages[1] -> hit3_ready
   output hold, func, fast   +0.093 ns  u_bist_mux.bist_dout[10] -> bist_dout[10]
   recovery, func, slow      +5.098 ns  ring_rst_n -> u_ring_reset.stages[0]/RESET_B

The flow's own report on the same database gives the stall endpoints +0.635
ns (slow) and +4.722 ns (fast), and the weight-broadcast endpoints +2.436 ns
and +5.477 ns (``build/susak_cls/eco/timing.rpt``).

Electrical and clocks
---------------------

.. code-block:: text

   slew/func/slow         63 pins over; worst _51632_/B1 4.807 ns (at most 2.507)
   capacitance/func/slow  38 pins over; worst fanout15839/X 511.6 fF (at most 300)
   slew/func/fast          8 pins over; weight SRAM 0 A_DIN[45] 0.449 ns (at most 0.38)
   clock slew, typ         1 pin; window_tag[16]/CLK 165.45 ps (at most 150)
   port skew, func, slow   clk 0.267 ns (at most 0.5), ring_clk 0.044 ns: 0 of 330 and 57 port registers over

Layout checks
-------------

- DRC: 862 KLayout rules of the kit's deck, 0 violations; the GDS holds every
  shape and cell of the database. The SRAMs are black boxes (the kit's);
  density was not checked.
- LVS: 0 opens, 0 shorts, every pin and port on its database net; 0 faults at
  the SRAMs' edges.
- Antenna: check_antennas finds no violation.
- IR drop (static, ideal supplies on the TopMetal1 pin shapes): VDD 0.115%
  (1.38 mV), VSS 0.148% (1.78 mV), against 3%.
- Power on the bench's workload at 7.27 ns, typical corner: 19.07 mW, of it
  clock 12.95 mW, sequential 4.42 mW, combinational 1.14 mW, SRAMs 0.55 mW,
  leakage 0.012 mW; 100% of 127,914 pins annotated.

Routed-track utilization (``make congestion``): no 20 um tile is over 80%
on any layer; 2.8% of the tiles lie between 60% and 80%, most of them by the
west end of weight SRAM 1, where the nets between the MAC channel and the
reorder channel pass, and the rest scattered over the MAC channel.

.. code-block:: text

   Metal2 (V) 843485 um routed, 20.0% of its tracks over the die
   Metal3 (H) 1120840 um routed, 23.2% of its tracks over the die
   Metal4 (V) 386404 um routed, 9.1% of its tracks over the die
   Metal5 (H) 343620 um routed, 7.1% of its tracks over the die
