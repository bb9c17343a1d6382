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

grt-3 on cts-7
==============

grt-3 is the first global route of a placement legalized with the fence lifted (place-7, cts-7), with the flow's stock settings
(layer adjustment 0.25 on M2 to M7, the clock on M4 and above). It converged without overflow after two extra iterations, at a
quarter of the routing resources; the busiest layers are M2 and M3 at 39%:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              677263        266864           39.40%             0 /  0 /  0
  M3              929006        368524           39.67%             0 /  0 /  0
  M4              710250        194154           27.34%             0 /  0 /  0
  M5              843545        132402           15.70%             0 /  0 /  0
  M6              625898        123856           19.79%             0 /  0 /  0
  M7              668782         24597            3.68%             0 /  0 /  0
  Total          4454744       1110397           24.93%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 776595 um

With global-route parasitics, setup at SS was -24.8 ps on 13 endpoints (a clock gate's enable in the context file the worst);
the flow's repair, with 1 buffer removed and 3 cells resized, brought it to +0.9 ps, and hold repair at FF added 387 buffers
for its 10 ps margin. Antenna repair found no violation (ASAP7's LEF states no antenna rules). Global routing with its repairs
took 9.6 minutes. With no overflow and setup met, detailed routing followed in the same run (route-1).

route-1 on grt-3
================

Detailed routing of grt-3 stopped in its first pass, at 70% of the workers, on nets of the east snapshot macro:

::

  Failed to find a path between pin u_snap_hi/u_macro/rd_out[149] and source aps:
  ( 329 827 5 ) (Idx) / ( 115710 178384 ) (coords)
  [ERROR DRT-0255] Maze Route cannot find path of net snap_rdata\[405\] in worker of routeBox ( 115710 175560 ) ( 119700 179550 ).
  [ERROR DRT-0255] Maze Route cannot find path of net sram_clknet_4 in worker of routeBox ( 115710 215460 ) ( 119700 219510 ).
  Error: detail_route.tcl, 54 DRT-0255

Every failing net ends on a pin of ``u_snap_hi``. A macro pin is a 24 nm wide M4 stub, 36 nm deep, at the macro's edge, with
the whole macro an M4 obstruction around it. The M4 tracks run from 12 nm at a 48 nm pitch, and the M5 tracks likewise. The
snapshot macros stood at y = 171.180 um, which put each pin's M4 track on the stub's lower edge (178,380 nm for a stub from
178,380 to 178,404) and an M5 track across the stub (116,124 nm on a stub from 116,100 to 116,136). The banks, whose pins were
reached, had their M4 tracks 6 to 18 nm from the stub centres and no M5 track across a stub. The run stopped before the west
snapshot macro's column was reported, and that macro had the same M4 offset.

``flow/floorplan.py`` now moves every macro by less than one track pitch, inwards, so that its pin centres lie on M4 tracks and
the nearest M5 track passes 2 nm beyond the stubs' outer ends: the snapshot macros go to y = 171.168 um and x = 60.936 and
116.078 um, the banks move up by 6 to 42 nm. The next run (route-2) starts again from the floorplan.
