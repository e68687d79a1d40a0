Run route-1: first detailed route
=================================

``make route`` on the database of cts-1, with a global-route adjustment of
0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5. Global routing
left overflow where the nets between the MAC channel and the reorder channel
pass the west end of weight SRAM 1:

.. code-block:: text

   Metal2          358442        126911           35.41%             0 /  3 / 1250
   Metal4          419764         44849           10.68%             0 /  3 / 1598
   Total          1700781        392235           23.06%             1 /  6 / 2850

The detailed router then stalled on Metal2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20163.
   [INFO DRT-0199]   Number of violations = 8171.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     3261     63     17      1
   Short             4482    309     14     12

With about 8,000 violations after the second iteration and 12 minutes an
iteration, the run was stopped. A uniform adjustment of 0.3 on every layer
removed the overflow (0 on every layer, 42% of Metal2 used), and route-2
starts from that global route. Both global routes gave -0.356 ns of setup
(TNS -0.763 ns) at the slow corner and -0.098 ns of hold at the fast corner
after their repair, which the routed database still has to close.
