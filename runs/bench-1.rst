Run bench-1: the bench on the RTL as Yosys reads it
===================================================

All eleven bench runs passed on the RTL in Verilator, but the RTL as Yosys
reads it (as the mutant and gate-level checks see it) gave saturated network
results in every run:

.. code-block:: text

   link 2 word 1: got adcdee80807f7f7f, expected adcdeef1c1421f5a

Every logit read 127 or -128 and every position -128, while the bypass words
agreed. A trace of the configuration registers showed the shifts at
``00000005`` in the Yosys netlist against ``57755775`` in the RTL, so every
layer after the first ran with a shift of 0 and saturated.

The shift and threshold writes used a variable part-select on the left
(``cfg_shift[{address[2:0], 2'b00} +: 4] <= ...``). Yosys turns it into a
mask and a shift by a negative amount, which is correct, but Verilator
truncates that index when it simulates the netlist, so every write to a
non-zero field wrote 0. We write each field under its own address compare,
with constant selects only (commit 29ca4b7).

======================================  ==================  =========
design simulated                        workload            other runs
======================================  ==================  =========
RTL read by Yosys, before the fix       17 of 120 words     all fail
RTL read by Yosys, after the fix        120 of 120 words    pass
======================================  ==================  =========

The same commit counts a ``none`` load that finds a command pending as
refused, which the interface notes require and ``ring_refuse`` checks.

The first mutant run then passed (``signoff --only coverage,mutants``, 308 s)
with four survivors. Two were valid-bit groups of reorder slots 128 to 175,
which no run reached because no case had more than 256 clusters. The
``mixed`` and ``mixed2`` cases now carry 64 small clusters per link, 288 in
all, so the sequence numbers wrap.
