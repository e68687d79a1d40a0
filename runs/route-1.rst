Run route-1: first detailed route
=================================

Trial global routes on the database of cts-1 held back 0.65 of Metal2, 0.5
of Metal3 and 0.15 of Metal4 and Metal5. They left overflow where the nets
between the MAC channel and the reorder channel pass the west end of weight
SRAM 1:

.. code-block:: text

   Metal2          358442        126911           35.41%             0 /  3 / 1250
   Metal4          419764         44849           10.68%             0 /  3 / 1598
   Total          1700781        392235           23.06%             1 /  6 / 2850

``make route`` therefore holds back 0.3 of every layer, which removed the
overflow:

.. code-block:: text

   Metal2          278112        117076           42.10%             0 /  0 /  0
   Metal3          322495        153416           47.57%             0 /  0 /  0
   Total          1198845        369450           30.82%             0 /  0 /  0

After repair on the global route, timing was -0.356 ns of setup (TNS
-0.763 ns) at the slow corner and -0.098 ns of hold at the fast corner.
Antenna repair left no violation. The detailed router then stalled on Metal2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20163.
   [INFO DRT-0199]   Number of violations = 8171.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     3261     63     17      1
   Short             4482    309     14     12

Each iteration took about 12 minutes on eight threads. A second start from
the same global route gave the same counts, and was still in its third
iteration when this record was written, so the stage has not produced a
routed database. The violations are almost all Metal2 spacing and shorts,
which points at pin access in the densest rows rather than at global
capacity. The next run should look at where the markers sit (the MAC channel
at 63% utilization after the tree, or the SRAM pin rows) before changing
the density or the cell padding.
