=====================================================
B-2: first detailed route, stopped after three passes
=====================================================

``make route`` at 8 threads on the global-routed database of run B-1, rebuilt with the floorplan that puts the macros' lower edges on the M4 track grid, and with the macro clock pins on a subtree of their own (after the tree: insertion 338.9 ps and skew 66.7 ps at SS; after global routing 384.3 ps and 101.1 ps). Global routing used a flat layer adjustment of 0.25 and ended with no overflow (M2 48%, M3 42%, M4 26%, M5 to M7 3 to 14% of the resources).

What the router reported
========================

Pin access took 6 min 26 s. The passes then ran as follows, the first at 27 GB of memory:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27024.     (pass 0, 41 min 25 s)
   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0   1480      0    268      0    114
   Metal Spacing      214    599      0   2239      0    270
   Recheck             21   4715      0   2755      0    525
   Short                0   2393     72    601     15    156
   eolKeepOut           0   8220      0    891      0    527
   [INFO DRT-0199]   Number of violations = 4415.      (pass 1, 52 min 40 s)
   [INFO DRT-0199]   Number of violations = 3060.      (pass 2, 37 min 37 s)

The run was stopped during the fourth pass, before it finished, so no routed database was written.

Diagnosis
=========

Three quarters of the first pass's violations lay on M2 and M3, and the largest class was the M2 end-of-line keep-out, which arises where pins of abutting cells are reached on M2. The rows outside the macros are 64% full (the specification's 53% utilization counts the macros), detailed placement left no space between cells, and the guides used M2 at 48% while M5 to M7 carried 3 to 14%. At three passes in 2 h 12 min with 3,060 violations left, the run would not have converged in a practical time.

Fix
===

For run B-3: detailed placement keeps one site free on each side of every cell (``set_placement_padding`` in the placement, tree, global-route and ECO stages), and global routing reserves half of M2, 35% of M3, 25% of M4 and 15% of M5 to M7. The router is bounded at six passes, with the ECO stage's routing carrying on from its database.
