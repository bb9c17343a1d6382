Routing
=======

grt-1 on cts-3
--------------

The first global route ran on the cts-3 database with the platform's 25% layer adjustment on M2 to M7. Its initial pass left
overflow, and after five of the thirty extra iterations the congestion report still held 5,877 violations, nearly all of them
horizontal, with capacities of 18 to 23 tracks and one to five over:

::

  violation type: Horizontal congestion
    comment: capacity:21 usage:26 overflow:5
    bbox = (74.6700, 160.1700) - (75.2400, 160.7400) on Layer -

.. list-table:: Congestion violations by 20 um tile, grt-1 after five extra iterations
   :header-rows: 1

   * - Tile (lower left, um)
     - Violations
   * - (120, 140)
     - 898
   * - (120, 120)
     - 827
   * - (80, 120)
     - 587
   * - (80, 140)
     - 586
   * - (120, 160)
     - 458
   * - (80, 100)
     - 440

Every crowded tile lies in the context fence (x 70 to 140 um, y 113 to 167 um) or on its edge with the keep-out. The fence was
55% dense after placement, and the hold repair of cts-3 added buffers on the scan hops between the entries' gated clocks inside it.
The nets in the report are the context file's read muxes, next-entry values and store register. The run was stopped, and the fence
is now sized for 45% density (``FENCE_DENSITY``), 13.1% of the core in place of 10.1%, which the 16% limit allows. The
floorplan and every later stage were run again (place-5).
