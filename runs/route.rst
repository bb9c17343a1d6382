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

grt-2 on cts-5
--------------

grt-2 ran on cts-5, with the fence at 13.1% of the core. Pin access took 9 minutes, and the global route again needed extra
iterations. After five of them the congestion report held 11,301 violations with 34,567 tracks of overflow in all, twice grt-1's:

.. list-table:: Congestion violations by 20 um tile, grt-2 after five extra iterations
   :header-rows: 1

   * - Tile (lower left, um)
     - Violations
   * - (120, 140)
     - 1,709
   * - (60, 140)
     - 1,650
   * - (120, 160)
     - 1,232
   * - (60, 160)
     - 1,006
   * - (60, 120)
     - 939
   * - (140, 140)
     - 868

The crowded tiles are now the fence's four corners (the fence spans x 60 to 150 um and y 113 to 167 um), where place-5 had piled
the context file's cells (runs/placement.rst), with up to seven tracks over capacity:

::

  violation type: Horizontal congestion
    comment: capacity:16 usage:23 overflow:7
    bbox = (137.3700, 158.4600) - (137.9400, 159.0300) on Layer -

A larger fence does not help while its cells pile into the corners, so grt-2 was stopped. The next run places the design with the
global placer's routability-driven mode off, under which a trial placement filled the fence evenly (runs/placement.rst).
