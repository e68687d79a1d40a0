Run route-3: repair to tighter limits from global routing on
===========================================================

``make route`` from the database of cts-2 (RTL of commit 6cff832, flow of
commit 0ca534a), eight threads. What changed from route-2: repair_design at
global route and in the ECO works to slew and capacitance limits 30% tighter
than the kit's and buffers every net over 600 um, since route-2 showed
estimates 20 to 25% below sign-off's slow-corner extraction and left a
1.4 mm net on an ``sg13g2_buf_1``.

A trial that also blocked Metal2 and Metal4 over the SRAMs changed the
global router's resources by 223 of 420,797 on Metal4 and nothing on Metal2:
the global router already kept off the SRAMs, so the blockage was taken out.

Global route: no overflow (30.7% of the derated resources used). Repair on
the global route found 181 slew and 128 capacitance violations against the
tighter limits and inserted 1,097 buffers in 666 nets (route-2: 128 in 121):

.. code-block:: text

   timing: slow: setup -0.127 ns, TNS -0.300 ns, hold 0.060 ns, stall 1.349 ns, broadcast 2.594 ns
   timing: fast: setup 2.382 ns, TNS 0.000 ns, hold 0.000 ns, stall 4.743 ns, broadcast 5.163 ns

Detailed routing converged in 27.6 minutes (21,376, 8,530, 7,719, 316, 27,
20, 19, 19, 0), and two antenna rounds left no router marker and no antenna
violation. On the extracted wiring, against route-2:

.. code-block:: text

   route-3  slow: setup -0.330 ns, TNS -1.657 ns, hold -0.077 ns, stall 1.047 ns, broadcast 2.595 ns
            fast: setup 2.358 ns, TNS 0.000 ns, hold -0.040 ns, stall 4.815 ns, broadcast 5.465 ns
   route-2  slow: setup -1.593 ns, TNS -25.173 ns, hold -0.098 ns
   clocks: clk late: 5599 sinks, insertion delay 1.658 to 2.988 ns, mean 2.673 ns, skew 1.330 ns
   Design area 1245947 um^2 64% utilization.

The flow's own electrical report lists 6 pins (route-2: 122 in sign-off).
The worst setup paths are now the requantizer's shift into ``net_word``
(-0.33 ns), the logic path that placement already named; the BIST read-data
paths that led route-2 are met.

ECO, two passes (eco-3)
-----------------------

``make eco`` (flow of commit e82c8fe): each pass repairs on the previous
stage's extraction, then routes again only the nets whose pins changed and
the nets of touched cells and of their row neighbours.

.. code-block:: text

   pass 1: 14 idle tree buffers removed, 8 slow clock nets split,
           148 buffers in 179 nets for slew and capacitance, 10 resizes for setup,
           88 hold buffers; 254 cells touched, 1,296 nets routed again
           slow: setup -0.612 ns, TNS -7.380 ns, hold -0.016 ns
           fast: setup +2.365 ns, hold +0.002 ns
   pass 2: 3 slow clock nets split, 34 buffers in 65 nets, 15 resizes,
           60 hold buffers; 113 cells touched, 634 nets routed again
           slow: setup -0.386 ns, TNS -0.686 ns, hold +0.062 ns, stall +1.043 ns, broadcast +2.373 ns
           fast: setup +2.367 ns, TNS 0.000 ns, hold +0.020 ns, stall +4.799 ns, broadcast +5.412 ns
           clocks: clk late: 5599 sinks, insertion delay 1.657 to 2.993 ns, mean 2.660 ns, skew 1.336 ns

Pass 1 made setup worse than the route it started from (-0.330 to
-0.612 ns): its new buffers on the BIST read-data nets were placed and timed
without their wiring, and routed longer. Pass 2, on pass 1's extraction,
brought it back to -0.386 ns on four endpoints: three requantizer
``net_word`` bits (-0.39, -0.13, -0.11 ns) and ``bist_dout[41]`` (-0.07 ns),
where repair_timing stopped at -0.137 ns. The flow's own electrical report
lists six hit-bank SRAM data pins over the SRAM's 0.6 ns slew limit and one
repair buffer with a fanout of 9.
