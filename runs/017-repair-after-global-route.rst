Run 017: repair after global route
==================================

The globally routed database of run 016 missed setup by 44.7 ps at the slow
corner and hold by 9.0 ps at the fast one. A stage of its own
(``flow/groute_repair.tcl``, database ``5_2_repair.odb``, 8 threads) now
repairs it on the global-route parasitics: slew and capacitance first, then
setup with a 5 ps margin and hold with a 10 ps margin at both corners, with
the routes kept up to date incrementally around each step.

First attempt
-------------

The repairs ran, but the incremental router stopped the stage after the
hold step:

.. code-block:: text

   [INFO RSZ-0032] Inserted 242 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion.

The incremental router has no congestion passes of its own, and 242 hold
buffers went in at the memories' write-data and next-pointer pins, all on
the memories' pin edges, where run 016 already had its first-pass hot
tiles. The global-route stage's layer adjustments were also missing in the
incremental route, because the database does not keep them.

Fix
---

The stage sets the same adjustments as the global-route stage (0.25 on M2
to M5, 0.10 on M6 and M7), lets the incremental routes overflow, and then
routes the whole design again with 30 congestion iterations. Seven were
needed, and no overflow remains:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1131254        409200           36.17%             0 /  0 /  0
   M3             1132937        550395           48.58%             0 /  0 /  0
   M4             1030208        280446           27.22%             0 /  0 /  0
   M5              946344        289798           30.62%             0 /  0 /  0
   M6              912952        151639           16.61%             0 /  0 /  0
   M7              900506         68623            7.62%             0 /  0 /  0

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - run 016 (no repair)
     - run 017
   * - core_clk setup, slow corner
     - -44.7 ps, 305 endpoints
     - +7.3 ps
   * - core_clk hold, fast corner
     - -9.0 ps, 21 endpoints
     - -3.2 ps, 3 endpoints (-7.3 ps total)
   * - core_clk hold, slow corner
     - +22.2 ps
     - +22.2 ps
   * - usb_clk setup, slow corner
     - +1,491.1 ps
     - +1,490.9 ps
   * - usb_clk hold, fast corner
     - +5.9 ps
     - +8.3 ps
   * - standard cells, area
     - 87,346
     - 87,807, 13,454 um2
   * - SLVT share
     - 12.1%
     - 12.1%
   * - core_clk insertion, slow corner
     - 251 to 408 ps
     - 251 to 402 ps
   * - overflow
     - 0
     - 0

Setup repair took the worst slack from -65.1 ps (with the margin) to +6.7
ps with 153 resized cells, 87 of them swapped to a faster threshold, and 16
buffers. Hold repair met its margin with 242 buffers. The new global routes
then took 13 ps from the hold margin at three memory pins, which are left to
the repair on the routed database.
