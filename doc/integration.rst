Susak-CLS integration notes
===========================

``susak_cls`` is one flat IHP SG13G2 macro that takes pixel-hit clusters from
four link decoders and sends one 64-bit result word per cluster to its
fragment port. The concentrator carries four instances per die, one per group
of four sensor modules. These notes give the top level what it needs to place,
power, clock, constrain and test those instances. Ports and registers are
specified in the interface notes (Susak-CLS interface), and the design in the
specification (Susak-CLS specification).

The committed views are those of run antenna-3 (run record antenna-3),
written by ``make views`` from its final database. It keeps the outline, the
pins and the function of releases 1.0 and 1.1, and adds a slot beside each
SRAM input with the input's driver and a diode, and clock leaves split where
an SRAM stood between a leaf and its registers; these change the timing
models, the insertion delays and the abstract's antenna figures. Every
figure in these notes comes from that database unless a release or another
run is named. Its ``make signoff`` ran the scan shift simulation, the reset
simulation, the views check, the strict antenna check and the sign-off
command on it, and all of them passed. A clean rebuild gave the same final
database byte for byte and the same views. The release run was not made on
it; release 1.1 (commit 05b52a7) remains the last release, with its own
views.

Hand-off views
--------------

Every view is written from the final database by ``make views``. Each timing
model is written in an OpenROAD session that loads only its own corner.

=================  ======================================  =========
view               file under ``build/susak_cls/views/``   committed
=================  ======================================  =========
layout             ``../final/susak_cls.gds``              no
abstract           ``susak_cls.lef``                       yes
netlist, scan      ``susak_cls.v``                         no
parasitics         ``susak_cls_CORNER.spef``               no
constraints        ``susak_cls_MODE.sdc``                  no
timing models      ``susak_cls_CORNER.lib``                yes
clock insertion    ``susak_cls_CORNER.insertion``          yes
pin order          ``susak_cls.pins``                      yes
=================  ======================================  =========

CORNER is ``slow``, ``typical`` or ``fast``, and MODE is ``func`` or
``shift``. The committed copies are in ``views/``.

The SDC views are the block's own mode constraints as read on the final
database, with each port delay tied to its reference register
(``-reference_pin``). They serve flat timing of the top with the block's
netlist and SPEF.

Outline and pins
----------------

The outline has been fixed since the RTL freeze. The die is 1546.56 x
1296.54 um, with the origin at its lower left corner. The block's own cells
keep 10.08 um from the east and west edges and 11.34 um from the north and
south edges.

Every signal pin is a 0.2 um wide, 1.0 um deep rectangle on the die edge.
Positions are pin centres in um along the edge, from the committed pin order
file, which has not changed since release 1.0.

=====  ======  ============================================  ==================  =====
edge   layer   pins, in order along the edge                 span (um)           pitch
=====  ======  ============================================  ==================  =====
west   Metal3  ``hit0_data[0..31]``, ``hit0_valid``,         y 154.98 to 265.86  3.36
               ``hit0_ready``
west   Metal3  link 1, same order                            y 393.12 to 504.00  3.36
west   Metal3  link 2, same order                            y 790.02 to 900.90  3.36
west   Metal3  link 3, same order                            y 1031.94 to        3.36
                                                             1142.82
east   Metal3  ``frag_data[0..63]``, ``frag_valid``,         y 982.80 to         2.52
               ``frag_ready``                                1146.60
north  Metal2  ``ring_clk``, ``ring_rst_n``, ``ring_din``,   x 639.36 to 658.56  4.80
               ``ring_load``, ``ring_dout``
south  Metal2  ``scan_en``, ``scan_mode``,                   x 491.04 to 960.48  2.88
               ``scan_in[0..8]``, ``scan_out[0..8]``,
               ``bist_en``, ``bist_sel``, ``bist_addr``,
               ``bist_wen``, ``bist_ren``,
               ``bist_din[0..63]``, ``clk``, ``rst_n``,
               ``bist_dout[0..63]``
=====  ======  ============================================  ==================  =====

The LEF abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole
block and leaves TopMetal2 free. ``clk`` and ``ring_clk`` are marked as clock
pins. The clock pins load the top with 0.113 pF (``clk``) and 0.109 pF
(``ring_clk``) at the slow corner (the slow timing model). Each pin drives
the root buffer of its tree (``sg13g2_buf_8`` for ``clk``, ``sg13g2_buf_4``
for ``ring_clk``), the first ``sg13g2_buf_4`` of a delay chain and a diode,
over the wire from the south or north edge.

Bits 31 to 27 of each ``hitN_data`` are reserved and not read inside the
block. The top must still drive them, because the pins have no gate behind
them.

Power
-----

The block's supply pins are its TopMetal1 straps, each 2.2 um wide and the
full height of the die:

====  =====  ================================
net   count  strap centres (x, um)
====  =====  ================================
VDD   20     61.48 + 75.6 n, n = 0 to 19
VSS   21     23.68 + 75.6 n, n = 0 to 20
====  =====  ================================

The top joins them from TopMetal2. We expect a horizontal TopMetal2 grid over
the die, joined to the block's straps by ``add_pdn_connect`` (TopVia2) in a
macro grid, with no TopMetal1 of the top's own over the block. TopMetal2 is
left entirely to the top.

Static IR drop is limited to 3% per rail over the whole chip, and the drops
of the two levels add. In the recorded sign-off run of antenna-3 the
block's own drop was 0.080% on VDD (0.95 mV) and 0.071% on VSS (0.85 mV),
with ideal supplies on its TopMetal1 straps. The top's grid may therefore
drop at most 2.920% on VDD and 2.929% on VSS from its bumps to the straps of
each instance. The block drew 9.12 mW on the bench workload at the typical
corner in the same run (release 1.1: 9.38 mW, release 1.0: 19.62 mW), so
four instances draw about 36.5 mW.

Clocks
------

``clk`` runs at 137.5 MHz (7.27 ns) and ``ring_clk`` at 40 MHz (25 ns),
asynchronous to ``clk``. In scan shift both run at 25 MHz (40 ns). Only the
ring handshake, its held data and the reset synchronizers cross between the
two clocks inside the block, so the top needs no relation between them.
The four instances may share one ``ring_clk`` and one ``clk`` tree.

The port budgets count from the clock edge at the block's reference register
(the register nearest the mean arrival), not from the clock pin. The top's
tree must therefore deliver each clock to the macro pin one insertion delay
ahead of its own registers that talk to the block. Insertion delays are from
an ideal edge at the pin, early and late with the 5% derates, from ``make
views`` (the committed ``.insertion`` files). Against release 1.1's views,
the reference register of ``clk`` is reached up to 0.14 ns earlier (slow
corner) and that of ``ring_clk`` up to 0.06 ns later, so a top balanced to
release 1.1 must be balanced again:

=========  =======  ==================  ==================
clock      corner   reference (ns)      register mean (ns)
=========  =======  ==================  ==================
clk        slow     1.918 to 2.120      2.119
clk        typical  1.293 to 1.429      1.314
clk        fast     0.860 to 0.951      0.855
ring_clk   slow     0.952 to 1.052      0.975
ring_clk   typical  0.608 to 0.673      0.619
ring_clk   fast     0.409 to 0.452      0.416
=========  =======  ==================  ==================

The reference register of ``clk`` is
``u_mac_sequencer.g_lane[1].u_lane.operand[0]`` at the slow corner,
``u_bist_mux.g_sram[4].addr[0]`` at the typical corner and
``u_mac_sequencer.u_layers.g_a2_group[1].g_a2_entry[16].g_a2_written.a2_value[0]``
at the fast corner; that of ``ring_clk`` is ``u_config_ring.cmd_word[10]``.

The timing models also carry the earliest and latest clock pin of the block
(``min_clock_tree_path`` and ``max_clock_tree_path``). The early end of
``clk`` is the SRAM clock pins, which are kept ahead of the registers on
purpose (Susak-CLS specification, Clock tree). The registers of ``clk``
reach their clock 1.79 to 3.13 ns after the pin at the slow corner with
derates, and its port registers 1.97 to 3.01 ns (flow report; release 1.1:
1.70 to 3.51 and 1.94 to 2.91 ns). Sign-off held the port registers of
``clk`` within 0.478 ns of the mean (limit 0.5 ns) and those of ``ring_clk``
within 0.068 ns at the slow corner.

A slower edge at the pin than an ideal one adds to these figures. With the
edge of ``sg13g2_buf_4`` (0.24 ns at the slow corner) the reference register
of ``clk`` is reached 0.08 ns later on the early path and 0.09 ns later on the
late path, and 0.02 ns later at the fast corner (``make views-check``). The top's tree should drive the clock pins with a sharp
edge and count that delay in its balance.

Resets and start-up
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - what it does alone
   * - ``rst_n``
     - Sampled by a two-stage synchronizer on ``clk``. Clears intake, banks,
       sequence numbers, windows, reorder slots, status counters and
       configuration registers. Weight SRAM contents stay. The BIST tested
       bits are cleared. A ring command held meanwhile completes after it.
   * - ``ring_rst_n``
     - Asserted at once and released through a synchronizer on ``ring_clk``.
       Clears the ring shift register and both sides of the handshake, and
       drops a pending command. Core traffic goes on, and ``ring_dout`` is low
       during it.

The core reset is synchronous. The core enters reset at the second rising
edge of ``clk`` after ``rst_n`` falls and leaves it at the second after it
rises, so ``clk`` must run while ``rst_n`` is low. ``hitN_ready`` and
``frag_valid`` are low from the first cycle in reset through the first cycle
after it. The ring side leaves reset at the second ``ring_clk`` edge after
``ring_rst_n`` rises, and a host shifts from the third edge on. ``bist_en``
high holds the core in reset as ``rst_n`` does.

After a core reset weight set 0 is selected, and a write into the selected
set is refused. The host therefore loads an instance in this order, and
nothing is refused:

#. select set 1
#. the weight writes of set 0
#. the thresholds, the shifts of set 0, select set 0, then the shifts of set 1
#. the weight writes of set 1, if set 1 is used

With clusters on the links a write is also refused while a window of its set
is in flight, so the host reads response bit 46 and sends a refused write
again. After a later core reset steps 1 and 3 are repeated, since the weights
survive it.

Port budgets
------------

The top must meet these budgets at each edge in functional mode. Every input
may change from 0 ns after the reference edge (``-min 0``) and must be stable
by the budget. Every output may change from 0 ns after the reference edge and
is stable by the period less the budget, which leaves the budget to the top.
The block was timed with ``sg13g2_buf_4`` on every input, 20 fF on every
output, 0.22 ns setup and 0.05 ns hold uncertainty and 5% derates. The last
two columns are the block's own slack at its ports (``make views-check`` in
the ``make signoff`` of antenna-3, the block's session with
its own SPEF), worst setup at the slow corner and worst hold at the fast
corner.

=====  ====================================  =========  =========  ========
edge   ports                                 budget     setup      hold
                                             (ns)       slow (ns)  fast (ns)
=====  ====================================  =========  =========  ========
west   ``hitN_valid``, ``hitN_data`` in      2.9        +1.899     +0.213
west   ``hitN_ready`` out                    2.9        +0.391     +0.244
east   ``frag_ready`` in                     3.6        +0.598     +0.194
east   ``frag_valid``, ``frag_data`` out     3.6        +0.082     +0.194
north  ``ring_din``, ``ring_load`` in        11         +10.461    +0.278
north  ``ring_dout`` out                     11         +12.188    +0.448
south  BIST inputs                           3.6        +1.460     +0.161
south  ``bist_dout`` out                     3.6        +1.867     +0.153
=====  ====================================  =========  =========  ========

``rst_n`` and ``ring_rst_n`` are asynchronous and bounded to one core period.
``scan_en`` and ``scan_mode`` are held low in functional use.

Timing models
-------------

``write_timing_model`` leaves the block's 5% derates out of its arcs, and its
input arcs are single values. We checked the models against the block with a
test top (``tests/cases/views/``) that wires every port of one instance to its
own ports, timed once in OpenSTA on the Liberty and once in OpenROAD on the
LEF and the Liberty, with the block's own clocks, drivers, loads and port
delays. ``make views-check`` compares its port slack, moved by the insertion
delay above, with the block's own figures at the slow and fast corners. In
the ``make views-check`` of antenna-3 both tools gave the
same figures, and all 68 compared figures were within their tolerance:

- outputs agree within 0.027 ns at the slow corner and 0.007 ns at the fast
  corner, setup and hold
- inputs read better on the model than in the block, by 0.05 to 0.22 ns at
  the slow corner and 0.03 to 0.08 ns at the fast corner, which is the
  derate that the model leaves out
- ``hitN_ready`` hold reads 1.86 ns (slow) and 0.72 ns (fast) better on the
  model, because the model has one arc per output, the latest, and the
  earliest path to ``hitN_ready`` is much shorter

The largest input difference is setup at ``frag_ready`` at the slow corner,
0.216 ns against the check's tolerance of 0.222 ns. The top must therefore
keep 0.22 ns at the slow corner and 0.08 ns at the fast corner beyond what the
models show at the block's inputs, and take the hold figure of ``hitN_ready``
from the table above, or time the instances flat with the netlist, the SDC and
the SPEF views. The block's internal derates are in neither the Liberty nor
the insertion table, so the top applies its own derates to the model's arcs as
to any cell.

Ring chaining
-------------

The four instances form one configuration ring. ``ring_dout`` of each
instance drives ``ring_din`` of the next, and ``ring_clk``, ``ring_load``
and ``ring_rst_n`` go to all four. A host sends bit 47 of the last instance's
frame first and pulses ``ring_load`` for one cycle after 192 shifts (48 per
instance). Every instance then takes its frame as a command and loads its
response in its place.

The port budgets alone don't compose along the chain, since each lets an
instance use 14 ns of the period. The block itself uses far less.
``ring_dout`` settles 1.59 ns after the reference edge at the slow corner,
and the ring inputs are needed by 21.46 ns. Hold is the tighter side. At the
fast corner ``ring_dout`` changes no earlier than 0.50 ns after the
reference edge, and the ring inputs may change from 0.28 ns before it. The
``ring_clk`` of an instance may therefore reach its reference register up to
about 0.78 ns, plus the wire delay, after that of the instance that feeds
it. These figures follow from the port slack of ``make views-check`` in the
``make signoff`` of antenna-3 (release 1.1: 1.27, 20.79, 0.43, 0.23 and
0.65 ns).

Scan and test
-------------

Every flip-flop is a scan flop. Each instance has eight chains on ``clk``
(``scan_in[0..7]`` to ``scan_out[0..7]``, 712 or 713 flops each) and one on
``ring_clk`` (``scan_in[8]`` to ``scan_out[8]``, 130 flops), 5,831 in all.
``make scan-sim`` in the ``make signoff`` of antenna-3 flushed all nine
chains on its netlist.

- ``scan_mode`` is held high for the whole test. It bypasses both reset
  synchronizers, so the tester drives ``rst_n`` and ``ring_rst_n`` directly.
- ``scan_en`` is high while the chains shift and low in capture cycles. It
  is also the test enable of every clock gate.
- In shift mode both clocks run at 40 ns, and the scan ports have 10 ns in
  and out. Chain 8 shifts on ``ring_clk``, so the tester runs ``ring_clk``
  during the shift as well.
- In functional use ``scan_mode`` and ``scan_en`` are held low. ``scan_out``
  is not sampled then, and ``scan_out[8]`` changes with ``ring_clk``.

The top may join the chains of the four instances end to end or bring them
out in parallel. A chain that crosses from one instance to another needs the
same clock on both ends, so chain 8 joins only other ``ring_clk`` chains, and
the top's own hold check must cover each such hop.

Sign-off met hold in shift mode with the tester's inputs changing at the
reference edge (``-min 0``); in antenna-3 the worst shift-mode hold slack
over all endpoints was +0.043 ns at the fast corner. The table below is from
release 1.1's first build (run cand-1) and was not made again for antenna-3:
the shift-mode hold slack of each scan input at the fast corner, where it is
least, was:

=================  =========  ====================================================
input              slack, ns  first register
=================  =========  ====================================================
``scan_in[5]``     0.106      ``u_reorder_buffer.skid1_word[44]``
``scan_in[1]``     0.112      ``u_mac_sequencer.at_word[5]``
``scan_in[8]``     0.139      ``u_config_ring.cmd_word[33]``
``scan_in[2]``     0.215      ``g_link[2].u_intake.descriptor_ptr[6]``
``scan_in[0]``     0.217      ``g_link[0].u_intake.port_word[4]``
``scan_in[7]``     0.228      ``u_mac_sequencer.g_lane[4].u_lane.accumulator[20]``
``scan_in[6]``     0.246      ``u_mac_sequencer.u_requantizer.slice_sum[62]``
``scan_in[3]``     0.275      ``u_reorder_buffer.g_valid[14].bits[12]``
``scan_in[4]``     0.325      ``u_mac_sequencer.u_window.stored[8]``
=================  =========  ====================================================

At the typical corner the tightest is ``scan_in[1]`` at 0.198 ns, and at the
slow corner ``scan_in[1]`` at 0.352 ns. ``scan_in[8]`` is timed against
``ring_clk``, the others against ``clk``. In release 1.0 the tightest was
``scan_in[4]`` at 0.111 ns. The worst hold slack of either mode in release
1.1 is +0.033 ns, between registers.

SRAM BIST port
--------------

While ``bist_en`` is high the functional logic is in reset and ``bist_sel``
selects one SRAM (0 to 3 hit banks, 4 and 5 weights, 6 reorder, 7 none). A
request sampled at edge n reaches the SRAM at edge n + 2, and read data
appears on ``bist_dout`` after edge n + 5, so a host waits five cycles after
its last request before it lowers ``bist_en``. A BIST write into a weight SRAM
sets that SRAM's tested bit, and the host must load the weights again
afterwards. The four instances can share the BIST inputs and be tested
together. Their ``bist_dout`` ports are separate.

Physical integration
--------------------

- Fill and density: the block's GDS holds filler cells but no metal or
  active fill, and sign-off's DRC did not check density. The top fills the
  whole die, over the instances too, and checks density on the merged GDS.
- Antennas: the LEF abstract gives each signal pin the gate and diffusion
  areas that its net reaches inside the block (``ANTENNAGATEAREA`` under
  ``ANTENNAMODEL OXIDE1`` and ``ANTENNADIFFAREA``, summed from the kit's
  cell and SRAM LEFs) and the block's metal on the pin's layer that joins
  the pin on that layer (``ANTENNAPARTIALMETALAREA``), in um2. The top's
  antenna check adds its own wire to these figures.

  ==============================  =====  ===========================================
  pins                            count  figures
  ==============================  =====  ===========================================
  inputs with a diode             208    gate of the port buffer, 2.0154 um2
                                         diffusion of one ``sg13g2_antennanp``
  reserved hit bits               20     pin metal only
  outputs                         143    diffusion of the driving cell
  ==============================  =====  ===========================================

  The flow puts its input diodes on the pin's net before the repair stages,
  and again in its fix stage on any input net that a repair split from its
  diode. In releases 1.0 and 1.0.1 ``ring_load`` and ``ring_rst_n`` had no
  diode and needed one from the top; from release 1.1 every input has its
  own. The top protects its own gates that a block output drives, since the block's drivers are the only
  diffusion there. The abstract gives no cut areas and no side areas. Its
  metal areas count the block's wire on the pin's layer only, since the top's
  wire meets the pin on that layer. The top checks the merged GDS with the
  kit's antenna deck.
- Keep-out: the top routes nothing on Metal1 to Metal5 or TopMetal1 over an
  instance. Its cells need no halo for the block's own rules, but each pin
  edge needs room for the top's pin wires, buffers and diodes. Instances
  should not abut at an edge that carries pins.
- The SRAMs inside the block are the kit's macros, whose GDS the top merges
  as the block did.

Not checked at the block
------------------------

- Density and the layers' fill rules, since fill belongs to the top.
- Antennas of nets that cross the block's edge, since only the top has their
  wires. The abstract gives the top the block's side of each such net.
- IR drop from the bumps, since the block's analysis fed ideal supplies at its
  TopMetal1 straps.
- Timing between instances and the top's own logic, which needs the top's
  tree. The views check covers the models against the block only.
- Hold at ``hitN_ready`` on the timing models, which the models can't
  represent.
