Susak-CLS specification
=======================

Susak-CLS takes clusters of pixel hits from four link decoders, classifies
each cluster of more than four hits with a small quantized network, and sends
one 64-bit result word per cluster to the fragment port. Results of one link
leave in that link's cluster order. The block is one flat IHP SG13G2 macro,
``susak_cls``, clocked at 137.5 MHz (7.27 ns) by ``clk``, with a 40 MHz
configuration ring on ``ring_clk``. It is instantiated four times in the
tracker concentrator.

The ports, registers and command formats are given in the interface notes
(Susak-CLS interface). This document covers the data flow, the network, the
clocking and resets, the floorplan and the limits.

Data flow
---------

.. code-block:: text

   link 0..3 -> hit_intake x4 -> hit bank x4 (256x32)
                                     |
                               bank_mux (scheduler, sequence numbers)
                                /                     \
                      rasterizer -> window_buffer     bypass packer
                                     |                     |
                 weight SRAM x2 -> mac_sequencer           |
                                  mac_lane x16             |
                                  requantizer -> result packer
                                                  \       /
                                               reorder_buffer (256x64)
                                                       |
                                                fragment port

Every unit except the port registers follows the global stall (see
`Stall`_). A cluster gets an 8-bit sequence number when the scheduler takes
it, and its result is released in sequence order.

Word formats
------------

Hit word, as received on a link:

============  =========================================
bits          field
============  =========================================
[3:0]         charge, unsigned
[13:4]        column
[23:14]       row
[24]          first (first hit of a cluster)
[25]          last (last hit of a cluster)
[26]          candidate (cluster marked for the network)
[31:27]       reserved, ignored
============  =========================================

Bank descriptor, written by intake into the slot reserved at a cluster's
start:

============  =========================================
bits          field
============  =========================================
[9:0]         anchor column (lowest stored column)
[19:10]       anchor row (lowest stored row)
[26:20]       stored hit count, 0 to 127
[27]          candidate
[28]          clipped
[29]          malformed
[31:30]       zero
============  =========================================

Result tag, bits [63:40] of every fragment word:

============  =========================================
bits          field
============  =========================================
[49:40]       anchor column
[59:50]       anchor row
[61:60]       type: 0 bypass, 1 bypass clipped, 2 network, 3 network clipped
[63:62]       link
============  =========================================

Network result, bits [39:0]:

============  =========================================
bits          field
============  =========================================
[7:0]         logit 0, int8
[15:8]        logit 1, int8
[23:16]       logit 2, int8
[31:24]       position x, int8, 1/16 pixel
[39:32]       position y, int8, 1/16 pixel
============  =========================================

Bypass result, bits [39:0]: four entries of 10 bits, entry ``i`` at bits
``[10i+9:10i]``, each with row offset [9:7], column offset [6:4] and charge
[3:0]. Entries are filled in the order the hits were stored, and unused
entries are zero. Note that a stored hit of charge 0 looks like an empty
entry.

Hit intake
----------

Each link has a port register, a two-entry skid and its own 256-word hit bank
used as a circular buffer. ``hitN_ready`` leaves from a register. Every
transfer accepted at the pin (``hitN_valid`` and ``hitN_ready`` high at a
clock edge) is captured by the port register and the skid, stall or not. The
stall only lowers ``hitN_ready`` and freezes the bank write.

Intake processes hits in arrival order:

- A hit whose charge is below its link's threshold is not stored and does not
  count towards the stored count or the anchor. Its first and last marks still
  frame the cluster.
- A hit is not stored if its row is 8 or more above the running lowest row, or
  its column 8 or more above the running lowest column, of the hits stored so
  far in the cluster. The cluster is flagged clipped. Because the running
  minimum only falls, such a hit would lie outside the final window anyway.
- A cluster stores at most 127 hits. Further hits are not stored, and the
  cluster is flagged clipped.
- A hit with the first mark while a cluster is open closes the open cluster as
  malformed and starts a new one. A hit without the first mark while no
  cluster is open starts a new cluster flagged malformed.
- A hit with the last mark closes the cluster, and intake writes the
  descriptor into the slot reserved at the cluster's start. A cluster is
  complete, and visible to the scheduler, once its descriptor is written.
- A cluster with no stored hit writes no descriptor and gets no sequence
  number. It is counted as an empty cluster.
- A hit below the threshold never flags a cluster clipped, wherever it lies.
- A cluster still open when a link goes quiet stays open until its next
  first or last mark.

The candidate bit of a cluster is taken from its first hit word (the word
that opened it, stored or not). The anchor is the lowest stored row and the
lowest stored column, taken separately.

A bank holds one descriptor and up to 127 hits of a cluster, so a cluster
always fits in an empty bank. Intake stalls its link (``hitN_ready`` low) when
the bank has no free word.

Scheduler and bank mux
----------------------

The scheduler looks at the oldest complete cluster of each bank and takes one
round-robin, starting after the bank it took last. A cluster can be taken
when its reorder slot is free (fewer than 256 sequence numbers outstanding)
and its unit is free: the rasterizer's fill half for a candidate, the bypass
packer for any other cluster. A candidate cluster goes to the network whatever
its hit count. A cluster without the candidate mark goes to the bypass packer
whatever its hit count.

The bank mux reads one bank word a cycle. It reads each bank's oldest
complete descriptor ahead of the take into that bank's output register, so it
knows the cluster's route, and then the stored hits of the cluster being
transferred. In each cycle the next hit of the transfer goes first, then a
take (which needs no read), then a descriptor read for the lowest bank that
needs one. Each bank keeps a 9-bit running read pointer, and a bank is full
when the next write address minus that pointer reaches 256, counting the
reserved descriptor slot. A full bank always holds complete clusters, so it
can't deadlock. A bank read has priority over its link's write in that cycle, and the
write waits in the skid. The taken cluster gets the next sequence number, and
the malformed counter counts it.

Rasterizer and window buffer
----------------------------

The rasterizer writes each hit's charge at (row minus anchor row, column minus
anchor column) in the fill half of the double-buffered 8x8 window. A hit
outside rows or columns 0 to 7 is dropped and flags the cluster clipped. When
two hits of a cluster land on one pixel, the later hit in bank order replaces
the earlier one.

The rasterizer signals a complete fill half one cycle after its last pixel
write, and holds its writes during a stall. The halves swap when the
sequencer starts a window on a complete fill half.
The new fill half is cleared in the swap cycle. The window's tag, sequence
number and weight set travel with it.

Bypass packer
-------------

The packer takes the descriptor and the stored hits of a non-candidate
cluster. Each hit with both offsets in 0 to 7 fills the next free entry, up to
four. A hit outside the window, or a fifth in-window hit, is dropped and flags
the cluster clipped. The word is written into the cluster's reorder slot.

Network
-------

The network works on the 8x8 window ``X[r][c]`` of 4-bit charges.

========  ==================================================  ======  =========
layer     operation                                           MACs    output
========  ==================================================  ======  =========
conv1     3x3, 4 filters, stride 1, valid, on 8x8x1           1296    6x6x4
conv2     3x3, 8 filters, stride 2, valid, on 6x6x4           1152    2x2x8
dense1    32 inputs to 16                                     512     16
dense2    16 inputs to 5 (logits 0 to 2, position x, y)       80      5
========  ==================================================  ======  =========

Conv2 reads conv1 rows and columns 0 to 4 only, so we compute conv1 at its 25
live positions ``P = 5r + c`` (r, c from 0 to 4). The layers are:

.. code-block:: text

   a1[P][f]  = q_hidden(b1[f] + sum(kr,kc) w1[f][kr][kc] * X[r+kr][c+kc], s1)
   a2[p][f]  = q_hidden(b2[f] + sum(ch,kr,kc) w2[f][ch][kr][kc]
                          * a1[5(2pr+kr) + (2pc+kc)][ch], s2)          p = 2pr + pc
   h[n]      = q_hidden(b3[n] + sum(k) d1[n][k] * a2[k / 8][k % 8], s3)
   y[o]      = q_last  (b4[o] + sum(j) d2[o][j] * h[j], s4)

Weights are int8, biases are 16-bit signed at accumulator scale, and
activations are 4-bit unsigned. Dense1's input ``k = 8p + f`` runs through
conv2's positions first, filters second. Each layer has a shift ``s`` of 0
to 15. Requantization follows the fixed-point approach of the reference
document (Smart pixels 28 nm ASIC characterization, section on the quantized
network):

.. code-block:: text

   rshift(v, 0) = v
   rshift(v, s) = floor((v + 2^(s-1)) / 2^s)       round half up
   q_hidden(v, s) = min(max(rshift(v, s), 0), 15)  ReLU and saturation
   q_last(v, s)   = min(max(rshift(v, s), -128), 127)

Accumulators are 24 bits and can't overflow: the largest sum is
36 x 128 x 15 + 32768 = 101,888 in magnitude.

MAC array and schedule
----------------------

The array has ``LANES`` lanes. We build 16 (see `Sizing`_). Each lane
multiplies an int8 weight by a 4-bit operand into a 24-bit accumulator. Lane
``l`` takes byte ``l`` of the 128-bit weight word, formed from weight SRAM 0
(bytes 0 to 7, bits [63:0]) and weight SRAM 1 (bytes 8 to 15) at one address.
Up to four activation operand registers are broadcast to every lane, and each
lane selects one by layer.

==========  ===============================  ==================  ======
layer       lane ``l``                       step                steps
==========  ===============================  ==================  ======
conv1       filter l/4, position 4g + l%4    tap t = 3kr + kc    7 x 9
conv2       filter l/2, position 2g + l%2    u = 9ch + t         2 x 36
dense1      neuron l                         input k             32
dense2      output l/3, slice l%3 (l < 15)   j, input 6(l%3)+j   6
==========  ===============================  ==================  ======

Conv1 runs 7 groups ``g`` of four positions (positions 25 to 27 are dead and
their results are dropped). Conv2 runs 2 groups ``g`` (conv2 rows) of 36
steps ``u = 9ch + t``. The activation operands are, by layer: conv1, the four
window pixels of the group's positions at tap ``t``; conv2, ``a1`` at the two
positions' inputs; dense1, ``a2`` input ``k``; dense2, ``h[6s + j]`` for the
three slices (zero past input 15). The requantizer adds the three slice
partial sums of each dense2 output before it shifts.

A group's accumulators start from the lane's bias at the group's first step
and drain to the requantizer after its last step, while the next group
accumulates. Conv1's groups run in position order, so conv2's first group
(conv1 rows 0 to 2, positions 0 to 14) needs none of groups 4 to 6, whose
drains overlap it. Dense1 reads conv2's first group (k from 0 to 15) first for
the same reason. Dense2 waits for dense1's drain.

Biases are read into per-lane bias registers, two words a layer, in steps
placed once the previous layer's last group has started. One weight cycle a
window stays free for a configuration write. At 16 lanes a window takes:

====================  ======
item                  cycles
====================  ======
conv1                 63
conv2                 72
dense1                32
dense2                6
bias reads            8
dense1 drain wait     7
free weight cycle     1
total                 189
====================  ======

The target is one window per 3,200/LANES = 200 cycles. Windows don't
overlap, so the weight set and shifts change cleanly at a window boundary.
The sequencer steps through a table that ``model/schedule.py`` generates for
the chosen LANES (``rtl/susak_cls_tables.sv``). At 16 lanes the bias reads
sit at steps 0 and 1 (conv1), 58 and 59 (conv2), 105 and 106 (dense1) and 143
and 144 (dense2), each two cycles after the previous layer's last group
starts. Dense2 runs at steps 182 to 187 after the drain wait at 175 to 181,
and step 188 is the free weight cycle. A window starts at that free step, or
at the first idle cycle once the fill half is complete. A weight write is
taken in any cycle without a weight read. Conv1's dead positions 25 to 27
read zero, and lane 15 is idle in dense2.

The operand multiplexers read the window and layer buffers in the address
cycle, with registers beside the buffers (cycle 1), at the broadcast (2) and
in the lane (3). The requantizer captures a group's accumulators at cycle 6
and quantizes at 7, and the layer buffers are written at 8, which sets the
seven-cycle dense1 drain wait. A network result leaves eight cycles after
dense2's last step, and is taken by the reorder buffer at an edge with
``net_valid``, ``net_taken`` and no stall. A window's set counts as in flight
from its swap until the requantizer has taken the shift for its last group.

Weight pipeline: address register (cycle 0), SRAM (1), weight word register
at the pins (2), lane weight register (3), product register (4), accumulator
(5). The activation operands meet the weight at cycle 3. The accumulate is a
one-cycle loop.

Weight image
------------

Each set fills 91 of 128 addresses, set 0 from 0 and set 1 from 128. Within a
set at base ``B``, byte ``l`` of word ``B + a`` is:

============  ===================  =====================================
address a     layer                byte l
============  ===================  =====================================
0 to 8        conv1, tap t = a     w1[l/4][t/3][t%3]
9 to 44       conv2, u = a - 9     w2[l/2][u/9][(u%9)/3][u%3]
45 to 76      dense1, k = a - 45   d1[l][k]
77 to 82      dense2, j = a - 77   d2[l/3][6(l%3)+j] for l < 15 and
                                   6(l%3)+j < 16, else 0
83 to 90      biases               see below
============  ===================  =====================================

Bias words are ``B + 83 + 2L + h`` for layer ``L`` (0 conv1 to 3 dense2) and
half ``h``. Lane ``l`` takes its 16-bit bias from its own SRAM (``l/8``), word
half ``h = (l%8)/4``, bits ``16(l%4)`` up of that SRAM's 64 bits. The bias of
lane ``l`` is ``b1[l/4]``, ``b2[l/2]``, ``b3[l]``, and ``b4[l/3]`` in slice 0
of dense2 (zero in slices 1 and 2 and in lane 15).

Requantizer
-----------

The requantizer takes a group's 16 accumulators at once, applies the layer's
shift of the window's weight set, and writes hidden results into the layer
buffers (``a1``, ``a2``, ``h``) or the last layer's into the result packer.
The shifts are stored per weight set, so a window uses the weights and shifts
of one set, and a dense2 drain that finishes after the next window started
still uses its own set.

The last layer's shifted and rounded values are registered ahead of the clamp,
and the result word a cycle later, so a network result takes one cycle more
than a hidden one. The result word registers sit with the reorder buffer, and
with shift, round, saturation and the wire across the MAC channel in one cycle
this path missed setup by 0.386 ns at the slow corner in sign-off run 3. About
half of that path was wire buffering.

Reorder buffer and fragment port
--------------------------------

A 256x64 SRAM indexed by sequence number holds the results, with a valid bit
per slot in flip-flops. The SRAM port serves, in priority order, a network
result write, a bypass write, and a release read. Each write waits in its own
register until served, and its unit takes no new cluster meanwhile. The
release pointer reads slot after slot once valid, clears the valid bit and
sends the word through a two-entry skid to the fragment output register.

The output register loads when ``frag_valid`` is low or the ``frag_ready`` pin
is high. The release logic reads a slot only when the output register, the
skid and the reads in flight hold at most two words together, so no word is
ever dropped or repeated, whatever ``frag_ready`` does.

Stall
-----

The stall is ``frag_valid & ~frag_ready``, registered at the port. When the
output register holds a word that the receiver did not take, every pipeline
register (through its clock gate's enable), every SRAM enable, the link
readies, the scheduler and the sequencer hold in the next cycle. An empty
output never stalls, so a receiver that waits for ``frag_valid`` before it
raises ``frag_ready`` is served. The port register is copied four times to split the
fanout, each copy fed from the pins: one for the intakes, one for the bank
mux, rasterizer and packer, one for the network and one for the reorder
buffer. ``hitN_ready`` falls in the second cycle of a stall and rises in the
second cycle after it. Only the reorder SRAM's enable follows the stall on the
release side: a read already issued lands in the skid, which is what its
second entry is for. The configuration registers and the BIST mux don't
follow the stall, except that a weight write waits for the sequencer. The port-side registers (link port
registers and skids, fragment output register and skid) don't follow the
stall.

Configuration ring
------------------

The ring is a 48-bit shift register per macro from ``ring_din`` to
``ring_dout`` on ``ring_clk``. The macros of the concentrator are chained, and
``ring_load`` makes every macro take its frame as a command. A four-phase
handshake through ``sync_2ff`` carries the command into the core domain, and
read data back. Commands write absolute values, so a command repeated after a
reset does no harm. The frame and command formats are in the interface
notes.

A ``ring_load`` that arrives while the previous command is still pending is
refused, counted on the ring side and flagged in the response. Weight and
shift writes into the set in use are refused in the core and counted. The set
in use is the selected set and the set of every window from its swap to its
last requantization. A weight write takes the sequencer's free cycle at the
next window boundary, or any idle weight cycle, so it waits at most one
window or the end of a stall.

SRAM BIST port
--------------

The BIST inputs are registered at the south edge, then again beside each
SRAM, and drive the selected SRAM's own BIST pins (``bist_sel``: 0 to 3 hit
banks, 4 and 5 weights, 6 reorder, 7 none). Each SRAM's BIST clock is ``clk``.
Read data returns through the register beside the SRAM, a read-word register
after the SRAM select, and a register at the south edge. The middle stage was
added after sign-off run 3, where the upper half of ``bist_dout`` missed setup
at the slow corner by up to 0.065 ns: weight SRAM 0 lies between the other wide
SRAMs and the south-edge pins, so the selected word crossed about 0.8 mm after
the select within the same cycle as the BIST clear. While ``bist_en`` is high the functional logic is held in reset as
by ``rst_n``, so it restarts empty when BIST ends. A BIST write into a weight
SRAM sets that SRAM's tested bit, which stays set until the next weight write
into that SRAM or ``rst_n``, and the host must reload the weights.

Clocks, resets and test
-----------------------

========  =========  ==========  ==================================
clock     func       shift       source
========  =========  ==========  ==================================
clk       7.27 ns    40 ns       south pin
ring_clk  25 ns      40 ns       north pin, asynchronous to clk
========  =========  ==========  ==================================

Uncertainty is 0.22 ns for setup and 0.05 ns for hold, with 5% derates on
cells and nets. Setup and hold are timed at slow_1p08V_125C and
fast_1p32V_m40C, and power at typ_1p20V_25C. Only the ring handshake, its held
data and the reset synchronizers cross between the clocks, each bounded by one
core period.

The core reset is synchronous. ``rst_n`` is sampled by a two-stage
synchronizer on ``clk``, whose output resets every core register at the clock
edge. The core therefore enters reset at the second rising edge after ``rst_n``
falls and leaves it at the second after ``rst_n`` rises, and ``clk`` must run
meanwhile. We chose synchronous assertion because an asynchronous clear of
the registers that drive the weight SRAMs' pins could break their setup and
disturb stored weights.

============================  ============================================
reset                         effect
============================  ============================================
core (``rst_n`` or BIST)      clears intake, banks, sequence numbers, windows,
                              reorder slots, status counters and
                              configuration registers. Weight SRAM contents
                              stay, and BIST's reset keeps the tested bits.
                              ``hitN_ready`` and ``frag_valid`` are low from
                              the first cycle in reset through the first
                              cycle after it. A ring
                              command held meanwhile completes after it.
ring (``ring_rst_n``)         clears the ring shift register and both sides
                              of the handshake, dropping a pending command.
                              Core traffic goes on. ``ring_dout`` is low
                              during it.
============================  ============================================

The ring domain is reset asynchronously and released through ``reset_sync``.
``ring_rst_n`` also reaches the core through its own ``reset_sync`` on
``clk``, as a synchronous clear of the core side of the handshake. After a
ring reset the ring side raises a new request only when it sees the core side
idle. ``scan_mode`` bypasses the reset synchronizers.

Every flip-flop is a scan flop, stitched after placement into eight chains on
``clk`` and one on ``ring_clk``, with ports declared in the RTL. Clock gates
are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with their test
enable on ``scan_en``.

Clock tree
~~~~~~~~~~

Most registers sit behind a clock gate, whose subtree adds about 1 ns of
insertion at the slow corner. The SRAM clock pins hang on leaves of the
ungated register tree, so they are clocked early. We keep that as intended
skew for the read paths. In sign-off run 3 (flow report on its database) the
registers spread over 0.68 ns at the slow corner (2.31 to 2.99 ns, mean
2.66 ns), and the SRAM clock pins came 0.32 ns (weight SRAM 1) to 1.01 ns
(hit bank 1) ahead of the register mean. The read paths from the SRAMs to
their output registers then had 1.14 to 2.00 ns of setup slack, and the paths
into the SRAMs 2.10 to 3.92 ns. Balancing the SRAM pins to the register mean
would move up to 1 ns from the tighter side to the looser one, and would cost
hold buffers on the SRAM inputs. The bound we hold the tree to is that no SRAM
clock pin is later than the register mean, and that its read path keeps at
least 0.5 ns of slack. ``flow/clock_report.tcl`` reports the registers, the
port registers and each SRAM clock pin apart at every stage from the tree on.
In sign-off run 4 the SRAM clock pins came 0.41 to 1.35 ns ahead of the
register mean, and the read paths kept at least 1.22 ns, within that bound.
Its registers spread over 1.75 ns at the slow corner, because the ECO had
put copies of a tree buffer on the output of weight SRAM 1's BIST clock
gate, which then drove them with a slow edge (4.12 ns, against a mean of
2.70 ns). The ECO no longer does that (run record route-5). On the database
of release 1.0 (flow report, slow corner) the registers spread over 0.75 ns
(2.37 to 3.11 ns, mean 2.69 ns), the port registers over 0.43 ns, the SRAM
clock pins came 0.39 ns (weight SRAM 1) to 1.33 ns (hit bank 2) ahead of the
register mean, and the read paths kept at least 1.22 ns (weight SRAM 0) and
the paths into the SRAMs at least 1.26 ns, within the bound.

Release 1.0's tree was ``sg13g2_buf_16`` throughout and drew 13.1 of the
block's 19.62 mW on the bench workload (run record power-1). From release
1.1 the tree is built from ``sg13g2_buf_4`` with no wire buffers, and a tree
buffer whose clock pins see more than 0.16 ns at the slow corner takes the
next size at the tree stage, on placement estimates, and the ECO passes size
again over 0.18 ns on extracted wires. The control registers that hold their value most cycles have clock
gates of their own (review R22). At the tree stage of the first whole build
of release 1.1 (run cts-5) every SRAM clock pin came 0.15 ns (weight SRAM 1)
to 1.00 ns (hit bank 3) ahead of the register mean. On its final database (run cand-1, flow report, slow corner) the
registers spread over 1.81 ns (1.70 to 3.51 ns, mean 2.49 ns) and the port
registers over 0.97 ns, sign-off held the port registers of ``clk`` within
0.398 ns of the mean (limit 0.5 ns), the SRAM clock pins came 0.24 ns
(weight SRAM 0) to 1.16 ns (reorder SRAM) ahead of the register mean, the
read paths kept at least 0.734 ns (weight SRAM 0) and the paths into the
SRAMs at least 0.125 ns (reorder SRAM ``A_MEN``), within the bound
(``make sram-paths``).

The tree builder places its buffers without regard to the SRAMs, so a leaf
can stand on one side of an SRAM and its registers on the other, where the
route runs round the SRAM's end and gives the clock pins a slow edge. The
tree stage splits a leaf whose registers lie across an SRAM from its
buffer: a copy of the buffer, hung beside it on the net above, drives them.
Where that net already has the kit's eight loads, the registers whose route
would detour more than 200 um round the SRAM go onto a copy hung on the leaf
itself, one level lower, or the leaf's buffer moves among them where they are
all its registers; the long route then ends at a buffer's input, and the
registers see a sharp edge. The ECO passes split a leaf with a slow edge at a
register's clock pin the same way. In run antenna-2, before these rules,
four leaves of the requantizer's result clock stood below weight SRAM 1 for
20 registers above it, and 14 of their clock pins saw 313 ps at the typical
corner (limit 150 ps). In run antenna-3 the tree stage moved six such
leaves' buffers and gave three leaves copies below them, and sign-off read
111 ps at most (run record antenna-3). On antenna-3's final database (flow
report, slow corner) the SRAM clock pins came 0.45 ns (weight SRAM 1) to
1.19 ns (hit bank 2) ahead of the register mean, within the bound, but the
read paths of hit banks 0 and 1 kept only 0.308 and 0.371 ns, under it
(``make sram-paths``); their read registers stand far from the banks, and
the channel between the two banks is full. That miss is open.

Memories
--------

=========  ================================  =====  ================
use        macro                             count  size (um)
=========  ================================  =====  ================
hit banks  RM_IHPSG13_1P_256x32_c2_bm_bist   4      416.64 x 118.78
weights    RM_IHPSG13_1P_256x64_c2_bm_bist   2      784.48 x 118.78
reorder    RM_IHPSG13_1P_256x64_c2_bm_bist   1      784.48 x 118.78
=========  ================================  =====  ================

Every SRAM output goes straight into a register beside its pins, because the
read access takes 5.15 ns of the 7.27 ns period at the slow corner. ``A_DLY``
is tied to 1.

Sizing
------

Only LANES of 16 meets its schedule target among 12 to 24
(``model/schedule.py --table``):

=====  =============  =================
lanes  window cycles  3,200/LANES
=====  =============  =================
12-13  297            266.7 to 246.2
14-15  295            228.6 to 213.3
16     189            200.0
17-24  189            188.2 to 133.3
=====  =============  =================

Fewer lanes need another conv1 and conv2 group, and more lanes gain nothing
because the 16-byte weight word feeds at most 16 distinct weights a cycle and
four operand registers. At 16 lanes the first synthesis gives 27,275 cells,
the nearest of the counts that meet the target to the estimate of about
31,000.

Floorplan
---------

The data flow runs west to east. Macros take 477,496 um2. The outline is a
rectangle of 1.2:1 (width to height) at a starting utilization of 56% (cells
and macros over the core). It was derived at the RTL freeze (commit 6cff832)
from the synthesized netlist after scan replacement, 33,494 cells of
610,596 um2 (floorplan log), and has been fixed since:

- core area: (610,596 + 477,496) / 0.56 = 1,943,021 um2;
- core width: sqrt(1,943,021 x 1.2) = 1526.97 um, rounded to a multiple of
  1.44 um (the width of an sg13g2_inv_1, three sites): 1526.40 um;
- core height: 1,943,021 / 1526.40 = 1272.94 um, rounded to whole rows of
  3.78 um: 337 rows, 1273.86 um (1,944,420 um2, 56.0% utilization);
- die: the core plus margins of 10.08 um (21 sites) east and west and
  11.34 um (3 rows) north and south, 1546.56 x 1296.54 um, 2,005,177 um2.

The frozen outline is a die of 1546.56 x 1296.54 um with a core of
1526.40 x 1273.86 um at (10.08, 11.34) um. The flow settings give it as fixed
numbers, the floorplan check fails on any other outline, and the locked limits
hold the die area to it as a goal. The RTL changes made for timing closure
after the freeze keep the outline, at 56.4% utilization at the floorplan.

- West: the hit banks in two facing pairs (bank 0 mirrored under bank 1, bank
  2 mirrored under bank 3), each pair's pin channel opening onto the west edge
  with that pair's link pins, intake and port registers.
- Centre: bank mux, rasterizer, window and layer buffers.
- Centre-east: weight SRAM 0 (mirrored) below weight SRAM 1, facing each other
  across the MAC channel, lanes 0 to 7 along SRAM 0 and 8 to 15 along SRAM 1,
  the requantizer between them.
- North-east: the reorder SRAM with the result packer and fragment builder in
  its pin channel, and the fragment port on the east edge.
- North: ring and configuration registers. South: clock, reset, scan and
  BIST ports and the BIST registers.

The hit banks stand in a 120 um west strip (x = 129.60 um), each pair
centred at a quarter and three quarters of the core height with a 120 um
channel between its facing pin edges. The reorder SRAM sits flush north-east,
its pins facing south onto a 200 um channel for the result packer and
fragment builder. The weight SRAMs sit flush east below it, facing each other
across a 675 um MAC channel, with weight SRAM 0 on the south halo (placed at
y = 52.92 um and y = 846.72 um). Halos are 40 um with their rows cut, and soft
blockages 40 um deep close both mouths of every channel between facing SRAMs.
Each SRAM input other than the clocks has a slot in the rows just outside the
halo, facing the pin, fixed before global placement: the pin's driver (its
tie cell, or an ``sg13g2_buf_2`` between the pin and its net) and an
``sg13g2_antennanp``, so that the pin's net stays within some 60 um of wire
against the antenna ratio, whatever the router does.

Link N's pins sit on the west edge on Metal3, centred on bank N at a 3.36 um
pitch in bit order, then valid and ready. The fragment port sits on the east
edge on Metal3 at a 2.52 um pitch, centred on the reorder channel. The ring
pins are on the north edge on Metal2. On the south edge (Metal2) the scan and
BIST inputs lie west of the centre, ``clk`` and ``rst_n`` at the centre and
``bist_dout`` to the east.

The grid has Metal1 rails, TopMetal1 straps of 2.2 um at a 75.6 um pitch that
also carry the block pins, and Metal5 straps of 2.0 um at a 30 um pitch over
the SRAMs only. Signals route on Metal1 to Metal5. The grid uses Metal5 and TopMetal1,
with Metal5 straps across the SRAMs' Metal4 supply pins and block pins on
TopMetal1. TopMetal2 is left to the top level.

Limits
------

These are the specification's limits (``signoff/susak_cls.limits.toml``).

===================================  =========================================
item                                 limit
===================================  =========================================
clk period, func                     7.27 ns
ring_clk period, func                25 ns
both clocks, shift                   40 ns
uncertainty                          0.05 ns hold, 0.22 ns setup
hit links, in and out                2.9 ns
fragment port, in and out            3.6 ns
ring_din, ring_dout, ring_load       11 ns
BIST port, in and out                3.6 ns
scan ports, shift                    10 ns
drivers and loads                    sg13g2_buf_4, 20 fF
static IR drop                       3% per rail
signal layers                        up to Metal5
supply layers                        up to TopMetal1
window cycles x lanes                at most 3,200
planned size                         62,000 cells
===================================  =========================================

The planned size is a ceiling at twice the estimate of about 31,000 cells,
because synthesis settings alone move the cell count by half. We size against
the estimate, and the README quotes sign-off's own cell count beside it.

Unit interfaces
---------------

Every unit is clocked by ``clk`` unless noted, and takes ``rst`` (the core's
synchronous reset, active high, from ``reset_sync``), ``stall`` (a copy of
the registered stall) and ``scan_en`` (the clock gates' test enable). Units
gate their register groups through ``clock_gate`` with an enable of
``(load & ~stall) | rst``, so that reset still reaches gated registers. Each
SRAM is instantiated inside the unit that owns it, through its wrapper, and
that unit also holds the register on the SRAM's output. The owner loads that
register on every cycle while ``bist_active`` is high, so BIST reads return
through it.

====================================  =========================================================
signal (width)                        meaning
====================================  =========================================================
**intake N to bank_mux**
bank_wr_en, bank_wr_addr              intake's bank write this cycle (8-bit address)
(8), bank_wr_data (32)
bank_rd_en, bank_rd_addr              bank_mux's read of bank N this cycle; it wins, and intake
(8)                                   holds its write
cluster_done                          pulse: a descriptor was written, one more complete cluster
bank_rd_ptr (9)                       from bank_mux: the running read pointer, which intake
                                      compares with its write pointer to find free words
bank_dout_q (32)                      bank output register, in bank_mux
**bank_mux to rasterizer**
rast_valid, rast_first                a bank word for the rasterizer; ``rast_first`` marks the
rast_word (32)                        descriptor, then the hits follow
rast_seq (8), rast_link (2)
rast_ready                            rasterizer idle and fill half free
rob_head (9)                          from reorder_buffer: the release pointer; a sequence number
                                      is free while ``next_seq - rob_head`` is below 256
**bank_mux to bypass packer**
byp_valid, byp_first,                 likewise for a bypass cluster
byp_word (32), byp_seq (8),
byp_link (2), byp_ready               ``byp_ready``: packer idle with no result waiting
**rasterizer to window_buffer**
win_wr_en, win_wr_index               pixel write in the fill half (index = 8 row + column)
(6), win_wr_charge (4)
win_fill_done, win_tag                pulse: the fill half is complete, with its tag and
(24), win_seq (8)                     sequence number
win_fill_free                         from window_buffer: the fill half is empty and free
**mac_sequencer to reorder_buffer**
net_valid, net_word (64),             a network result, held until ``net_taken``
net_seq (8), net_taken
**bypass packer to reorder_buffer**
byp_res_valid,                        held until ``byp_res_taken``
byp_res_word (64),
byp_res_seq (8),
byp_res_taken
**config_regs to network**
cfg_shift (32)                        shift of set s, layer L at bits ``[16s+4L+3:16s+4L]``
cfg_set                               selected set
wgt_wr_req, wgt_wr_sram,              a weight write, held until ``wgt_wr_done`` (pulse)
wgt_wr_half, wgt_wr_addr
(8), wgt_wr_data (32),
wgt_wr_done
sets_in_flight (2)                    from the sequencer: sets of windows between swap and last
                                      requantization
cfg_threshold (16)                    link N's threshold at bits ``[4N+3:4N]``
**counters to config_regs**
count_window, count_bypass            one-cycle pulses, from reorder_buffer
count_clipped
count_malformed                       from bank_mux
count_empty (4)                       one bit per link, from intake
**bist_mux to SRAM owners**
bist_active                           registered ``bist_en``; also held into the core reset
bist_sram_N bundle                    per SRAM: en, men, wen, ren, addr (8), din (64 or 32),
                                      from a register beside that SRAM
bist_wrote_weight (2)                 pulse: a BIST write into weight SRAM 0 or 1
====================================  =========================================================
