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

   * - place-2 (in :doc:`cts-1`)
     - 6cff832
     - global placement, MAC channel 675 um
     - +0.460
     - 0
     - not repaired
     - not routed
     - not run
     - 1,110,424, 57%
     - +1.881, +4.746
     - +2.826, +5.325
   * - cts-1 (:doc:`cts-1`)
     - 6cff832
     - scan stitch, clock trees, repair
     - +0.164
     - 0
     - +0.030 (slow +0.008)
     - not routed
     - not run
     - 1,217,566, 63%
     - +1.512, +4.727
     - +2.499, +5.171
   * - route-1 (:doc:`route-1`)
     - 6cff832
     - global and detailed route, antenna repair
     - -0.356 (global route)
     - -0.763
     - -0.098 (global route)
     - 0
     - 0 router violations, 0 antenna nets
     - 1,228,773, 63%
     - +0.807, +4.609
     - +2.490, +5.137

   * - cts-2 (:doc:`route-2`)
     - 6cff832
     - rebuilt from a clean folder: scan stitch, clock trees, repair
     - +0.115
     - 0
     - +0.030 (slow +0.008)
     - not routed
     - not run
     - 1,218,402, 63%
     - +1.512, +4.720
     - +2.499, +5.171
   * - route-2 (:doc:`route-2`)
     - 6cff832
     - global and detailed route, antenna repair, extracted
     - -1.593 (-0.379 global route)
     - -25.173
     - -0.049 (slow -0.098)
     - 0
     - 0 router violations, 0 antenna nets
     - 1,228,031, 63%
     - +0.663, +4.719
     - +2.460, +5.469
   * - eco-2 (:doc:`route-2`)
     - 6cff832
     - incremental ECO on extracted wiring
     - -1.152
     - -20.949
     - -0.081 (slow -0.056)
     - 0
     - 0 router violations, 0 antenna nets
     - cell area 753,260 (sign-off)
     - +0.635, +4.722
     - +2.436, +5.477
   * - signoff-2 (:doc:`signoff-2`)
     - 6cff832
     - whole sign-off run on eco-2
     - -1.152
     - -20.95
     - -0.100 (slow -0.055)
     - 0
     - DRC 0, LVS clean
     - die 2,005,177
     - (flow report)
     - (flow report)

   * - route-3 (:doc:`route-3`)
     - 6cff832
     - route with repair to 30% tighter limits, extracted
     - -0.330 (-0.127 global route)
     - -1.657
     - -0.040 (slow -0.077)
     - 0
     - 0 router violations, 0 antenna nets
     - 1,245,947, 64%
     - +1.047, +4.815
     - +2.595, +5.465
   * - eco-3 (:doc:`route-3`)
     - 6cff832
     - two-pass incremental ECO
     - -0.386
     - -0.686
     - +0.020 (slow +0.062)
     - 0
     - 0 router violations, 0 antenna nets
     - cell area 772,296 (sign-off)
     - +1.043, +4.799
     - +2.373, +5.412
   * - signoff-3 (:doc:`signoff-3`)
     - 6cff832
     - whole sign-off run on eco-3, recorded
     - -0.386
     - -0.685
     - -0.005 (shift, one scan input)
     - 0
     - DRC 0, LVS clean
     - die 2,005,177
     - (flow report)
     - (flow report)

   * - cts-2 (in :doc:`route-4`)
     - 0f3127f
     - tree with SRAM pin repair after hold repair (stopped)
     - +0.017
     - 0
     - -0.101 (slow -0.248)
     - not routed
     - not run
     - not recorded
     - +1.101, +4.589
     - +1.950, +4.926
   * - cts-3 (in :doc:`route-4`)
     - 0f3127f
     - tree, shift-mode hold pass; global route (stopped in hold repair)
     - +0.017
     - 0
     - -0.664 on the global route (501 ends)
     - 0
     - not run
     - not recorded
     - +1.101, +4.589
     - +1.950, +4.926
   * - route-4 (:doc:`route-4`)
     - 0f3127f
     - tree with SRAM crossings moved, global and detailed route, extracted
     - -0.163
     - -1.115
     - -0.048 (slow -0.022)
     - 0
     - 0 router violations
     - 1,264,713, 65%
     - +0.562, +4.798
     - +1.987, +5.291
   * - eco-4 (:doc:`route-4`)
     - 0f3127f
     - four ECO passes and the fix stage
     - +0.017
     - 0
     - +0.023 (slow -0.010)
     - 0
     - 0 router violations, 0 antenna nets
     - cell area 799,290 (sign-off)
     - +0.642, +4.866
     - +1.632, +5.196
   * - signoff-4 (:doc:`signoff-4`)
     - 0f3127f
     - whole sign-off run on eco-4, recorded
     - +0.017
     - 0
     - -0.003 (slow -0.010), 1 end each
     - 0
     - DRC 0, LVS clean
     - die 2,005,177
     - (flow report)
     - (flow report)

   * - eco-5 (:doc:`signoff-5`)
     - 0f3127f
     - the fix stage's second round on eco-4
     - +0.018
     - 0
     - +0.031 (slow +0.053)
     - 0
     - 0 router violations, 0 antenna nets
     - cell area 799,320 (sign-off)
     - +0.643, +4.866
     - +1.632, +5.196
   * - signoff-5 (:doc:`signoff-5`)
     - 0f3127f
     - whole sign-off run on eco-5, recorded
     - +0.018
     - 0
     - +0.010 (slow +0.053)
     - 0
     - DRC 0, LVS clean
     - die 2,005,177
     - (flow report)
     - (flow report)
   * - route-5 (:doc:`route-5`)
     - 0f3127f
     - clean rebuild from synthesis to route
     - as route-4 (same routed database)
     -
     -
     -
     -
     -
     -
     -
   * - eco-6 (:doc:`route-5`)
     - 0f3127f
     - four ECO passes and the fix stage, commit 5c540a5
     - -0.388 (second round's SPEF; +0.114 at sign-off)
     - -7.418
     - +0.030 (slow -0.067)
     - 0
     - 0 router violations, 0 antenna nets
     - cell area 799,670 (sign-off)
     - +0.152, +4.860
     - +1.301, +5.194
   * - signoff-6 (:doc:`route-5`)
     - 0f3127f
     - whole sign-off run on eco-6, not recorded
     - +0.114
     - 0
     - -0.003 (typical), 1 end
     - 0
     - DRC 0, LVS clean
     - die 2,005,177
     - (flow report)
     - (flow report)
   * - eco-7 (:doc:`route-5`)
     - 0f3127f
     - four ECO passes and the fix stage, commit ed0f682
     - +0.090
     - 0
     - +0.030 (slow +0.162)
     - 0
     - 0 router violations, 0 antenna nets
     - cell area 798,873 (sign-off)
     - +0.599, +4.851
     - +1.704, +5.195
   * - release-1 (:doc:`release-1`)
     - 0f3127f
     - whole sign-off run on eco-7, recorded (commit 9ff5552)
     - +0.090
     - 0
     - +0.019 (slow +0.162)
     - 0
     - DRC 0, LVS clean
     - die 2,005,177, 65.6%
     - (flow report)
     - (flow report)
   * - release-1.0.1 (:doc:`release-1.0.1`)
     - 0f3127f
     - clean rebuild of commit 29fb657 to sign-off, recorded, and the release run
     - +0.090
     - 0
     - +0.019 (slow +0.162)
     - 0
     - DRC 0, LVS clean
     - die 2,005,177, 65.6%
     - +0.599, +4.851
     - +1.704, +5.195
   * - cts-4 (:doc:`power-1`)
     - 0f3127f
     - tree stage with the buf_4 tree on release 1.0's scan database, 10.81 mW estimated
     - -0.047
     - -0.092
     - +0.029 (slow +0.022)
     - not routed
     - not routed
     - 1,172,815 (placement), 60%
     - +0.916, +4.561
     - +1.712, +4.888
   * - route-6 (:doc:`power-1`)
     - 0f3127f
     - global route of cts-4, stopped in detailed routing
     - -0.162
     - -0.808
     - -0.152 (slow -0.116), not repaired
     - 0
     - not routed
     - wire 3,362,313 um
     - +0.787, +4.497
     - +2.145, +5.098
   * - cts-5 (:doc:`power-1`)
     - eaef873
     - tree stage of the first whole build of release 1.1, 8.75 mW estimated
     - +0.017
     - 0
     - +0.014 (slow -0.048)
     - not routed
     - not routed
     - 1,171,514 (placement), 60%
     - +0.972, +4.547
     - +1.813, +4.930
   * - route-7 (:doc:`power-1`)
     - eaef873
     - route of cts-5, extracted
     - -0.137
     - -0.562
     - -0.063 (slow -0.094), not repaired
     - 0
     - 0 router violations
     - (not measured)
     - +1.222, +4.768
     - +1.986, +5.284
   * - cand-1 (:doc:`release-1.1`)
     - 8a9a431
     - first whole build of release 1.1 from an empty folder, four ECO passes and the fix stage; sign-off 9.38 mW, SIGNOFF PASS with its views committed
     - +0.055
     - 0
     - +0.035 (slow +0.033)
     - 0
     - 0 DRC, 0 router markers
     - 737,209 (sign-off)
     - +1.288, +4.769
     - +1.886, +5.229
   * - release-1.1 (:doc:`release-1.1`)
     - 8a9a431
     - clean rebuild of commit 05b52a7 to sign-off, recorded, and the release run; the same database as cand-1, SIGNOFF PASS under the release bars, 9.38 mW
     - +0.055
     - 0
     - +0.035 (slow +0.033)
     - 0
     - DRC 0, LVS clean
     - 737,209 (sign-off)
     - +1.288, +4.769
     - +1.886, +5.229
   * - antenna-3 (:doc:`antenna-3`)
     - 0f3127f
     - whole build of commits f6c9ed4 to dbcbce7 with the SRAM pin slots and the tree's leaf splits, to sign-off, recorded; SIGNOFF PASS with its views committed, 9.12 mW, strict antenna check clean; a clean rebuild gave the same database
     - +0.081
     - 0
     - +0.043 (slow +0.138)
     - 0
     - DRC 0, LVS clean
     - 744,436 (sign-off)
     - +0.987, +4.701
     - +1.775, +5.208

Other records:

- :doc:`sizing`: the lane count and the first synthesis.
- :doc:`bench-1`: the bench on the RTL as Yosys reads it, and the mutants.
- :doc:`signoff-1`: the first whole sign-off run, which the session's end cut short.
- :doc:`signoff-2`: the first complete sign-off run, with worst paths, DRC, LVS, IR drop and power.
- :doc:`signoff-3`: the recorded sign-off run on the layout of eco-3.
- :doc:`route-4`: the causes of the signoff-3 misses, the closure changes and the runs that tested them.
- :doc:`signoff-4`: the sign-off run on the layout of eco-4, with four hold items of 3 to 10 ps.
- :doc:`signoff-5`: the fix stage's second round and the recorded sign-off run on the final layout (figures in ``signoff.csv``).
- :doc:`route-5`: the clean rebuild, the three flow causes it showed (a weak gate into a long net, tree-buffer copies on a clock gate, ``adjust_rc`` in one session) and the runs eco-6, signoff-6 and eco-7.
- :doc:`release-1`: release 1.0, the recorded sign-off run and the release run on eco-7.
- :doc:`release-1.0.1`: release 1.0.1, the antenna figures of the abstract, the clean rebuild of its commit, what each ECO pass mends, and its release run.
- :doc:`power-1`: where release 1.0's power goes, the tree-stage power estimate and its calibration, the tree trials and the tree stage with the smaller tree.
- :doc:`release-1.1`: release 1.1, its first whole build (cand-1) and sign-off, the clean rebuild of its commit and the release run (release-1.1), the before-and-after table against release 1.0.1, what each ECO pass mends and the views' insertion delays.
- :doc:`antenna-1`: antennas with the SRAMs' own metal: the SRAM edge diodes, the SRAM pin slots (run antenna-1) with the strict check on its final GDS and its sign-off misses, and the read-buffer fix (run antenna-2).
- :doc:`antenna-3`: the tree's leaf splits across an SRAM, the fix stage's removal of buffer rows round an SRAM, the build antenna-3 with its recorded sign-off (SIGNOFF PASS) and strict antenna check, and its clean rebuild.
- ``route.png`` and ``congestion.png``: the routed layout of antenna-3 and its routed-track utilization (``make congestion``; dark blue under 20%, blue to 40%, green to 60%, yellow to 80%, grey the SRAMs).
