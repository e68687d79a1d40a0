Susak-CLS runs
==============

One row per run that decided something. Slack is in ns, worst setup slack
(WNS) and TNS at the slow corner, hold at the fast corner. Stall and
broadcast are the worst slack of the stall endpoints and of the
weight-broadcast endpoints (lane weight and operand registers), slow and
fast.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2), util.
     - stall slow, fast
     - broadcast slow, fast
   * - place-1 (:doc:`place-1`)
     - 2f71c61
     - global placement, ideal clocks
     - +0.450
     - 0
     - -0.29 (not repaired)
     - not routed
     - not run
     - 1,114,027, 57%
     - +1.157, +4.669
     - +3.111, +5.465

Other records:

- :doc:`sizing`: the lane count and the first synthesis.
- :doc:`bench-1`: the bench on the RTL as Yosys reads it, and the mutants.
