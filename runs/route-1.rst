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

Each of the first iterations took about 12 minutes on eight threads, and
the router then converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7702.
   [INFO DRT-0199]   Number of violations = 285.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2696078 um.
   [INFO DRT-0267] cpu time = 05:32:28, elapsed time = 00:46:50

The router's check then found 37 nets breaking the antenna rule. Repair
inserted 79 diodes, and a second detailed route cleared its 1,596 new
violations in four iterations (9.6 minutes). A last round cleared the three
antenna nets left:

.. code-block:: text

   route: 0 router markers, 0 nets with antenna violations
   Design area 1228773 um^2 63% utilization.

The routed database has no router marker and no antenna violation. Timing
with parasitics extracted from the routed wires was not measured in this
session, nor were fill, the GDS and the whole sign-off run, so the slack in
the run table is still that of the global route.

.. image:: route.png
