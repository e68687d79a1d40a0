Run release-1: release 1.0
==========================

Release 1.0 of ``susak_cls`` is the final database of run eco-7
(:doc:`route-5`), signed off by the sign-off command.

How it was built
----------------

The build folder was empty at the start, on commit e1f639e, at eight
threads (``make views congestion``, from 18:51 UTC). Synthesis, floorplan,
placement, scan, the tree and the route ran from committed files and came
out as in :doc:`signoff-5` (the same routed database, by checksum), in 56
minutes. The ECO showed three causes in the flow (:doc:`route-5`), each
fixed in a commit of its own (5c540a5, 2adf9b0, ed0f682) before the run
went on. The ECO passes, the fix stage, finish and views were then run
again on commit ed0f682 from that routed database, in a build folder that
holds the earlier stages of the same run, since their inputs have the same
content in both commits (``make -t route`` marked them built, and
``make views congestion`` ran the rest: 1 hour 41 minutes, beside other
runs). The views of that build were committed (commit 9ff5552), with the
views check passing and the pending list empty.

On commit 9ff5552, ``make signoff NUM_THREADS=8 SIGNOFF_FLAGS="--record -j
14"`` found every stage built and ran the project's own checks and the
sign-off command (24.7 minutes):

.. code-block:: text

   9 passed, 0 failed                    (make scan-sim: 9 chains flushed on the final netlist)
   4 passed, 0 failed                    (make xcheck: no unknown control output after reset)
   views check passed: 68 figures within their tolerance

   PASS  lock, rebuilt, design, size, placement, bench, structure, antenna,
         grid, crossings, parasitics, corners, electrical, slack, equiv,
         coverage, macros, clocks, constrained, exceptions, sdc, power,
         routing, ir, gatesim, mutants, rtl, lvs, drc, goals
   N/A   frozen (the configuration freezes nothing), levels, faults (no
         [[fault]] is listed), record (16 figures written to runs/signoff.csv)
   figures: bench_lanes=16 bench_window_cycles=189 synth_cells=34735
            die_area_um2=2.0052e+06 core_area_um2=1.9444e+06
            cell_area_um2=7.9887e+05 wire_length_um=2.8463e+06
            power_mw=19.621 period_ns=7.27 setup_slack_ns=0.089751
            hold_slack_ns=0.019438
   SIGNOFF PASS susak_cls: 30 passed; not applicable: frozen, levels, faults, record

The figures were committed (commit b82527a). Items of that run:

.. code-block:: text

   setup/func/slow   0.089751 ns  u_bist_mux.read_sel_owner[1]$_DFF_P_/Q to u_bist_mux.read_word_q[27]$_DFF_P_/D
   setup/func/typ    1.547 ns     frag_ready to u_reorder_buffer.u_skid1_gate.u_cell/GATE
   setup/func/fast   2.2799 ns    frag_ready to u_reorder_buffer.u_skid1_gate.u_cell/GATE
   hold/func/slow    0.16245 ns   u_reorder_buffer.skid1_word[31]$_DFF_P_/Q to u_bist_mux.g_sram[5].g_wide.din[38]$_DFF_P_/SCD
   hold/func/typ     0.10458 ns   (a1_value to a2 entry registers of the layer store)
   hold/func/fast    0.019438 ns  u_bist_mux.g_sram[5].g_wide.din[51]$_DFF_P_/Q to u_bist_mux.g_sram[5].g_wide.din[52]$_DFF_P_/SCD
   shift mode        setup 27.43 ns or more, hold 0.019453 ns (fast)
   port_skew clk     0.17242 ns (at most 0.5) slow, 0.11457 typical, 0.08401 fast; ring_clk 0.053687 ns slow
   clock-pin slew    103.57 ps at typical (at most 150)
   electrical        0 pins over; worst SRAM input slew 0.3992 ns (at most 0.5952), bank 1 A_DIN[25]
   ir                VDD 0.1475% (1.77 mV), VSS 0.13308% (1.6 mV), at most 3%
   power             19.621 mW on the bench workload, typical corner
   drc               0 violations; lvs clean (the SRAMs are the kit's black boxes)

The stall endpoints read +0.599 ns (slow) and +4.851 ns (fast), the
weight-broadcast endpoints +1.704 ns and +5.195 ns, in the flow's report
on eco-7.

Release run
-----------

``signoff run signoff/susak_cls.toml --release -j 14`` on commit b82527a,
from 23:36 UTC:

.. code-block:: text

   signoff 1.6d: susak_cls (block, ihp-sg13g2); logs in build/signoff/release
   PASS  lock, rebuilt, design, size, placement, bench, structure, antenna,
         grid, crossings, parasitics, electrical, corners, slack, equiv,
         macros, coverage, constrained, clocks, exceptions, sdc, routing,
         lvs, gatesim, power, mutants, rtl, drc, ir, goals, record (18 of 18
         figures within the record)
   N/A   frozen (the configuration freezes nothing), levels (no macro is a
         hardened block with a GDS and no netlist), faults (no [[fault]] is
         listed)
   SIGNOFF PASS susak_cls: 31 passed; not applicable: frozen, levels, faults

It took 9 minutes 11 seconds (report.json: release true, verdict PASS,
nothing left out). Release 1.0 is signed off.

What the checks left out, in their own notes (both runs): the SRAMs are the
kit's black boxes in LVS and DRC; DRC did not check density, and the
release run did not run the kit's extra rules, which the sign-off command
leaves out of a release of over 10,000 cells; IR drop is static with ideal
supplies on the TopMetal1 straps; power takes its activity from a run
without cell delays, so glitch power is left out; equivalence and the RTL
comparison hold ``scan_en`` and ``scan_mode`` at 0. The integration notes
list what the top must check for these.

What was not run: a second whole rebuild from an empty folder on the
release commit itself. The release database was built in two parts of one
build folder (above); the stages before the ECO were shown to repeat bit for
bit, and the later stages ran on the commit whose flow files the release
holds.
