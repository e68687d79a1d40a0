Run place-1: first global placement
===================================

The first run of ``make flow`` on the full design (RTL of commit 2f71c61,
eight threads) took synthesis, floorplan, scan replacement, power grid and
timing-driven global placement with repair, timed at both corners with ideal
clocks, 5% derates and 0.22 ns of setup uncertainty.

.. code-block:: text

   outline: core 1526.40 x 1273.86 um (1944420 um2), die 1546.56 x 1296.54 um, utilization 55.9%
   timing: slow: worst slack 0.450 ns, TNS 0.000 ns, stall 1.157 ns, broadcast 3.111 ns
   timing: fast: worst slack 2.142 ns, TNS 0.000 ns, stall 4.669 ns, broadcast 5.465 ns
   Design area 1114027 um^2 57% utilization.
   check_floorplan: 1300 checks, 0 failed

The worst paths at the slow corner:

- The requantizer's shift decode fans out into the last layer's rounding and
  saturation (``shift[0]`` to ``net_word[26]``, +0.450 ns). It is local to
  the requantizer.
- The core reset leaves the synchronizer at the south centre and crosses to
  the reorder valid bits in the north-east through nine buffers, about 5.9 ns
  (+0.48 ns).
- The stall reaches the bank mux's pending flags with +1.157 ns.
- The operand broadcast to the lanes has +3.111 ns.

Placed slack is +0.450 ns against the period of 7.27 ns, better than the
required -0.36 ns, so no RTL change was needed at this stage. The reset fanout
is the first candidate if the clock tree eats the margin: registered reset
copies per unit group, as for the stall.

Hold was not repaired at this stage and missed by 0.29 ns at the fast corner
on the SRAM BIST data pins. That is left to the clock tree stage.

.. image:: place.png
