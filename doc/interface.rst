Susak-CLS interface
===================

These notes give what is seen at the ports and registers of ``susak_cls``,
clock by clock where it matters. The data flow and the network are in the
specification (Susak-CLS specification). All core ports are sampled and driven
at the rising edge of ``clk``, and all ring ports at the rising edge of
``ring_clk``.

Ports
-----

===================  =====  =====  ===========  ========  ==========================
port                 dir    width  clock        edge      budget (func)
===================  =====  =====  ===========  ========  ==========================
hitN_valid, N=0..3   in     1      clk          west      in 2.9 ns
hitN_data            in     32     clk          west      in 2.9 ns
hitN_ready           out    1      clk          west      out 2.9 ns
frag_valid           out    1      clk          east      out 3.6 ns
frag_data            out    64     clk          east      out 3.6 ns
frag_ready           in     1      clk          east      in 3.6 ns
ring_din             in     1      ring_clk     north     in 11 ns
ring_load            in     1      ring_clk     north     in 11 ns
ring_dout            out    1      ring_clk     north     out 11 ns
ring_clk             in     1                   north
ring_rst_n           in     1      async        north
clk                  in     1                   south
rst_n                in     1      async        south
bist_en              in     1      clk          south     in 3.6 ns
bist_sel             in     3      clk          south     in 3.6 ns
bist_addr            in     8      clk          south     in 3.6 ns
bist_wen, bist_ren   in     1      clk          south     in 3.6 ns
bist_din             in     64     clk          south     in 3.6 ns
bist_dout            out    64     clk          south     out 3.6 ns
scan_en, scan_mode   in     1      static func  south     shift: in 10 ns of 40 ns
scan_in              in     9      clk, ring    south     shift: in 10 ns
scan_out             out    9      clk, ring    south     shift: out 10 ns
===================  =====  =====  ===========  ========  ==========================

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF.
``scan_en`` and ``scan_mode`` are held low in functional use. ``scan_in[8]``
and ``scan_out[8]`` belong to the ``ring_clk`` chain.

Hit links
---------

A link is an ordinary valid/ready channel. A hit is transferred at a rising
edge of ``clk`` where ``hitN_valid`` and ``hitN_ready`` are both high.
``hitN_ready`` comes from a register, so it may fall with a hit already
offered, and that hit is still taken only when ``hitN_ready`` is high at the
edge. Every transferred hit is processed. The hit word is given in the
specification.

``hitN_ready`` is low while the core is in reset, while the stall is high,
and while the link's skid or bank is full. Because it is registered, it may
still be high in the first cycle of a stall, and the hit taken then is kept.
It is still low in the first cycle after a stall, and on a link with room it
is high from the second cycle after a stall or a reset. ``hitN_ready`` and
``frag_valid`` are low from the first cycle in reset through the first cycle
after it.

Fragment port
-------------

``frag_valid``, ``frag_data`` and ``frag_ready`` form a valid/ready channel. A
word is transferred at an edge where ``frag_valid`` and ``frag_ready`` are both
high. ``frag_data`` holds while ``frag_valid`` is high and the word is not
taken. The receiver may hold ``frag_ready`` low until it sees ``frag_valid``.
Words of one link leave in the order of that link's clusters. Words of
different links leave in the scheduler's order, which depends on arrival
times.

Configuration ring
------------------

Each macro holds a 48-bit frame register. At an edge of ``ring_clk`` with
``ring_load`` low the frame shifts by one bit: ``ring_din`` enters at bit 0
and bit 47 leaves on ``ring_dout``. With ``ring_load`` high the frame does not
shift: the macro takes the frame as its command and loads the response in its
place. A host therefore sends bit 47 of the last macro's frame first, and
pulses ``ring_load`` for one cycle after ``48 x macros`` shifts.

Command frame:

=======  ===============================================
bits     field
=======  ===============================================
[47:44]  opcode
[43:42]  zero
[41]     weight SRAM (weight write)
[40]     half: 0 for bits [31:0], 1 for [63:32] of the SRAM word
[39:32]  address
[31:0]   data
=======  ===============================================

========  =========  ===========================================================
opcode    command    meaning
========  =========  ===========================================================
0         none       nothing is done, and nothing becomes pending
1         threshold  link ``address[1:0]`` stores hits of charge ``data[3:0]``
                     or more
2         shift      layer ``address[1:0]`` (0 conv1 to 3 dense2) of set
                     ``address[2]`` shifts by ``data[3:0]``; refused while the
                     set is in use
3         select     windows that start after it use set ``data[0]``
4         weight     writes ``data`` into the half of the word at ``address``
                     in the weight SRAM; ``address[7]`` is the set; refused
                     while the set is in use
5         read       reads status register ``address[3:0]``
6 to 15   unused     refused by the core and counted in register 5
========  =========  ===========================================================

Response frame, loaded at each ``ring_load``:

=======  ===============================================================
bits     field
=======  ===============================================================
[47]     busy: the previous command was still pending, so this load's
         command was not taken
[46]     refused: the last completed command was refused by the core
[45:40]  zero
[39:32]  loads refused while busy, counted on the ring side, wrapping
[31:0]   data of the last completed read
=======  ===============================================================

A command other than ``none`` is pending from the ``ring_load`` that takes it
until the ring side sees the core's acknowledge fall, a few ring cycles after
it completes. A host that finds ``busy`` set sends the command again. With one
macro on the ring a weight write can still be pending at the next load, since
it may wait one window (about 1.4 us) for a free weight cycle.

The ring side raises a request only while it sees the core side idle. The
command is held stable in a ring-domain register from the request until the
acknowledge.

- Every load that finds a command pending is counted in bits [39:32], a
  ``none`` frame too. A ring reset clears that count.
- A ``none`` frame leaves the refused bit (46) as it was. After a ring reset
  the refused bit is zero until a command completes, and a core reset leaves
  it as it was.
- The read data field keeps the last completed read across other commands.
  A ring reset clears it, but one that no rising ``clk`` edge samples clears
  it only until the next command completes.
- A stall holds a pending weight write, so it stays pending until the stall
  ends and a weight cycle is free.
- The ring side leaves reset at the second ``ring_clk`` edge after
  ``ring_rst_n`` rises, so a host shifts from the third edge on. Bits
  shifted earlier are lost.
- The refused-load count in a response already includes that load. The read
  data field holds 20 significant bits, since no status register is wider.
- Frame bits [43:42], bits [41:40] outside a weight write, and the address
  and data bits a command doesn't use are ignored.
- Commands wait while the core is in reset or BIST. A weight write that a
  core reset withdraws is checked again afterwards, and because set 0 is
  selected again by then, a write into set 0 is refused.
- In the four-phase handshake the request falls before the acknowledge only
  in a ring reset. The core then drops the command, which also covers a
  ``ring_rst_n`` pulse too short for the core-side synchronizer to sample.


Start-up sequence
-----------------

After a core reset set 0 is selected, and a write into the selected set is
refused. A host therefore loads the weights as follows, and nothing is
refused:

#. select set 1
#. the weight writes of set 0
#. the thresholds, the shifts of set 0, select set 0, then the shifts of set 1
#. the weight writes of set 1, if set 1 is used

With clusters on the links a write is also refused while a window of its set
is in flight, so the host reads bit 46 and sends a refused write again. After
a later core reset steps 1 and 3 are repeated, since weights survive it.

Status and configuration registers
----------------------------------

Read by command 5. Counters are 16 bits, wrap, and read as ``data[15:0]``.
Unused bits read zero.
Each counts when the event is written into the reorder buffer, except as
noted. A cluster counts once as clipped, whichever unit clipped it. Core
reset clears them all, and BIST's own reset keeps the tested bits.

=======  =====================================================================
address  content
=======  =====================================================================
0        network windows
1        bypass clusters
2        clipped clusters, network and bypass
3        malformed clusters, counted when the scheduler takes them
4        empty clusters, counted at intake
5        commands refused by the core
6        bit 0: weight SRAM 0 tested by BIST since its last weight write or
         ``rst_n``;
         bit 1: weight SRAM 1 likewise
7        bit 0: selected set; bits [4N+7:4N+4]: threshold of link N
8 to 15  shift of set ``(a-8)/4``, layer ``(a-8)%4``, in bits [3:0]
=======  =====================================================================

=====================  ===========
register               after reset
=====================  ===========
thresholds             0
shifts                 0
selected set           0
tested bits            0 after ``rst_n``; BIST's own reset keeps them
=====================  ===========

SRAM BIST port
--------------

While ``bist_en`` is high the functional logic is in reset, and
``bist_sel`` chooses one SRAM (0 to 3 hit banks, 4 and 5 weights, 6 reorder,
7 none). A request (``bist_wen`` or ``bist_ren`` with ``bist_addr`` and
``bist_din``) sampled at edge ``n`` reaches the SRAM at edge ``n + 2``. Read
data appears on ``bist_dout`` after edge ``n + 5`` and holds until the next
read's data. A hit bank uses ``bist_din[31:0]`` and returns its word in
``bist_dout[31:0]`` with the upper half zero. ``bist_dout`` clears one edge after
``bist_en`` is first sampled low and stays zero until the first read of the
next BIST session. ``rst_n`` clears it too. Every bit of the word is written
(no bit mask). Requests reach only the selected SRAM. A write with
``bist_ren`` also high writes through and returns the written word, and a
read with ``bist_sel`` of 7 does nothing. A request sampled together with the
first high ``bist_en`` is taken, and requests sampled with ``bist_en`` low are
ignored.

The core enters reset at the edge that first samples ``bist_en`` high, and
leaves it at the edge that first samples it low. A host waits five
cycles after its last request before it lowers ``bist_en``.

Where requests meet
-------------------

=============================================  ==============================================
case                                           outcome
=============================================  ==============================================
two hits of a cluster on one pixel             the later hit in bank order gives the charge
bank read against its link's write             the read goes first; the write waits in the
                                               skid
network write, bypass write and release read   served in that order; a waiting write holds
on the reorder SRAM                            its word
weight write against MAC reads                 takes the free cycle at the next window
                                               boundary, or an idle cycle
weight or shift write into the selected set    refused and counted; response bit 46 set
or a window's set
select while windows are in flight             windows already swapped keep their set
threshold write while hits arrive              hits that intake processes after completion
                                               use the new value; the order against hits in
                                               the same few cycles is free
``ring_load`` while a command is pending       the new command is refused, counted on the ring
                                               side, and the response shows busy
ring command during a core reset or BIST       held, and completes after the reset
ring reset with a command pending              the command is dropped; the next one runs once
core reset with traffic in flight              clusters in flight are lost; hits offered in
                                               the cycles before reset are taken or refused
                                               as ``hitN_ready`` showed
BIST entry and exit                            traffic in flight is lost as by a core reset;
                                               the core restarts empty
``frag_ready`` changing in any cycle           no word is lost or repeated
=============================================  ==============================================
