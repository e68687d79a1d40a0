Run signoff-5: the fix stage's second round, and sign-off
=========================================================

The four hold items of :doc:`signoff-4` were one endpoint each, at weight
SRAM 1's BIST data registers. The fix stage now runs two rounds, the second
on the first round's extraction (commit 4be4624). The second round was run
on the saved database of the first (eco-4, which the first round gives
unchanged), in a session of its own, not as part of a clean rebuild:

.. code-block:: text

   eco fix: u_bist_mux.g_sram[5].g_wide.din[25]$_DFF_P_/SCD had -0.010 ns of hold and 6.428 ns of setup,
            now behind hold_fix_2_1 (sg13g2_dlygate4sd1_1)
   eco fix: u_bist_mux.g_sram[5].g_wide.din[60]$_DFF_P_/D had 0.023 ns of hold and 5.944 ns of setup,
            now behind hold_fix_2_2 (sg13g2_dlygate4sd1_1)
   eco fix: round 2, 2 delay cells inserted, 0 misses left
   eco fix: 4 nets routed again
   eco fix: 0 router markers, 0 nets with antenna violations

   func   slow: setup 0.018 ns, TNS 0.000 ns, hold 0.053 ns, stall 0.643 ns, broadcast 1.632 ns
          fast: setup 2.199 ns, TNS 0.000 ns, hold 0.031 ns, stall 4.866 ns, broadcast 5.196 ns
   shift  slow: hold 0.053 ns      fast: hold 0.031 ns

A first try of the two rounds shared the round counter with the antenna
loop inside the round, which would have run the rounds again; the antenna
loop has its own counter now. Finish, views and the congestion map followed
(``make finish views congestion``), the views were committed (commit
4ee3c3c), and the four hold rows left the pending list (commit eaa2323),
since sign-off fails a row under which nothing fails.

Sign-off
--------

The sign-off command on commit eaa2323 (its stages up to ECO pass 4 from route-4), eight threads, recorded with
``--record``, after the project's scan shift simulation (9 chains, 9
passed), four-state reset simulation (4 passed) and views check (failed on
2 of 68 figures, below).

.. code-block:: text

   PASS  rebuilt, design, size, placement, structure, antenna, bench, grid,
         crossings, equiv, coverage, macros, parasitics, electrical, corners,
         slack, constrained, clocks, exceptions, sdc, routing, power, lvs, ir,
         gatesim, rtl, mutants, drc, goals
   N/A   lock (run from a copy without the locked limits beside it; it passes
         in the project's checkout), frozen, levels, faults; record (16
         figures written)
   SIGNOFF PASS susak_cls: 29 passed; not applicable: lock, frozen, levels, faults, record

   figures: bench_lanes=16 bench_window_cycles=189 synth_cells=34735
            die_area_um2=2.0052e+06 core_area_um2=1.9444e+06
            cell_area_um2=7.9932e+05 wire_length_um=2.8475e+06
            power_mw=19.611 period_ns=7.27 setup_slack_ns=0.017542
            hold_slack_ns=0.010487 window_lane_cycles=3024

   setup/func/slow   +0.018 ns  u_core_reset.stages[1] -> u_mac_sequencer.launch[1]
   setup/func/typ    +1.446 ns  frag_ready -> u_reorder_buffer.u_skid1_gate (gate enable)
   setup/func/fast   +2.220 ns  frag_ready -> u_reorder_buffer.u_skid1_gate (gate enable)
   hold/func/slow    +0.053 ns  u_bist_mux.wen_q -> u_bist_mux.g_sram[5].men
   hold/func/typ     +0.017 ns  wgt_dout_q[86] -> u_bist_mux.g_sram[5].g_wide.din[24]/SCD
   hold/func/fast    +0.010 ns  as typical; the shift mode gives the same figures
   port skew, clk    0.183 ns (at most 0.5), ring_clk 0.054 ns
   clock-pin slew    103.1 ps at typical (at most 150)
   IR drop           VDD 0.148%, VSS 0.134% (at most 3%)
   power             19.61 mW, bench workload, typical corner

It took 29 minutes. The stall endpoints read +0.643 ns (slow) and +4.866 ns
(fast) and the weight-broadcast endpoints +1.632 ns and +5.196 ns in the
flow's report on eco-5.

Project checks
--------------

The views check fails as in :doc:`signoff-4`: setup at the BIST inputs at
the slow corner reads 1.354 ns on the timing model against the block's
1.094 ns, 0.260 ns optimistic against its tolerance of 0.257 ns. The models
leave out the block's 5% derates, and the BIST input paths end at registers
whose clock runs late. It stays on the pending list under its own key, and
``make signoff`` reports the failure after the sign-off command.

What was not run: a clean rebuild of the whole flow on this commit (the
stages up to ECO pass 4 come from :doc:`route-4`, held with ``make -o``),
and the release run.
