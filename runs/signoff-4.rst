Run signoff-4: whole sign-off run after the closure changes
===========================================================

The sign-off command on the database of eco-4 (:doc:`route-4`), on commit
e61ec48 (flow, RTL and the committed views of that database), eight
threads, recorded
with ``--record`` (figures in ``runs/signoff.csv``). It took 29 minutes.
The project's scan shift simulation, four-state reset simulation and views
check ran first, as ``make signoff`` runs them.

.. code-block:: text

   PASS  rebuilt, design, size, placement, structure, antenna, bench, grid,
         crossings, equiv, parasitics, electrical, corners, macros, coverage,
         constrained, clocks, exceptions, sdc, routing, power, lvs, ir,
         gatesim, rtl, mutants, drc, goals
   FAIL  slack        35 of 39 items passed
   N/A   lock (run from a copy without the locked limits beside it), frozen,
         levels, faults; record (16 figures written)
   SIGNOFF FAIL susak_cls (not signed off): 28 passed; failed: slack

   figures: bench_lanes=16 bench_window_cycles=189 synth_cells=34735
            die_area_um2=2.0052e+06 core_area_um2=1.9444e+06
            cell_area_um2=7.9929e+05 wire_length_um=2.8474e+06
            power_mw=19.611 period_ns=7.27 setup_slack_ns=0.01718
            hold_slack_ns=-0.010336 window_lane_cycles=3024

Slack failed rather than stood open because the two fast-corner hold items
were not on the pending list, where the flow's own report had read
+0.023 ns. With them listed, ``signoff run --only slack`` gives ``OPEN slack
35 of 39``.

Against signoff-3
-----------------

======================================  ====================  ====================
item                                    signoff-3             signoff-4
======================================  ====================  ====================
setup, slow                             -0.386 ns, 4 ends     +0.017 ns
setup, typical and fast                 +1.857, +2.438 ns     +1.446, +2.220 ns
hold, slow (func and shift)             +0.062 ns             -0.010 ns, 1 end
hold, fast, func                        +0.026 ns             -0.003 ns, 1 end
hold, fast, shift                       -0.005 ns, 1 end      -0.003 ns, 1 end
electrical                              6 slew, 1 capacitance  passes, 19 of 19
clock-pin slew, typical                 114.6 ps              103.1 ps
port registers from the mean, clk       0.296 ns              0.183 ns
IR drop VDD, VSS                        0.114%, 0.149%        0.148%, 0.134%
power, bench workload, typical          19.09 mW              19.61 mW
cells (sign-off's synthesis count)      34,508                34,735
cell area                               772,296 um2           799,290 um2
DRC, LVS                                0, clean              0, clean
======================================  ====================  ====================

The flow's own report on eco-4 gives the stall endpoints +0.642 ns (slow)
and +4.866 ns (fast), and the weight-broadcast endpoints +1.632 ns and
+5.196 ns.

The misses
----------

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.010308 ns (at least 0), u_mac_sequencer.u_window.fill_tag[10]$_DFF_P_/Q
        to u_bist_mux.g_sram[5].g_wide.din[25]$_DFF_P_/SCD; 1 of 12670 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.003369 ns (at least 0), u_bist_mux.din_q[60]$_DFF_P_/Q
        to u_bist_mux.g_sram[5].g_wide.din[60]$_DFF_P_/D; 1 of 12670 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.010336 ns, the same endpoint as func, slow
   fail hold/shift/fast_1p32V_m40C: -0.003372 ns, the same endpoint as func, fast

Both endpoints are BIST data registers of weight SRAM 1, behind the clock
copies that the last ECO pass routed again round the SRAM's west end (their
registers clock up to 4.12 ns late at the slow corner, against a register
mean of 2.70 ns). The fix stage gave ``din[25]/SCD`` the long delay cell,
which left 0.010 ns. ``din[60]/D`` read +0.023 ns in the flow's report at the
fast corner and -0.003 ns in sign-off's. The next step is a second round of
the fix stage, and a neighbour reroute that leaves clock nets alone.

Clocks
------

The flow's report on eco-4 (slow corner, late):

.. code-block:: text

   clk late, registers: 5701 pins, insertion delay 2.368 to 4.120 ns, mean 2.701 ns, skew 1.753 ns
   clk late, port registers: 343 pins, insertion delay 2.451 to 2.830 ns, mean 2.640 ns, skew 0.378 ns
   clk late, SRAM clock pins: 0.412 to 1.346 ns ahead of the register mean

Sign-off's clocks check passes (clock-pin slew 103 ps at typical, port
registers within 0.183 ns of the mean). The SRAM read paths keep at least
1.22 ns of setup slack (weight SRAM 0 into ``wgt_dout_q``) and the paths into
the SRAMs 1.40 ns. Against eco-3, the register skew at the slow corner rose
from 0.68 to 1.75 ns because of the BIST clock copies above, and the hold
buffers from 581 (432 at the tree, 1 at global route, 88 and 60 in the ECO)
to 1,172 (578 and 8 at the tree, 4 at global route, 69, 41, 377 and 2 in the
ECO passes) plus 63 delay cells in the fix stage.

Project checks
--------------

- ``make scan-sim``: all nine chains flushed on the final netlist (5,831 scan
  flops), 9 passed.
- ``make xcheck``: RTL and synthesized netlist, 4 passed.
- ``make views-check``: fails on 2 of 68 figures. Setup at the BIST inputs at
  the slow corner reads 1.354 ns on the timing model against the block's
  1.094 ns, 0.259 ns optimistic against the check's tolerance of 0.257 ns.
  The models leave out the block's 5% derates, and the BIST input paths now
  end at registers whose clock runs late. This stays listed.

What was not checked: sign-off's DRC left density out, the SRAMs are black
boxes in DRC and LVS, and the lock check did not run in this copy of the
project (it runs in CI and in the project's own checkout).
