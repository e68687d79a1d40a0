Run signoff-3: whole sign-off run after route-3 and the two-pass ECO
====================================================================

``make signoff SIGNOFF_FLAGS=--record`` on the database of eco-3
(:doc:`route-3`; RTL of commit 6cff832, flow of commit e82c8fe), eight
threads: finish, GDS, the three Liberty views (one corner a session), LEF,
netlist, SPEF, SDC and pin order, the congestion map, the project's scan
shift and reset simulations, then the sign-off command (26 minutes). Its
figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, design, size, placement, structure, bench, antenna, grid,
         crossings, equiv, parasitics, corners, coverage, macros,
         constrained, clocks, exceptions, sdc, routing, lvs, power, ir,
         gatesim, rtl, mutants, drc, goals
   OPEN  electrical   13 of 19 items passed
   FAIL  slack        37 of 39 items passed
   N/A   frozen, rebuilt, levels, faults; record (16 figures written)
   SIGNOFF FAIL susak_cls (not signed off): 27 passed; failed: slack; open: electrical

   figures: bench_lanes=16 bench_window_cycles=189 synth_cells=34508
            die_area_um2=2.0052e+06 core_area_um2=1.9444e+06
            cell_area_um2=7.723e+05 wire_length_um=2.7409e+06
            power_mw=19.086 period_ns=7.27 setup_slack_ns=-0.38637
            hold_slack_ns=-0.004642 window_lane_cycles=3024

Slack failed rather than stood open because its shift-mode hold item was not
yet on the pending list. With the row added, ``signoff run --only
slack,electrical`` gives ``OPEN slack 37 of 39`` and ``OPEN electrical 13 of
19``.

``make scan-sim`` flushed all nine chains of the final netlist (8 on
``clk`` of 698 or 699 flops, 130 on ``ring_clk``) and ``make xcheck``
passed on the RTL and the synthesized netlist.

Worst paths, both modes, every corner
-------------------------------------

.. code-block:: text

   setup/func/slow    -0.386 ns  u_mac_sequencer.u_requantizer.shift[2] -> net_word[22]; 4 endpoints, 0.685 ns in all
   setup/func/typ     +1.857 ns  frag_ready -> u_reorder_buffer.u_skid0_gate (gate enable)
   setup/func/fast    +2.438 ns  frag_ready -> u_reorder_buffer.u_skid0_gate (gate enable)
   hold/func/slow     +0.062 ns  u_bist_mux.g_sram[4].g_wide.din[61] -> weight SRAM 0 A_BIST_DIN[61]
   hold/func/typ      +0.050 ns  as slow
   hold/func/fast     +0.026 ns  u_bank_mux.s1_seq[0] -> u_bank_mux.out_word[20]/SCD
   setup/shift/slow  +27.541 ns  scan_in[5] -> u_reorder_buffer.skid1_word[8]/SCD
   setup/shift/fast  +28.930 ns  as slow
   hold/shift/slow    +0.062 ns  as hold/func/slow
   hold/shift/typ     +0.032 ns  scan_in[0] -> g_link[0].u_intake.port_word[18]/SCD
   hold/shift/fast    -0.005 ns  scan_in[0] -> g_link[0].u_intake.port_word[18]/SCD; 1 endpoint
   output setup, func, slow   +0.523 ns  u_core_reset.stages[1] -> hit3_ready
   output hold, func, fast    +0.102 ns  u_bist_mux.bist_dout[3] -> bist_dout[3]
   recovery, func, slow       +5.108 ns  ring_rst_n -> u_ring_reset.stages[0]/RESET_B
   removal, func, fast        +0.490 ns  u_ring_reset.stages[1] -> u_config_ring.frame[37]/RESET_B

The flow's own report on the same database (``build/susak_cls/eco/``)
gives the stall endpoints +1.043 ns (slow) and +4.799 ns (fast), and the
weight-broadcast endpoints +2.373 ns and +5.412 ns.

Clocks and electrical
---------------------

.. code-block:: text

   clock-pin slew, typical   114.64 ps (at most 150), 0 of 5,715 pins over
   port skew, func, slow     clk 0.296 ns (at most 0.5), 0 of 330 port registers over; ring_clk 0.045 ns
   slew/func/slow            6 pins over: hit-bank SRAM A_DIN, worst bank 2 A_DIN[27] 0.913 ns (at most 0.595)
   slew/func/typ             1 pin over: bank 2 A_DIN[27] 0.533 ns (at most 0.476)
   capacitance/func/slow     1 pin over: weight SRAM 0 A_DOUT[12] 64.98 fF (at most 64)

The flow's clock report: ``clk`` insertion delay 1.657 to 2.993 ns at the
slow corner (mean 2.660 ns, 1.336 ns of skew, the SRAM clock pins earliest),
``ring_clk`` 1.216 to 1.344 ns.

Layout checks
-------------

- DRC: 862 KLayout rules of the kit's deck, 0 violations; the GDS holds every
  shape and cell of the database. The SRAMs are black boxes (the kit's);
  density was not checked.
- LVS: 0 opens, 0 shorts, every pin and port on its database net, 0 SRAMs
  differing from their own GDS.
- Antenna: check_antennas finds no violation.
- IR drop (static, ideal supplies on the TopMetal1 pin shapes): VDD 0.114%
  (1.37 mV), VSS 0.149% (1.78 mV), against 3% each.
- Power on the bench's workload at 7.27 ns, typical corner: 19.09 mW, of it
  clock 12.95 mW, sequential 4.40 mW, combinational 1.19 mW, SRAMs 0.55 mW,
  leakage 0.012 mW; 100% of 129,949 pins annotated.

Routed-track utilization (``make congestion``, ``runs/congestion.png``): no
20 um tile over 80% on any layer; 5.0% of the tiles lie between 60% and
80%, most of them by the west end of weight SRAM 1 and over the bank mux
column, where the nets between the west banks, the MAC channel and the
reorder channel pass.

.. code-block:: text

   Metal2 (V) 864876 um routed, 20.5% of its tracks over the die
   Metal3 (H) 1184909 um routed, 24.5% of its tracks over the die
   Metal4 (V) 377054 um routed, 8.9% of its tracks over the die
   Metal5 (H) 314066 um routed, 6.5% of its tracks over the die
