Run route-4: closure of the signoff-3 misses, from synthesis
============================================================

A whole rebuild from an empty build folder (``make finish``, eight threads)
on the RTL and flow changes below, judged stage by stage, from commit
4724316 to commit 4dbf914: each fix below restarted the run from the stage
that it changed. Two tree runs
(cts-2 and cts-3) were stopped and fixed before this one went through.

Causes of the signoff-3 misses
------------------------------

Each miss of :doc:`signoff-3` was read from sign-off's own reports before
anything changed.

- Requantizer, ``shift[2]`` to ``net_word[22]`` (-0.386 ns, slow). Of the
  7.02 ns from the clock pin, 0.62 ns is clock to output, about 3.5 ns the
  shift, round and saturation logic, and about 3.5 ns buffering: 0.79 ns
  fanning ``shift`` out to 21 barrel shifters, and 1.3 ns of wire buffers
  at the end (``wire16785``, an ``sg13g2_buf_1`` into 88.6 fF), because the
  ``net_word`` registers sit with the reorder buffer across the MAC
  channel. Both logic depth and wire bind, so the RTL now registers the
  shifted and rounded values beside the slice sums and loads the word a
  cycle later (the specification, section Requantizer).

  .. code-block:: text

       6   67.0112  0.4312  0.6155  3.1943 ^ u_requantizer.shift[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       6   33.8425  0.2233  0.3809  3.5752 ^ place13169/X (sg13g2_buf_1)
       8   94.4988  0.3071  0.4099  3.9852 ^ place13168/X (sg13g2_buf_2)
       ...
       1   88.5851  0.4610  0.4445  9.1388 v wire16785/X (sg13g2_buf_1)
       1  129.9550  0.1891  0.4228  9.5616 v wire15391/X (sg13g2_buf_4)
                                  -0.3864   slack (VIOLATED)

- ``bist_dout[41]`` (-0.065 ns, slow). The path starts at the core reset
  synchronizer. The BIST clear (``rst_pin | ~bist_active``) is folded into
  the read mux and fanned out to 64 bits through ``sg13g2_buf_1`` trees
  (3.1 to 6.4 ns), and the selected word then crosses about 0.8 mm round
  weight SRAM 0 to the south-edge registers (1.4 ns of wire buffers, then an
  ``sg13g2_a21oi_1`` into 67.6 fF, 0.87 ns). Bit 41 is not special. The
  upper half of ``bist_dout`` lay within 0.24 ns of it (bits 49, 53 and 63
  at +0.07, +0.12 and +0.17 ns), and its register had the weakest last
  gate. The pin order was not the cause, since every ``bist_dout`` pin lies
  under weight SRAM 0 and all bits come round the same end. The RTL now
  registers the selected word beside the SRAM output registers, so BIST
  read data comes one cycle later (edge ``n + 5``, the interface notes,
  section SRAM BIST port).

- Hold in the shift mode, ``scan_in[0]`` (-0.005 ns, fast). The flow timed
  and repaired only the func constraints, in which the scan inputs have no
  hold requirement. The tree stage now repairs hold in the shift mode in a
  session of its own, the ECO ends with a shift-mode pass, and both modes
  are reported from the tree on.

- Electrical. The flow's own report on eco-3 already listed the six hit-bank
  ``A_DIN`` pins, so repair saw the SRAM's limit. It left them because
  repair_design buffers a long net with the smallest buffer. Bank 2
  ``A_DIN[27]`` was driven by ``wire17052``, an ``sg13g2_buf_1`` 360 um from
  the pin, into 108 fF. The write-data registers sit by the link pins in the
  west strip, and the 32 data pins spread over the bank's 417 um pin edge.
  Weight SRAM 0's ``A_DOUT[12]`` reached loads 223 um away. The flow now
  gives every SRAM data input over 0.40 ns of slew (two thirds of the SRAM's
  0.595 ns) an ``sg13g2_buf_8`` driver, and every read output whose loads
  lie over 150 um away an ``sg13g2_buf_4`` at the pin, at the tree stage and
  in each ECO pass, and reports the worst SRAM input slew at every stage.

- The window's row 7 had a clock gate with no load, since no layer reads the
  row and synthesis removed its flops. The row now has no storage in the
  RTL.

Before anything was routed, the floorplan check was run on a copy of the
placed database whose die was made 14.4 um wider. It failed as it should:

.. code-block:: text

   outline: die 0.00 0.00 1560.96 1296.54, core 10.08 11.34 1536.48 1285.20
   FAIL: die 0.00 0.00 1560.96 1296.54, not the frozen 0 0 1546.56 1296.54
   check_floorplan: 1302 checks, 130 failed

Placement
---------

Synthesis gives 34,742 cells, the floorplan 56.4% utilization on the frozen
outline. Global placement with ideal clocks:

.. code-block:: text

   timing: slow: worst slack 0.417 ns, TNS 0.000 ns, stall 1.538 ns, broadcast 2.468 ns
   timing: fast: worst slack 2.060 ns, TNS 0.000 ns, stall 4.733 ns, broadcast 5.131 ns

The requantizer no longer shows among the worst endpoints. The tightest are
the ``hit3_ready`` and ``frag_valid`` outputs (+0.42 and +0.60 ns) and the
sequencer's ``launch`` registers.

cts-2: SRAM pin repair after hold repair (stopped)
--------------------------------------------------

The first tree run upsized 21 drivers and inserted 228 buffers at SRAM pins,
but after hold repair, so the stronger drivers left hold misses at weight
SRAM 1's inputs:

.. code-block:: text

   slow: setup 0.017 ns, TNS 0.000 ns, hold -0.248 ns
   fast: setup 1.934 ns, TNS 0.000 ns, hold -0.101 ns
   Endpoint: u_mac_sequencer.g_sram[1].u_sram.u_macro   -0.101   slack (VIOLATED)

The SRAM pin repair now runs ahead of timing repair, at the tree and in the
ECO.

cts-3: a delay chain across weight SRAM 1 (stopped)
---------------------------------------------------

With the order fixed the tree stage met hold (+0.040 ns slow, -0.001 ns fast
in func, and +0.040 / +0.030 ns after the shift pass, which added 9 hold
buffers). Repair on the global route then found 501 hold misses, ten times
route-3's total:

.. code-block:: text

   [INFO RSZ-0046] Found 501 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.664 | -68.792 | u_mac_sequencer.g_lane[11].u_lane.restart$_DFF_P_/SCD

Hold repair had legalized 29 times in 55 minutes when the run was stopped. A
session of its own, on the tree's database with global-route parasitics,
showed the cause. The capture clock of lane 11 ran through a delay chain
that crossed weight SRAM 1 twice (``delaybuf_13`` at y = 798 um below it,
``clkbuf_leaf_19`` at 1013 um above, ``delaybuf_7`` back below), and each
crossing routes round the SRAM's west end, 1.1 to 1.2 mm, which the tree
builder's estimate does not see:

.. code-block:: text

   0.260    0.027    0.062    0.938 ^ delaybuf_13_clk/X (sg13g2_buf_16)
   0.039    0.027    0.253    1.191 ^ clkbuf_leaf_19_clk/X (sg13g2_buf_16)
   0.328    0.026    0.062    1.253 ^ delaybuf_8_clk/X (sg13g2_buf_16)
   0.018    0.034    0.488    1.741 ^ delaybuf_7_clk/X (sg13g2_buf_16)
                              -0.447   slack (VIOLATED)

The tree stage now moves a clock load whose net would detour over 200 um
round an SRAM onto the nearest net of its branch, at most two buffers up,
that reaches it without the detour. Eight loads moved in route-4 (the lane
11 chain among them, 1,220 um of detour saved). Twenty crossings stay,
mostly the split copies of the weight SRAM 1 BIST clock and of the hit-bank
read clocks, whose branches have no net on the other side within two
buffers.

route-4
-------

Tree stage: 578 hold buffers in func, 8 more in the shift pass; SRAM pins
21 drivers upsized and 239 buffers inserted.

.. code-block:: text

   cts    slow: setup 0.015 ns, TNS 0.000 ns, hold 0.045 ns, stall 1.101 ns, broadcast 1.950 ns
          fast: setup 1.894 ns, TNS 0.000 ns, hold -0.001 ns, stall 4.601 ns, broadcast 4.926 ns
   shift  slow: hold 0.045 ns      fast: hold 0.030 ns

Global route: no overflow (31.4% of the derated resources). Repair on it
inserted 955 buffers in 589 nets for slew, capacitance and long wires, and
found 445 hold misses (-0.319 ns, TNS -16.8 ns, route-3: 308, -0.330 ns).

.. code-block:: text

   global  slow: setup -0.279 ns, TNS -2.355 ns, hold -0.034 ns, stall 1.074 ns, broadcast 2.073 ns
           fast: setup 2.185 ns, TNS 0.000 ns, hold -0.065 ns, stall 4.649 ns, broadcast 4.941 ns

The worst setup path runs from the reorder buffer's ``release_ptr`` to the
bank mux's ``pending`` bits, across the die, with 0.49 ns of clock skew
against it and an ``sg13g2_a21o_1`` into 212 fF (0.90 ns).

Detailed routing converged to no marker (22,012, 9,166, 8,547, 372, 11, 9,
9, 0, then 1,663, 154, 87, 0 after the antenna round), 2,810 mm of wire. On
the extracted wiring:

.. code-block:: text

   route  slow: setup -0.163 ns, TNS -1.115 ns, hold -0.022 ns, stall 0.562 ns, broadcast 1.987 ns
          fast: setup 2.255 ns, TNS 0.000 ns, hold -0.048 ns, stall 4.798 ns, broadcast 5.291 ns
   shift  slow: hold -0.021 ns      fast: hold -0.048 ns
   sram pins: worst input slew 0.561 ns at u_mac_sequencer.g_sram\[1\].u_sram.u_macro/A_DIN[36]
   clk late, registers: 5701 pins, insertion delay 2.383 to 3.073 ns, mean 2.687 ns, skew 0.691 ns

The route stage's shift-mode report first stopped in the clock report on a
path end with two cells, and was run again after the fix.

ECO (eco-4)
-----------

The ECO ran as committed at the time in three functional passes and one
shift-mode pass, then a fix stage. Each pass repairs on the previous stage's
extraction and routes again the nets whose pins changed and the nets of
touched cells and of their row neighbours.

.. code-block:: text

   pass 1  19 idle tree buffers removed, 12 slow clock nets split, 135 buffers in 156 nets,
           SRAM pins 15 upsized and 10 buffered, 69 hold buffers; 245 cells touched, 1,261 nets routed again
           slow: setup -1.095 ns, TNS -1.490 ns, hold -0.097 ns     fast: hold -0.104 ns
   pass 2  30 buffers in 35 nets, 9 resizes, SRAM pins 20 upsized and 8 buffered, 41 hold buffers;
           101 cells touched, 574 nets routed again
           slow: setup -0.046 ns, TNS -0.069 ns, hold 0.007 ns      fast: hold -0.053 ns
   pass 3  (0.05 ns setup and 0.08 ns hold margin) 3 resizes, 377 hold buffers; 394 cells touched,
           2,148 nets routed again
           slow: setup 0.025 ns, TNS 0.000 ns, hold -0.041 ns       fast: hold -0.075 ns
   pass 4  (shift) 2 hold buffers, SRAM pins 1 upsized and 6 buffered; 13 cells touched, 74 nets
           slow: hold -0.576 ns (shift)                              fast: hold -0.196 ns (shift)

Pass 1 again made setup worse than the route it started from: its repair
buffers on the new BIST read-word nets were timed without their wiring, and
one ``sg13g2_buf_1`` ended up driving 268 fF (``read_word_q[40]``,
-1.095 ns). Pass 2 brought setup back to -0.046 ns. After each pass, though,
endpoints that the pass had counted as mended came back short. The log
shows why: after repair_design, repair_timing times the new nets with no
parasitics at all (``EST-0027 no estimated parasitics. Using wire load
models``), and the incremental route of the neighbours' nets also routes
their clock nets again. In pass 4 that moved the clock copies of the weight
SRAM 1 BIST registers round the SRAM's west end: the latest register clock
went from 3.07 to 4.13 ns at the slow corner, and the scan inputs of those
registers missed hold by up to 0.576 ns.

The fix stage (``flow/eco_fix.tcl``) takes its list from the extraction
before anything changes, puts a delay cell in front of each register or SRAM
input under 0.03 ns of hold whose setup slack can pay for it (26 long cells
for misses over 0.2 ns, 37 short ones), and routes again only the 126 nets
that changed. A first attempt stopped with a segmentation fault in OpenSTA:
reading a pin's setup slack freed the hold path ends still being read, so
the path ends are now read out first. The route left no marker and no
antenna violation. Both modes on the result:

.. code-block:: text

   func   slow: setup 0.017 ns, TNS 0.000 ns, hold -0.010 ns, stall 0.642 ns, broadcast 1.632 ns
          fast: setup 2.199 ns, TNS 0.000 ns, hold 0.023 ns, stall 4.866 ns, broadcast 5.196 ns
   shift  slow: hold -0.010 ns      fast: hold 0.023 ns
   sram pins: worst input slew 0.399 ns at u_bank_mux.g_bank\[1\].u_sram.u_macro/A_BIST_DIN[14]
   clk late, registers: 5701 pins, insertion delay 2.368 to 4.120 ns, mean 2.701 ns, skew 1.753 ns
   clk late, port registers: 343 pins, insertion delay 2.451 to 2.830 ns, mean 2.640 ns, skew 0.378 ns

One endpoint is left, ``u_bist_mux.g_sram[5].g_wide.din[25]/SCD`` at
-0.010 ns of hold at the slow corner (it had -0.576 ns and took the long
delay cell). The flow's electrical report lists no violation. Routed-track
utilization: no 20 um tile over 80%, 5.8% between 60% and 80%.

What failed or went unchecked, and what we would change next:

- The neighbour reroute should leave clock nets alone unless their own pins
  changed, and repair_timing in the passes should see estimated parasitics
  for the nets it creates. Neither was changed in this run, so that the
  committed flow stays the one that built it.
- The fix stage takes one round. A second round on its own extraction would
  have mended the last 0.010 ns.
- The stages up to ECO pass 4 were not rebuilt after the settings of the
  later ECO stages were added to the flow settings (``make -o`` held them).
  Those settings are read only by the later stages, but no clean rebuild was
  run to confirm that the earlier databases come out the same.
