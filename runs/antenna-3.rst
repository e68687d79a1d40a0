Run antenna-3: the SRAM pin slots signed off
=============================================

Run antenna-2 (run record antenna-1) gave the layout with the SRAM pin slots
a clean strict antenna check and passing slack and electrical checks, but
sign-off failed the clock-pin slew limit on 14 registers behind clock leaves
on the far side of weight SRAM 1. This record covers the three flow changes
that followed, the whole build that carries them (run antenna-3), its
recorded sign-off run, the strict antenna check on its GDS and the clean
rebuild that repeated it. None of it is a release.

Clock leaves across an SRAM (commit f6c9ed4)
--------------------------------------------

The requantizer's result clock (50 registers behind its clock gate, below
weight SRAM 1) has eight leaves under one buffer. The tree builder placed
four of them below the SRAM for 20 registers above it, at y = 1,009 to
1,024 um, in the channel under the reorder SRAM; the route from each leaf
ran round the SRAM's left end, some 935 um of detour (the SRAM reaches the
core's right edge). The tree stage's split would have hung a copy of each
leaf's buffer beside it, but the net above already had the kit's eight
loads, so it left them whole, and so did the ECO passes.

The tree stage now treats such a leaf in two further ways when the net
above is full: the registers whose route would detour more than 200 um
round an SRAM go onto a copy of the buffer hung on the leaf itself, one level
lower, placed among them; and where they are all the leaf's registers, the
leaf's buffer moves among them instead. The long route then ends at a
buffer's input, and the registers see that buffer's edge. Every split of the
earlier rule stays as it was. On antenna-2's scan database, and again in
antenna-3's own tree stage, this moved six leaf buffers (two of the
requantizer's, three of link 0's state clock, one of hit bank 2's read
clock) and gave three leaves copies below them (one each for two of the
requantizer's, two for one of the step clock's); every split of the earlier
rule was made as before.

The ECO passes' clock-slew repair falls back the same way (commits f6c9ed4
and 358d0ae): a largest-size leaf buffer whose routed net still gives a
register's clock pin over 0.18 ns at the slow corner keeps its nearer loads,
and a copy, hung beside it where the net above has room and below it where
that net is full or is driven by a clock gate or the port, takes the loads
whose route detours more than 200 um round an SRAM, or else the farther
half. A slow edge at a buffer's input alone no longer calls for a split.
On antenna-2's first ECO pass database, a trial pass 2 (four threads, not
kept) split the requantizer's two slow leaves below their buffers; the half
rule left one of the five registers across the SRAM on the slow leaf, which
the detour rule moves too.

A read path round bank SRAM 0 (commit dbcbce7)
----------------------------------------------

After the fix stage of the first antenna-3 build, setup missed by
0.387 ns at the slow corner on one endpoint, bank SRAM 0's ``A_DOUT[16]``
into its register ``dout_q[16]``. Bank SRAM 0's pins face bank SRAM 1 across
a channel that the pin slots fill, and the register stands above bank SRAM
1. After ECO pass 3 the path went through five buffers, two of them
repair buffers (``wire17713``, ``wire17489``) that the legalizer had put
below bank SRAM 0, on its far side: from the pin round the SRAM to the
first, back to the read buffer at the channel's right end, round the SRAM
again to the second, back to the channel and up to the register, 2.12 ns
from the SRAM's output (-0.556 ns). Pass 4 added another
read buffer (-0.776 ns), and the fix stage's own rule, a buffer where the
slowest stage drives a long net, took it to -0.387 ns in two rounds with two
more buffers below the SRAM: eight buffers, 2.03 ns from the SRAM's output.

The fix stage now takes out, on the worst path of each setup miss, a row of
buffers in series (each with one load on either side, antenna cells aside,
none on an SRAM pin's net and none a pin slot's cell) whose route from the
row's driver through each buffer to the row's end is more than 200 um
longer than the driver's direct route to the end, each leg counting its
detour round an SRAM; the antenna cells on the row's nets come out with it,
and the stage's antenna round sees to the new net. Rerun on the first
build's last ECO pass database, its first round removed five buffers (a
route of 2,580 um against 518 um direct) and two antenna cells, and pass
4's read buffer now drives the register directly; the second round found no
miss. Its antenna rounds added no diode.

The build
---------

Antenna-3 is the whole build of commit f6c9ed4 from an empty build folder
(``make views congestion NUM_THREADS=8``, 1 h 57 min beside other runs),
with the ECO passes' change of commit 358d0ae in place before its ECO stage
began, and its fix stage, finish and views run again with commit dbcbce7's
fix stage (15 minutes). No file that an earlier stage reads differs between
those commits.

The clean rebuild: a checkout started from an empty build folder at commit
358d0ae and given commit dbcbce7's fix stage before its fix stage began,
eight threads (2 h 04 min, beside other runs), gave the same tree, route,
ECO and final databases byte for byte, the same DEF and the same views.
The two GDS files have the same length and differ only in 1,036 bytes at
the offsets of the library's and the cells' time stamps.

=============================  ==========================  ====================
stage, slow corner (flow)      antenna-3                   antenna-2
=============================  ==========================  ====================
tree, setup                    -0.153 ns (``frag_valid``,  -0.003 ns
                               its budget counted from
                               another register near the
                               mean arrival)
global route, setup, TNS       -0.393, -1.020 ns           -0.175, -0.246 ns
                                                           (antenna-1's route)
global route, hold (fast)      -0.160 ns                   -0.045 ns
ECO pass 3, setup              -0.556 ns (bank SRAM 0)     +0.025 ns
fix stage, setup               +0.081 ns                   +0.067 ns
fix stage, hold (fast)         +0.043 ns                   +0.036 ns
=============================  ==========================  ====================

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_FLAGS=--record`` on antenna-3's final
database, with its views copied into ``views/`` (31 minutes): the scan
shift simulation (9 chains), the reset check, the views check (68 figures
within tolerance, 371 pins with their antenna figures) and the strict
antenna check passed, and the sign-off command gave SIGNOFF PASS, 29 checks
passed, lock, frozen, levels and faults not applicable, and record not
compared since the run wrote it (``runs/signoff.csv``).

=============================  ==========================  ====================
figure (sign-off)              antenna-3                   release 1.1
=============================  ==========================  ====================
setup, slow corner             +0.081 ns                   +0.055 ns
hold, fast corner              +0.043 ns                   +0.033 ns
clock-pin slew, typical        111 ps (limit 150)          130 ps
``clk`` port registers from    0.478 ns (limit 0.5),       0.398 ns
the mean, slow corner          ``g_link[3].u_intake``
                               ``.port_word[9]``
static IR drop, VDD and VSS    0.080%, 0.071%              0.075%, 0.084%
power, bench workload          9.118 mW                    9.384 mW
standard cell area             744,436 um2                 737,209 um2
wire length                    2,762,853 um                2,773,210 um
timed and excepted endpoints   26,179 and 4,396            26,182 and 4,402
DRC, LVS, router markers       0, clean, 0                 0, clean, 0
=============================  ==========================  ====================

Antennas with the SRAMs' metal
------------------------------

``make antenna-strict`` on antenna-3's GDS flagged no gate, once at three
threads beside the sign-off run and once within ``make signoff`` at eight.
Measured on the final database with OpenROAD's Python (a script that is
not part of the project), every one of the 1,448 SRAM inputs has its driver
within 58.1 um and its
diode within 60.0 um of the pin (medians 46.8 and 47.9 um); 1,407 drivers
are still FIRM and 41 are not (not traced). Of the 768 other
diodes on nets that cross an SRAM's edge, the median lies 11 um from its
gate, and 23 lie more than 100 um away (up to 463 um), most beside bank SRAM
0's read registers and read buffers, where the legalizer found no nearer
room. The strict check, not their distance, is the measure; those far diodes
are listed as a weakness.

What is left
------------

- The margin of the port registers of ``clk`` is 22 ps at the slow corner
  (0.478 ns from the mean against 0.5 ns), the nearest of any sign-off item.
  The register that sets it is one of link 3's, not one that the new tree
  rules moved.
- The channel between bank SRAMs 0 and 1 is full: the pin slots of both
  banks, their read buffers and the repairs share some 40 um of rows, and
  the legalizer still puts repair buffers across an SRAM. The fix stage's
  row removal mends that on a failing path only.
- The release run (``signoff run signoff/susak_cls.toml --release``) was not
  made on this build.
