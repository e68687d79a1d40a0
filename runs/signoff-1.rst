Run signoff-1: first whole sign-off run, incomplete
===================================================

``signoff run signoff/susak_cls.toml --out build/signoff/full`` was started
on the routed database of route-1, finished without the ECO stage (RTL of
commit 6cff832). The session ended before the run did, so the checks below
are those that had reported; gate-level simulation, the RTL comparison,
mutants, routing, power, IR drop, DRC, LVS, macros and the goals had not.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  crossings    11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    3 of 3 items passed
   FAIL  parasitics   0 of 3 items passed
   FAIL  electrical   1 of 19 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        32 of 39 items passed
   FAIL  clocks       14 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed

The crossings check accepts the handshake, reset and scan entries, and
confirms that the core has only the listed reset synchronizers (R13).

What failed, and the cause as far as it is known:

- parasitics: 192 of 40,625 loaded nets have no or partial parasitics,
  starting with ``hit3_data[9:5]``. Their pins or wires don't reach the
  extracted wiring; the input diodes added beside the port buffers are the
  first suspect.
- slack: setup -1.160 ns at the slow corner from ``u_core_reset.stages[1]``
  to ``u_bist_mux.bist_dout[40]`` (57 endpoints), the core reset fanout that
  place-1 already named. Hold -0.126 ns (slow) to -0.098 ns (fast) on the BIST
  data pins of the reorder SRAM (59 to 93 endpoints).
- electrical: 107 pins over the slew limit in func at the slow corner (3.55
  ns against 2.51 ns), 75 over 300 fF, and a clock buffer in the BIST mux
  driving 16 sinks against the fanout limit of 8.
- clocks: 20 clock pins of the BIST mux's per-SRAM registers at 370 ps of
  slew at the typical corner, against 150 ps.

The next run should register per-unit copies of the core reset (or take
``bist_dout``'s clear from a local copy), let repair close the long nets
after routing in the ECO stage, and rebuild the BIST mux's clock branch
with at most eight sinks a buffer.
