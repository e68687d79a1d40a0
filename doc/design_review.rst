Susak-CLS design review
=======================

The plan was read against the requirements by reviewers who had no part in
it, each hunting one kind of fault: ordinary operation, limits and mode
changes, and budgets. A second reading of the plan and the requirements found
five more cases (R11 to R15). Every finding below was worked through a concrete
case, the plan or the specification was fixed, and the last column names the
bench run or flow run that covers it. The runs are described in the
verification notes (Susak-CLS verification).

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - R1
     - With 25-bit rows and columns a bypass word needed about 70 bits, and a
       malformed 64-hit descriptor 33 bits.
     - Rows and columns are 10 bits, the tag is anchor, type and link (24
       bits), a malformed cluster is counted rather than flagged, and the hit
       word's top five bits are reserved.
     - ``clusters``: every field of both word types against the model, with
       anchors at row and column 1023 and 0.
   * - R2
     - The fragment port register followed the registered stall. With
       ``frag_ready`` at 1, 0, 0, 1, 1 the receiver saw W0, W2, W2.
     - The output register loads on the ``frag_ready`` pin, a two-entry skid
       takes the words in flight, and the release reads only with room for
       them.
     - ``ready_random``: random ``frag_ready`` with one-cycle pulses, order
       with no loss and no repeat.
   * - R3
     - ``hitN_ready`` was still high in the stall's first cycle while the
       link's input register was frozen, so the accepted hit was lost.
     - The port register and skid stay outside the stall. The stall only
       lowers ``hitN_ready`` and freezes the bank write.
     - ``links_full``: four links at full rate, stalls starting in every
       phase.
   * - R4
     - With windows back to back the sequencer had no idle weight cycle, and
       the next ``ring_load`` overwrote the held command.
     - One weight cycle a window stays free, every response frame carries a
       busy bit, and a load during a pending command is refused and counted.
     - ``weights_live`` (each write lands within one window) and
       ``ring_refuse`` (early load refused and counted).
   * - R5
     - A weight write held by a stall, a ring reset, then a select: the old
       write's acknowledge was taken for the select, which never ran.
     - ``ring_rst_n`` clears the core side of the handshake through its own
       synchronizer, and the ring side raises a request only when the core
       side is idle.
     - ``reset_ring``: exactly that sequence, the select runs once and the
       write is dropped.
   * - R6
     - After BIST, valid reorder slots released march patterns and a bank
       descriptor gave a made-up hit count.
     - ``bist_en`` holds the functional logic in reset, and a tested bit shows
       a weight SRAM written by BIST since its last weight write.
     - ``bist``: traffic before and after BIST of each SRAM, no stale word,
       tested bits.
   * - R7
     - Overlapping dense2 with the next conv1 needed a fifth bias read, and
       int8 biases can't hold typical values at accumulator scale.
     - Windows don't overlap, and biases are 16-bit, two words a layer.
     - ``workload`` and ``corners``: nonzero biases in every layer, bit-exact
       against the model.
   * - R8
     - With byte l fixed to lane l the schedule met 3,200/LANES only at 16
       lanes.
     - Per-lane tables generated for the chosen LANES, conv1's eleven dead
       positions skipped (189 cycles at 16 lanes), and a lane count chosen
       only when its schedule meets the target.
     - The specification's goal on window cycles times lanes, from
       ``workload``, and the schedule table of the sizing record.
   * - R11
     - After reset the receiver waits for ``frag_valid`` before it raises
       ``frag_ready``. A stall taken from the ready pin alone froze the
       macro, so no word could ever reach the output.
     - The stall is ``frag_valid & ~frag_ready``, registered, so an empty
       output never stalls.
     - ``valid_wait``: a receiver that raises ready only after valid.
   * - R12
     - Shifts existed once. During a live change of weight set, windows
       combined one set's weights with the other set's shifts for several
       windows.
     - Shifts are stored per set with the same refusal rule as weights, and
       the window's set travels with it to the requantizer.
     - ``weights_live``: two sets with different shifts, switched in
       mid-traffic.
   * - R13
     - An asynchronous ``rst_n`` just before an edge cleared the registers on
       the weight SRAM pins while the SRAM sampled them, which can disturb
       weights that must survive reset. ``ring_rst_n`` likewise cleared the
       core side of the handshake between edges.
     - The core reset is asserted synchronously through a two-stage
       synchronizer. The ring reset reaches the core as a synchronous clear.
     - ``reset_core`` and ``reset_ring`` check the behaviour, and
       ``reset_ring`` also a ring reset with a weight write held. The core has
       no asynchronously reset register, and the sign-off crossings check
       passes on the routed design (signoff-1).
   * - R14
     - Cutting clusters at 64 hits dropped rows 6 and 7 of an 8x10 cluster
       sent row by row, which belong inside the window.
     - Intake skips hits 8 or more rows or columns beyond the running minimum
       and caps a cluster at 127 stored hits, and the rasterizer clips against
       the final anchor.
     - ``clusters``: the 8x10 cluster of 80 hits and an over-size cluster.
   * - R15
     - No unit applied the charge thresholds, and dropping a hit in intake or
       in the rasterizer gave different anchors and windows.
     - Intake drops hits below the link's threshold before the anchor and
       count, marks on dropped hits still frame the cluster, and a cluster
       with no stored hit is dropped and counted as empty.
     - ``clusters``: link 0 at threshold 4 with a lone low hit in the lowest
       column, and an empty cluster.

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - R9
     - The stall path reaches clock gates in the south-west corner, up to
       2.2 mm away, not 1.4 mm.
     - Plan corrected. The stall register may be copied to split the fanout.
     - The run table's stall endpoint slack at both corners.
   * - R10
     - The channel between the hit banks and the weight SRAMs is about 124 um
       and must hold the bank mux, rasterizer and buffers.
     - The floorplan gives it its width from the synthesized area.
     - The first placement's density and congestion maps.

Result and BIST read stages
---------------------------

A later change registers the last layer's shift and round ahead of the clamp
and loads the result word a cycle later, adds a read-word register to the
BIST read path, and drops the storage of window row 7. A network result now
leaves eight cycles after dense2's last step, and BIST read data after edge
``n + 5``. We worked each case below through the RTL cycle by cycle, counting
cycles from dense2's last step in the address register (cycle 0). None of them
fails, so no row has a severity and none asks for a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - R16
     - None found. A stall in cycle 6 (slice sums held), 7 (rounded values
       and ``result_pending`` held) or 8 (``net_valid`` held against the
       reorder buffer's stall copy), and in two of them in a row.
     - None needed. Every new register either loads through a gate with
       ``~stall`` or holds under ``!stall``, and its inputs are frozen too,
       so the word loads once at the first free edge and is written once.
     - Review only. No port sequence we found stalls the network in cycles 6
       to 8: the release is in order, so the port is empty once the result is
       the oldest outstanding, and older words drain early in the window. A
       copy whose ``result_pending`` ignores the stall passes all eleven runs.
   * - R17
     - None found. A bypass result of a later sequence number written before
       the network word, and the release pointer reaching the network slot
       first.
     - None needed. The bypass writes its own slot, the release waits on the
       slot's valid bit, and the network write at the release pointer sets
       it. The slot stays outstanding until released, so its number is not
       taken again. No rule or bench check counts the seven cycles.
     - ``links_full``, ``valid_wait``, ``reset_core`` and ``bist`` on
       ``mixed``, which uses every reorder slot. ``workload`` still measures
       189 cycles a window.
   * - R18
     - None found. Windows back to back, with the next swap at the free step
       that loads the tag, and a stall in that cycle.
     - None needed. The tag register samples the old window's tag at the
       edge at which the swap loads the new one, both gates hold together
       under a stall, and the next load is 189 cycles later.
     - ``workload`` and ``ready_random``: the tag of every network word
       against the model.
   * - R19
     - None found. A core reset or BIST entry while ``result_pending`` or
       ``read_word_q`` holds data, and an access in the first cycle after
       each reset.
     - None needed. The reset clears ``result_pending`` and ``net_valid``,
       so the result is lost with the other clusters in flight.
       ``bist_dout`` takes ``read_word_q`` only one cycle after a read of
       the current session has loaded it.
     - ``reset_core`` and ``bist`` (hit in the first cycle after reset, no
       stale word), and the four-state reset simulation of the RTL.
   * - R20
     - None found. A BIST read at edge ``n`` with ``bist_en`` first sampled
       low at edge ``n + 5``. With the earlier four-cycle wait the word would
       be cleared instead.
     - None needed. The data reaches ``bist_dout`` at edge ``n + 5`` while
       ``bist_active`` is still high, and clears at the next edge.
     - ``bist``: a read of the reorder SRAM five cycles before ``bist_en``
       falls, and ``bist_dout`` zero from the second edge with it low.
   * - R21
     - None found. A hit in window row 7, which is inside the window and not
       clipped.
     - None needed. Conv1 reads rows 0 to 6 (pixel 54 is the highest
       operand source), so row 7 needs no storage.
     - ``clusters`` (a full window and the 8x10 cluster) and ``corners``
       (windows full of charge 15) against the model.
