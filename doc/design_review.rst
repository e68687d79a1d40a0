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
       a weight SRAM written by BIST since its last weight write or ``rst_n``.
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

Clock gates of the control registers
------------------------------------

Release 1.0 draws 19.62 mW on the bench workload at the typical corner,
against a goal of 13.0 mW with every timing target unchanged, and most of it
is the clock network. A power analysis of the release database on the bench
activity found the bank mux and the sequencer clocking all their control
registers through one gate each, enabled by ``~stall | rst``, which is high
in almost every bench cycle. The bank mux's gate drives 165 registers
(0.92 mW of register power and about 2.0 mW in its subtree) and the
sequencer's 117 (0.68 mW and about 1.3 mW), though most of them hold their
value in most cycles.

The change gives each such group a gate of its own with an enable of
``(load & ~stall) | rst``, and the reorder buffer's release registers, ten
flip-flops on a gate of the same kind, get the same treatment. The load term is true in every cycle in which
the group's next value differs from its present one, and in a few more.
Ports, register widths, reset values and results are unchanged. A synthesis
of the new RTL has the same 5,831 flip-flops and 180 clock gates instead of
175. The duty is the share of cycles with the enable high in the workload
run.

.. list-table::
   :header-rows: 1
   :widths: 22 30 36 12

   * - gate
     - registers (flip-flops)
     - load
     - duty
   * - bank_mux ``u_pointer_gate``
     - ``read_ptr``, ``pending``, ``read_addr_q`` (76)
     - a hit to read, a bank that needs a descriptor, a ``cluster_done``, or
       ``read_addr_q`` unequal to bank 0's pointer, which it follows when
       nothing is read
     - 0.021
   * - bank_mux ``u_transfer_gate``
     - ``hits_left``, ``next_seq``, ``transfer_bank``,
       ``transfer_network``, ``last_bank`` (21)
     - a hit to read or an eligible bank
     - 0.018
   * - bank_mux ``u_sequence_gate``
     - ``s0_seq`` to ``out_seq`` (32)
     - a stage unequal to the one it loads from
     - 0.006
   * - mac_sequencer ``u_step_gate``
     - ``running``, ``step``, ``window_set`` (56, with the step table
       registers that synthesis moves behind ``step``)
     - ``running`` or ``fill_complete``
     - 0.183
   * - mac_sequencer ``u_stage_gate``
     - ``at_address`` to ``at_product``, ``lane_first`` and the capture
       registers (57)
     - ``running``, the mac bit of ``at_sram``, ``at_word``, ``at_lane`` or
       ``at_product``, or ``capture``
     - 0.183
   * - reorder_buffer ``u_release_gate`` (was ``u_control_gate``)
     - ``release_ptr``, ``head_valid`` (10)
     - ``head_valid`` or a result write
     - 0.003

The flags of the bank mux's read pipeline, its bank flags and claims, and
the sequencer's SRAM enables stay on their units' control gates (36 and 4
flip-flops). They change with most busy cycles, or with a weight write that
can come in any cycle, and each of their groups has one to four
flip-flops.

The change rests on these points:

- Stall. Each new enable ANDs its load term with ``~stall``, as the old
  gates did, so a stalled cycle still loads no control register. The load
  terms are taken from registers, directly or through a few gates, and on
  the synthesized netlist (ideal clocks, no wires, slow corner) they reach
  the gates' latches with at least 5.08 ns of setup slack. The stall now
  reaches five more gate enables, so its endpoints must be checked again at
  both corners on the next layout.
- Reorder buffer release. The transfer gate leaves out ``seq_free``, which
  subtracts ``rob_head``, to keep that path off the latch. A cluster held
  back by 256 outstanding sequence numbers stays eligible and keeps the gate
  open, so it is taken in the first cycle after the release frees a number,
  as before. The release pointer moves only with ``head_valid``, and a
  write into the slot at the release pointer sets ``head_valid`` through the
  write term.
- Sequencer drain. The stage gate's enable relies on every window ending
  with dense2's last MAC step, marked last, and then the free step. After
  ``running`` falls, the stage that still holds that step keeps the gate
  open, then ``capture`` does, until every stage holds the free step's
  fields. A schedule that ends a window otherwise needs this term checked
  again.
- Registers without a reset in release 1.0. The load terms of
  ``read_addr_q`` and the sequence number pipeline compare values instead of
  following events, so they are exact from any state. Both groups are now
  reset as well (R23).

Coverage no longer reaches the idle arm of the step counter (no swap, no
window end and not ``running``), because its gate is then closed. Branch
coverage is still 98.1%.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - failing case
     - fix
     - covered by
   * - R22
     - None found in two-state logic. We worked through a stall in each
       cycle of a take, a prefetch and a window drain, a core reset and BIST
       entry in mid-window, the first cycles after reset with ``read_addr_q``
       and the sequence stages at power-up values, a take held back by 256
       outstanding numbers and freed by one release, windows back to back,
       and a window that ends with no complete fill half.
     - None needed. Each register of a new group changes only in cycles that
       its load term covers, and a stalled cycle with ``rst`` low loads none,
       as before. The bank mux and reorder buffer groups hold this from any
       state. The transfer gate opens whenever a bank is eligible, which
       every take needs, so leaving out ``seq_free`` loses no take. The stage
       gate holds from the first reset on, because step 187 (dense2's last
       MAC step, marked last) is followed only by the free step, and step 0,
       where the counter rests after reset, has zero fields, so ``launch``
       then equals the reset value of ``at_address``. A new step table must
       keep both. Every enable is a few gates from registers, none from an
       SRAM pin or a port, and every new gate has its test enable on
       ``scan_en``. On a synthesis of the change (ideal clocks, slow corner)
       the worst load term has 5.08 ns of slack (``hits_left`` to the pointer
       gate) and the reset 4.95 ns, as on the unchanged gates. The change is
       accepted with R23 fixed.
     - ``make bench``: all eleven runs pass, 189 cycles a window.
       ``make function``: both mutant bars pass, and the only survivor is the
       earlier ``load_mac`` one. The four-state reset simulation passes on
       the RTL and on a synthesis of it, and sign-off's gate simulation of
       that synthesis passes every run from three random starts and from all
       ones. The review ran the bench, ``make function`` and the four-state
       simulation again on this RTL with the same results, but not the gate
       simulation.
       Review: the eleven runs, two seeds each, with release 1.0's RTL beside
       the change and every changed register and every port equal in every
       cycle; and a SymbiYosys proof that each changed module stays equal to
       its release copy (the bank mux and reorder buffer from any common
       state, the sequencer's step and stage logic from reset), with stall,
       reset, BIST, ``rob_head`` and the fill half free. The proof fails when
       a load term is dropped. No bench run reaches 256 outstanding numbers,
       so only the proof covers that case.
   * - R23
     - Minor. A four-state simulation (Icarus, kit cell models) of a
       synthesis of the change, with one two-hit bypass cluster on link 0
       after reset. ``read_addr_q`` and ``s0_seq`` to ``out_seq`` start
       unknown, their enables compare them and are unknown too, and a flip-flop
       clocked by an unknown edge stays unknown. The bank read address and
       then the reorder write address follow, and ``hit0_ready`` to
       ``hit3_ready`` and ``frag_valid`` are unknown from a few cycles after
       the cluster on. Release 1.0's netlist delivers the word, and so does
       the RTL of the change, where an unknown gated clock still loads the
       registers. Silicon and two-state simulation are not affected.
     - Fixed. ``read_addr_q`` and ``s0_seq`` to ``out_seq`` are reset to
       zero in their gated blocks, whose gates already open on ``rst``. The
       register state then differs from release 1.0 only during reset and in
       the first four cycles after it, while ``read_en_q`` and ``out_valid``
       are low and nothing reads these registers.
     - ``make xcheck`` now sends three clusters after reset (Susak-CLS
       verification, Four-state reset simulation). It fails on a synthesis
       without the resets (``hit0_ready`` unknown in 598 of 600 cycles, no
       fragment word), where the idle-input check before it passed, and
       passes on a synthesis with them, on the RTL and on release 1.0's
       netlists. ``make function`` passes on the RTL with the resets: the
       eleven runs at 189 cycles a window, coverage and both mutant bars,
       with the earlier ``load_mac`` survivor only.
