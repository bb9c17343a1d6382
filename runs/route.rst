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

grt-4 and route-2 on cts-8
==========================

grt-4 routed cts-8 globally without overflow (24.9% of the resources, M2 38.1% and M3 39.6% the busiest); with global-route
parasitics the flow's repair took setup at SS from 16 failing endpoints to +0.3 ps and added 350 hold buffers, in 10.6 minutes.

route-2, the detailed routing on commit 02c46c3, passed the first pass's 70% mark where route-1 had stopped, and converged in
six passes and 77 minutes on 8 threads (30 GB at its peak):

::

  [INFO DRT-0199]   Number of violations = 23314.
  [INFO DRT-0199]   Number of violations = 3035.
  [INFO DRT-0199]   Number of violations = 2017.
  [INFO DRT-0199]   Number of violations = 42.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 644063 um.
  Total number of vias = 842910.
  [INFO ANT-0002] Found 0 net violations.

Wire by layer: M2 125,123 um, M3 219,595, M4 133,078, M5 76,481, M6 74,724, M7 15,059; nothing above M7. The first pass had a
fifth as many violations as route-1's at the same point, which had been piling up around the snapshot macros' pins.

eco-1 on route-2
================

The ECO stage extracted route-2 with the platform's rules and read the SPEF for both corners:

::

  ECO before slow: worst setup 21.6 ps, worst hold -0.0 ps
  ECO before fast: worst setup 160.2 ps, worst hold -7.9 ps
  [INFO RSZ-0046] Found 214 endpoints with hold violations.
  ECO: 210 new or resized cells, 420 nets routed again

Hold repair to its 5 ps margin legalized 210 new or resized cells with every other cell locked. The incremental detailed routing
that followed read 774,043 guides, against 749,437 in route-2, and its first pass counted 1,709,076 violations at 70% of the
workers, so it was stopped. The session had not given the global router the flow's layers (M2 to M7, the clock from M4, the
0.25 adjustment), which the flow's global-route stage sets before routing, so the incremental global route most likely left
guides outside them. The stage then set those layers before repair, and repair was turned off by default
(``BATKEN_ECO_REPAIR=1`` turns it on). Extraction also drops the router's patches from the session's database, so with repair
off the stage passes the routed database on as it was read. eco-2 ran so: the final database is route-2's, with the hold miss
of -7.9 ps at FF by the flow's extraction left open.

eco-3 on route-2
================

eco-1's violations came from the extraction in the same session: extraction drops the router's patches from the database it
reads (the sign-off command's layout help says so), so every patch of the routed design was missing when the incremental
routing started. The ECO stage now runs in two sessions, a measuring one that extracts and writes the SPEF, and a repairing
one that reads the routed database afresh and the SPEF for each corner (commit c7802a5). eco-3 ran this form in a scratch
variant with repair on:

::

  ECO before fast: worst setup 160.2 ps, worst hold -7.9 ps
  ECO read fast: worst setup 160.2 ps, worst hold -7.9 ps
  ECO: 210 new or resized cells, 420 nets routed again
  [INFO DRT-0157] Number of guides:     774043
      Completing 30% with 298 violations.
  [INFO DRT-0199]   Number of violations = 845.
  [INFO DRT-0199]   Number of violations = 431.

The SPEF read in the second session gives the measuring session's slack to the tenth of a picosecond, and the incremental
routing starts from a few hundred violations instead of 1.7 million. It converged:

::

  [INFO DRT-0199]   Number of violations = 845.
  [INFO DRT-0199]   Number of violations = 431.
  [INFO DRT-0199]   Number of violations = 427.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  [ERROR ODB-0269] Unable to open .../reports/asap7/batken_rdo/eco3/5_4_eco_drc.rpt to write markers
  ECO failed: ODB-0269

The routing took about 50 minutes on 8 threads, most of it in the first three passes, each of which visits every worker. The
router then could not write its marker report, because the scratch variant had no report folder, and the stage stopped before
the fillers, the database and the slack after repair. The stage now creates the folder, and repair is on by default from the commit
of this record, so the next ``make final`` runs it on route-2; its slack after repair and a sign-off run on its database are open.

grt-9 and route-3 on cts-9
==========================

grt-9 routed cts-9 globally without overflow (25.3% of the resources, M2 39.3% and M3 39.5% the busiest, 777,584 um of
guides). With global-route parasitics the flow's repair added 619 hold buffers (hold +10.0 ps at FF against its margin) and
left setup at SS at -38.8 ps on three endpoints, all on the reset pin ``apb_presetn``'s path to the APB reset synchronizer
(cts-9, runs/cts.rst):

::

  final |       0 |       7 |        2 |      0 |     0 |    +0.0% |  -38.785 |   -28417.9 |     -101.0 |      3 | u_apb_rst_sync/meta$_DFF_P_/D
  [INFO RSZ-0032] Inserted 619 hold buffers.
  Context fence: 5 cells added, 19331 in all
  Context fence: 43 cells added, 19374 in all

The two legalizations of the step now join new cells of the context file's hierarchy to the fence first
(``flow/pre_global_route.tcl``): 48 cells joined.

route-3 converged in eight passes and 79 minutes on 8 threads (30.7 GB at its peak):

::

  [INFO DRT-0199]   Number of violations = 24142.
  [INFO DRT-0199]   Number of violations = 3044.
  [INFO DRT-0199]   Number of violations = 2072.
  [INFO DRT-0199]   Number of violations = 45.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 646855 um.
  Total number of vias = 841220.
  [INFO ANT-0002] Found 0 net violations.

Wire by layer: M2 126,659 um, M3 216,914, M4 136,320, M5 74,927, M6 74,558, M7 17,475; nothing above M7.

eco-4 and eco-5 on route-3
==========================

eco-4's measuring session, with the flow's extraction, read setup much better than at global route, as the reset pin's path
now meets with 16 ps to spare, so the ECO stage's trim of the APB clock delay chain (flow/eco.tcl) took no buffer out:

::

  ECO before slow: worst setup 16.2 ps, worst hold 3.6 ps
  ECO before fast: worst setup 184.3 ps, worst hold -7.1 ps
  ECO: APB delay chain less 0 buffers: reset pin setup 16.2 ps, hold into the core 34.9 ps
  ECO: 280 new or resized cells, 560 nets routed again

While its incremental routing ran, a timing session on route-3's database with the measuring session's SPEF (the functional
SDC, both corners) found 24 pins over the 320 ps slew limit at SS, worst ``place7331/A`` at 376.6 ps and most of the rest on
B inputs of the context file's gates at 323 to 354 ps; the three reset synchronizers' scan-mode inputs, 370 ps in signoff-1,
read 54 to 68 ps. The global-route step had repaired slew with its estimates only, and the ECO stage repaired timing only, so
eco-4 was stopped and the stage now runs ``repair_design`` with 10% slew and capacitance margins on the extracted parasitics
before the timing repair, and enters its repair when any pin is over its slew limit (commit c6b56a0). eco-5 is that stage.

eco-5, the ECO stage with slew repair:

::

  ECO read: 24 pins over their slew limit
  ECO: APB delay chain less 0 buffers: reset pin setup 16.2 ps, hold into the core 34.9 ps
  [INFO RSZ-0034] Found 7 slew violations.
  [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0046] Found 291 endpoints with hold violations.
  ECO: 289 new or resized cells, 576 nets routed again
  [INFO DRT-0199]   Number of violations = 1427.
  [INFO DRT-0199]   Number of violations = 453.
  [INFO DRT-0199]   Number of violations = 454.
  [INFO DRT-0199]   Number of violations = 13.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.
  ECO after slow: worst setup 16.1 ps, worst hold 5.0 ps
  ECO after fast: worst setup 184.1 ps, worst hold 0.4 ps

The 24 pins sat on 7 nets, each mended with a buffer or a larger driver. The incremental routing took about 70 minutes on 8
threads, slower per pass than eco-3's (its first pass met 1,427 violations against 845). After repair the flow's extraction
reads setup +16.1 ps at SS and hold +0.4 ps at FF: positive, but the rerouting ate 4.6 ps of the 5 ps hold margin at FF.

grt-11, route-4 and eco-6 on cts-11
===================================

These are the later stages of the ``make signoff`` in a fresh clone of commit 8ba7537 (framing RTL, reset pins' budgets from
their clock's edge). place-11 came out as place-10 cell for cell (73,165 cells, setup +52.3 ps with ideal clocks), and cts-11
put the same 11 buffers into the APB clock delay. With the reset pins' bound now far from critical, the repair after the tree
closed setup at +8.5 ps and hold at +7.9 ps by the flow's estimates, with 7,698 hold buffers.

grt-11 routed without overflow (25.2% of the resources; M2 and M3 at 39.2%, the busiest), 778,938 um of global routes. Its
repair fixed 55 setup endpoints (worst -19.1 ps, on the context file's base plane and clock-gate enables) and 520 hold endpoints
with 41 buffers:

::

  M2              673590        263829           39.17%             0 /  0 /  0
  M3              926025        362662           39.16%             0 /  0 /  0
  Total          4439310       1119110           25.21%             0 /  0 /  0
      0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -19.103 |   -28398.0 |     -623.9 |     55 | u_ctx_file/base\[257\]$_SDFF_PP0_/D
    final |       1 |       3 |        1 |      0 |     0 |    +0.0% |    2.391 |   -28372.1 |        0.0 |      0 | u_desc/beat\[32\]$_DFFE_PP_/D
    final |       0 |      41 |            0 |    +0.2% |  10.005 |   0.000 | u_intake/g_holding[2].block[80]$_DFF_P_/D

route-4 converged in seven passes and 80 minutes on 8 threads (29.5 GB at its peak):

::

  [INFO DRT-0199]   Number of violations = 23384.
  [INFO DRT-0199]   Number of violations = 2732.
  [INFO DRT-0199]   Number of violations = 1972.
  [INFO DRT-0199]   Number of violations = 62.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.

The ECO stage (eco-6) measured the routed database with the flow's extraction, and found setup and hold both under its 5 ps
margins:

::

  ECO before slow: worst setup 1.1 ps, worst hold 6.3 ps
  ECO before fast: worst setup 140.0 ps, worst hold 1.0 ps
  ECO read: 2 pins over their slew limit
  ECO: APB delay chain less 0 buffers: reset pin setup 399.2 ps, hold into the core 45.7 ps
  ECO: 24 new or resized cells, 45 nets routed again

The incremental routing of eco-6 stopped in its third pass, with 404 violations left:

::

  [INFO DRT-0199]   Number of violations = 767.
  [INFO DRT-0199]   Number of violations = 404.
  [INFO DRT-0195] Start 2nd optimization iteration.
  [ERROR DRT-1231] Pin u_ctx_file/g_entry\[37\].value\[3\]$_DFF_P_/SE does not have access point
  ECO failed: DRT-1231

The flop is an SDFHx1 at (112.644, 150.390) um in route-4's database, and the error names its scan-enable pin, whose net
(``net8002``, 16 pins, driven by the buffer ``wire8011``) was not among the 45 nets that the ECO unrouted. We first took the
slew repair's one resize for an in-place upsizing of that flop and barred the flop masters from the repair (eco-7, commit
ffdcec1, after a first try with the registers marked ``dont_touch`` stopped on RSZ-3009 because repair can't buffer such a
register's output). eco-7 made the same 24 changes and stopped in the same pass on the same pin:

::

  [INFO DRT-0199]   Number of violations = 767.
  [INFO DRT-0199]   Number of violations = 404.
  [ERROR DRT-1231] Pin u_ctx_file/g_entry\[37\].value\[3\]$_DFF_P_/SE does not have access point
  ECO failed: DRT-1231

A probe session that ran the ECO's repair and legalization on route-4's
database and stopped before routing listed them: 11 hold buffers on port inputs, 12 slew and wire buffers and one resized
inverter (``u_apb/_2820_``). None of them is a flop or touches the flop's nets, and the nearest, ``u_ctx_file/load_slew16909``,
stands 1.1 um to the side and 5.9 um below it. The guess was therefore wrong, and flow/eco.tcl is back as it was for eco-6
(commit 0ab7884).

So the router's incremental run lost the access point of a pin on a net that it was only rerouting to clear violations around
it. We did not find why in this session. The next attempt is to route the ECO's nets without the incremental mode's stored pin
access, or to let the detailed router recompute pin access for the region, and to judge it by its pass count against
route-4's 80 minutes.

route-4's worst paths and the margins of the next layout
---------------------------------------------------------

We read route-4's worst paths with the ECO's measurement (the flow's extraction, ``5_4_eco_before.spef``, both corners
loaded with their own SPEF). Setup at SS and hold at FF both bind on the descriptor port, at the same 128 ``u_desc/beat``
registers. ``desc_valid`` arrives 450 ps after the clock's mean arrival and fans out through two buffer levels to every beat
bit's enable. The data bits have a minimum input delay of 0, and their registers are clocked up to 32 ps after the mean
arrival, so each needs a hold buffer.

::

  u_desc/beat[56]$_DFFE_PP_/D  slow max   required 1135.45  arrival 1134.34  slack 1.11
    450.0  769.0 v input external delay
     28.2  802.9 v hold10722/Y (BUFx2_ASAP7_75t_L)
     57.3  890.9 v u_desc/_3414_/Y (OA211x2_ASAP7_75t_SL)
     54.1  969.0 v u_desc/place5254/Y (BUFx10_ASAP7_75t_L)      fanout 36
     56.8 1076.8 v u_desc/place5253/Y (BUFx6f_ASAP7_75t_L)      fanout 20
  u_desc/beat[39]$_DFFE_PP_/D  fast min   required 215.9    arrival 216.9    slack 0.98
    170.7 clock network delay at the mean arrival, 202.5 at the register
      9.5  181.1 v hold12614/Y (BUFx2_ASAP7_75t_L)
  max slew: place7335/A 375.2 ps, u_apb/_2820_/Y 351.4 ps (limit 320)

The remaining hold endpoints under 5 ps are residual and descriptor data inputs and scan hops in the lanes (4.2 to 4.5 ps).
The apb_pclk group's worst hold was 8.4 ps, on scan hops of the APB staging. The global-route step had repaired to its margins
(grt-11: setup +2.4 ps, hold +10.0 ps), and the extracted wires took 1.3 ps of setup and 9 ps of hold from them.

The next layout therefore carries more margin into routing (commit 253cc08): the repair after the tree keeps 10 ps of setup
(it kept 0), and the global-route step's repair keeps 10 ps of setup, 16 ps of hold and 20% slew and capacitance margins (it
kept 0, 10 ps, 0 and 0). The ECO's own margins stay at 5 ps, so a routed block that arrives with that much has nothing to
repair.

Hold buffers in route-4's database
----------------------------------

``make hold_census`` (scripts/hold_census.tcl) counts the timing repair's hold buffers (instances named ``holdN``) in a
database and follows each one's fan-out through buffers and logic to the registers, SRAM pins and ports that it feeds. On
route-4's routed database there are 8,210 of them, all BUFx2, 9.9% of 83,027 standard cells and 598.5 um². The tree step put
in 7,698, and global route's repair 512.

.. list-table::
   :header-rows: 1

   * - Unit of the endpoint
     - Buffers
     - Endpoints
   * - u_intake
     - 3,305
     - 1,106
   * - u_readout
     - 1,580
     - 1,126
   * - u_ctx_file
     - 953
     - 541
   * - u_accum
     - 736
     - 694
   * - u_decide
     - 413
     - 474
   * - u_resid_bank1, u_resid_bank3
     - 330, 329
     - 150, 144
   * - u_desc
     - 214
     - 151
   * - the four lanes
     - 399
     - 562
   * - u_apb
     - 133
     - 66
   * - the rest (snapshot macros and port, status, sequencer, bit estimator, synchronizers, output ports)
     - 185
     - 243

By the endpoint's kind, 4,132 buffers feed flop D inputs (2,432 endpoints, mostly the residual ports into the intake's holding
registers and the read-out's select registers), 3,982 feed scan inputs (2,479 hops), 748 feed SRAM write data (342 pins) and 10
feed output ports. One buffer sits in front of the lockup latch. A buffer that feeds several units or kinds counts under each
(344 and 628 of them). Chains run up to seven buffers in series (``scan_in[0]`` into ``u_readout/select_data[71]``), and the
residual port 1 data inputs take six each, because their holding registers are clocked well after the mean arrival from which
the ports' minimum input delay of 0 counts. These are the figures that the next power and area work starts from. The scan
order and the tree were left as they are, since hold closes with them.

eco-8: the ECO's nets routed again with the stopped pin's net
--------------------------------------------------------------

The ECO stage now routes in a session of its own, from the repair step's unrouted database (``5_4_eco_placed.odb``, with the
global router's guides), in up to three attempts (flow/eco.tcl, route step, commit 253cc08). Each attempt that stops on
DRT-1231 hands the pins it names to the next, which takes the wires off their nets as well. The third attempt, or the second
when the first stopped for another reason, takes the wires off every signal and clock net and routes the block again along the
stored guides.

eco-8 tried this on route-4's database (the route-4 clone at commit ffdcec1 with the new flow/eco.tcl and Makefile). Since eco-6
and eco-7 had stopped identically, the repair step ran, and the route step then ran as a second attempt with the pin of eco-7's
stop seeded as the first attempt's finding. The repair made the same 24 changes. With ``net8002`` (the flop's scan-enable net)
routed again, detailed routing converged in five passes and 57 minutes on 8 threads (31.3 GB at its peak):

::

  ECO route attempt 2: net net8002 of pin u_ctx_file/g_entry\[37\].value\[3\]$_DFF_P_/SE routed again
  [INFO DRT-0199]   Number of violations = 779.
  [INFO DRT-0199]   Number of violations = 401.
  [INFO DRT-0199]   Number of violations = 386.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Flow's extraction
     - Before the ECO
     - After eco-8
   * - Worst setup at SS
     - +1.1 ps
     - +0.3 ps
   * - Worst hold at SS
     - +6.3 ps
     - +6.3 ps
   * - Worst hold at FF
     - +1.0 ps
     - +4.5 ps
   * - Pins over the slew limit
     - 2
     - not read

The stop is therefore handled, but the ECO did not reach its own 5 ps margins on this database, and rerouting cost setup on
the descriptor port. Before routing, a harness session sourced the route step with ``detailed_route`` replaced by a stub, for
the second attempt (the pin's net found and unrouted) and for the third (wires taken off all 85,057 routed nets). Only the
second attempt has routed for real. eco-8's database is a test and goes no further. The layout of the current files starts from
the new margins (above), so that its ECO has little or nothing to repair.

The layout of the current files (cts-12, grt-12, route-5, eco-9)
------------------------------------------------------------------

``make signoff`` ran in a fresh clone at commit 253cc08 with an empty build folder, with the frozen outline and the new
margins. Synthesis and placement repeat synth-3 and place-11 (the same netlist, 53.0% of the frozen core). The repair after the
tree met its 10 ps setup margin at once and put in the same 7,698 hold buffers as cts-11:

::

  worst slack max 8.13      (before repair)
  worst slack min -60.64
  [INFO RSZ-0032] Inserted 7698 hold buffers.
  worst slack max 23.26     (after repair and legalization)
  worst slack min 7.91

Global route (grt-12) had no overflow. Its repair put 12 buffers on 8 nets for slew and capacitance, found no setup path under 10 ps, and took 32 minutes
to bring 4,061 endpoints from under 16 ps of hold to 16 ps, with 2,058 more hold buffers (+1.4% of the cell area). The whole
step took 42 minutes, against 10 for grt-11:

::

  [INFO RSZ-0046] Found 4061 endpoints with hold violations.
      final |       0 |    2058 |            0 |    +1.4% |  16.000 |   0.000 | u_accum/entry_complete[15]$_SDFFE_PP0P_/SI
  Took 1942 seconds: repair_timing -setup_margin 10 -hold_margin 16 -repair_tns 100 -verbose
  Total          4439310       1119110           25.21%             0 /  0 /  0

Detailed routing (route-5) converged in seven passes and 101 minutes on 8 threads (31.0 GB at its peak):

::

  [INFO DRT-0199]   Number of violations = 23591.
  [INFO DRT-0199]   Number of violations = 3193.
  [INFO DRT-0199]   Number of violations = 2112.
  [INFO DRT-0199]   Number of violations = 69.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

With the flow's extraction, setup at SS rose from route-4's +1.1 ps to +20.1 ps. Hold at FF, however, ended at +4.7 ps, 11 ps
under global route's figure. Only two endpoints were under 5 ps, again descriptor data bits (``desc_data[58]`` and
``desc_data[41]`` into ``u_desc/beat``, through one hold buffer and the input buffer, with the register clocked 33 to 35 ps
after the mean arrival). Every other hold endpoint at FF had 7.8 ps or more, and the apb_pclk group 14.2 ps. The same two pins as
in route-4 were over the slew limit at SS with the extracted wires (``place7335/A`` 372 ps, ``u_apb/_2820_/Y`` 348 ps), which
global route's estimate had kept under 256 ps.

::

  ECO before slow: worst setup 20.1 ps, worst hold 9.8 ps
  ECO before fast: worst setup 160.9 ps, worst hold 4.7 ps
  ECO read: 2 pins over their slew limit
  [INFO RSZ-0034] Found 6 slew violations.
  [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  ECO: 8 new or resized cells, 15 nets routed again

The ECO's route step (eco-9) routed its 15 nets in the first attempt, without a DRT-1231 stop, in seven passes and 58 minutes
(32.2 GB at its peak). The hold buffer lifted the worst hold at FF by the flow's extraction to its 5 ps margin:

::

  [INFO DRT-0199]   Number of violations = 536.
  [INFO DRT-0199]   Number of violations = 382.
  [INFO DRT-0199]   Number of violations = 382.
  [INFO DRT-0199]   Number of violations = 19.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  ECO after slow: worst setup 19.8 ps, worst hold 9.9 ps
  ECO after fast: worst setup 160.7 ps, worst hold 5.0 ps

.. list-table::
   :header-rows: 1

   * - Flow's extraction
     - route-4 (before eco-6)
     - route-5 (before eco-9)
     - after eco-9
   * - Worst setup at SS
     - +1.1 ps
     - +20.1 ps
     - +19.8 ps
   * - Worst hold at FF
     - +1.0 ps
     - +4.7 ps
     - +5.0 ps
   * - Pins over the slew limit
     - 2
     - 2
     - repaired (6 buffers, 1 resize)
   * - ECO changes
     - 24 cells, 45 nets
     - 8 cells, 15 nets
     -

Even a repair of 8 cells costs the incremental router a full pass over the die at every iteration, about an hour, as long as
eco-8's 24 cells. The margins took most of the work from the ECO, but not all of it: the descriptor inputs' hold is still
decided after routing.

The layout of the stray-sink buffers and the ECO's 9 ps (cts-14, grt-13, route-6, eco-10)
-----------------------------------------------------------------------------------------

``make signoff`` ran in a fresh clone at commit d5d5a91 with an empty build folder (signoff-7 in runs/signoff.rst), from
10:52 to 14:51 for the flow. Synthesis and placement repeat place-12. The tree step (cts-14) found the same three stray leaf
sinks as cts-13 and ended with the same slack and 7,703 hold buffers:

::

  Stray leaf sinks of clknet_leaf_106_core_clk_regs: u_bit_est/cost_state\[19\]$_DFF_P_
  Stray leaf sinks of clknet_leaf_31_u_readout\/skid_clk: u_readout/skid_data\[32\]$_DFF_P_
  Stray leaf sinks of clknet_leaf_38_u_readout\/select_clk: u_readout/select_data\[253\]$_DFF_P_
  worst slack max 23.26
  worst slack min 7.91

Global route (grt-13) had no overflow and took 41 minutes, 32 of them in the hold repair of 4,362 endpoints to 16 ps.
Detailed routing (route-6) converged in eight passes and 81 minutes (30.6 GB at its peak):

::

  [INFO DRT-0199]   Number of violations = 23928.
  [INFO DRT-0199]   Number of violations = 3300.
  [INFO DRT-0199]   Number of violations = 2556.
  [INFO DRT-0199]   Number of violations = 53.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.

With the flow's extraction the worst hold at FF was +6.2 ps, under the ECO's new 9 ps margin, on four scan hops into
``u_intake/g_holding``. The ECO (eco-10) put in 4 hold buffers, and 8 buffers on 5 nets for the pins over the slew limit, and
its route step routed the 21 nets in the first attempt, in seven passes and 58 minutes (32.1 GB at its peak):

::

  ECO before slow: worst setup 20.4 ps, worst hold 10.0 ps
  ECO before fast: worst setup 160.8 ps, worst hold 6.2 ps
  ECO read: 15 pins over their slew limit
  [INFO RSZ-0046] Found 4 endpoints with hold violations.
      final |       0 |       4 |            0 |    +0.0% |   9.415 |   0.000 | u_intake/g_holding[2].block[18]$_DFF_P_/SI
  ECO: 12 new or resized cells, 21 nets routed again
  ECO after slow: worst setup 20.2 ps, worst hold 10.4 ps
  ECO after fast: worst setup 160.7 ps, worst hold 9.7 ps

.. list-table::
   :header-rows: 1

   * - Worst slack
     - route-5, then eco-9 (flow)
     - route-6, then eco-10 (flow)
     - eco-10's database in sign-off (signoff-8)
   * - Setup at SS
     - +20.1, then +19.8 ps
     - +20.4, then +20.2 ps
     - +20.2 ps
   * - Hold at FF
     - +4.7, then +5.0 ps
     - +6.2, then +9.7 ps
     - +9.6 ps
   * - ECO changes
     - 8 cells, 15 nets
     - 12 cells, 21 nets
     -

Sign-off read the final database's hold at FF 0.1 ps under the flow (eco-9: 1.8 ps under), so the block keeps the 5 ps that
the SoC's flat timing needs. The whole flow took 3 hours 58 minutes, of which the ECO took 75 minutes.

Hold buffers in the final database of the current files
--------------------------------------------------------

``make hold_census`` on eco-9's final database (``6_final.odb``) counts 11,685 hold buffers, 13.5% of 86,520 standard cells and
851.9 um², against route-4's 8,210. All but one are BUFx2. The one HB4xp67 came from the ECO stage's hold repair, whose session
sets no dont-use list, so the platform's bar on the ``xp`` cells does not reach it. The stages' own logs report 7,698 (tree),
2,058 (global route) and 1 (ECO), but the global-route repair's running count restarts during its loop, so its log undercounts;
the census counts the instances themselves.

.. list-table::
   :header-rows: 1

   * - Unit of the endpoint
     - Buffers
     - Endpoints
   * - u_intake
     - 4,390
     - 1,620
   * - u_readout
     - 2,351
     - 1,666
   * - u_ctx_file
     - 1,404
     - 856
   * - u_accum
     - 1,156
     - 758
   * - u_decide
     - 598
     - 611
   * - u_desc
     - 357
     - 216
   * - u_resid_bank1, u_resid_bank3
     - 331, 335
     - 150, 144
   * - the four lanes
     - 665
     - 797
   * - u_apb
     - 230
     - 146
   * - the rest (snapshot macros and port, status, sequencer, bit estimator, synchronizers, output ports)
     - 291
     - 333

.. list-table::
   :header-rows: 1

   * - Kind of endpoint
     - Buffers
     - Endpoints
   * - flop D
     - 5,307
     - 2,896
   * - flop scan input (SI)
     - 6,589
     - 4,048
   * - SRAM write data
     - 762
     - 342
   * - SRAM address
     - 2
     - 2
   * - output port
     - 13
     - 12
   * - lockup latch (other)
     - 3
     - 1

A buffer that feeds several units or kinds counts under each (396 and 946 of them). The 16 ps margin at global route added
most of its buffers on scan hops (SI endpoints up from 2,479 to 4,048). 56 endpoints now sit behind seven buffers in series,
among them the residual port 1 data inputs into ``u_intake/g_holding[1]``. The scan order and the tree were left as they are.
The next power and area work starts from these figures.

On eco-10's final database the census counts 11,939 hold buffers, 13.8% of 86,779 standard cells and 870.4 um², all of them
BUFx2 now that the ECO's repair keeps the platform's dont-use list. The units hold nearly the same counts as above. The largest
changes are in the residual banks' write data (``u_resid_bank1`` 643 buffers, ``u_resid_bank3`` 458) and in the SRAM write-data
endpoints as a whole (1,181 buffers on 451 endpoints). 50 endpoints sit behind seven buffers in series, again mostly the
residual port 1 inputs into ``u_intake/g_holding[1]``:

::

  Hold buffers
    11939 of 86779 standard cells (13.8%), 870.4 um2
    BUFx2_ASAP7_75t_L         11939
  By kind of endpoint             buffers       um2  endpoints
    flop D                           5514     402.0       2948
    flop SI                          6630     483.3       4069
    SRAM address                       10       0.7         26
    SRAM write data                  1181      86.1        451
    output port                        14       1.0         12

The release build (place-14, cts-15, grt-14, route-7, eco-11)
-------------------------------------------------------------

``make signoff`` ran again in a fresh clone at commit 70f156c with an empty build folder (signoff-10 in runs/signoff.rst), from
16:43 to 20:47 for the flow, at the pinned eight threads. The files that build the layout are the same as at d5d5a91, and
the flow repeated the previous build. The stage summary of the flow prints the first 20 hex digits of each result's SHA-1. Every
database equals signoff-7's, from synthesis through placement, the tree, detailed routing and fill, but the global route's:

::

  Log                        Elapsed/s Peak Memory/MB  sha1sum .odb [0:20)
  4_1_cts                          580           1919 c1408c4f109854ba834c
  5_1_grt                         2567           2884 f57391d1ed70ebd412e0
  5_2_route                       5505          29832 9b50a2d4276fe7e4a511

The global-route database differs in its bytes from grt-13's (``df28cfcc166b33bc9041``). Its log equals grt-13's but for
run times, and its DEF and route guides, written by OpenROAD from both databases, are the same to the byte, so the difference
lies in data that the DEF and the guides do not carry. Detailed routing then gave route-6's database again, with the same
eight passes (23,928 to 0 violations) in 92 minutes, and the ECO (eco-11) the same lines as eco-10:

::

  ECO before slow: worst setup 20.4 ps, worst hold 10.0 ps
  ECO before fast: worst setup 160.8 ps, worst hold 6.2 ps
  [INFO RSZ-0046] Found 4 endpoints with hold violations.
  ECO: 12 new or resized cells, 21 nets routed again
  ECO after slow: worst setup 20.2 ps, worst hold 10.4 ps
  ECO after fast: worst setup 160.7 ps, worst hold 9.7 ps

The ECO's route step routed the 21 nets in the first attempt, in seven passes (533 to 0 violations) and 68 minutes, 31.4 GB at
its peak. The final database (``6_final.odb``) has the same SHA-1 as eco-10's, ``90ab73765eda376ba14b79c49868aeb200889f65``, so
every figure that sign-off and the own scripts read from eco-10's database holds for it. The streamed GDS has eco-10's size,
116,816,434 bytes, and another checksum, because it carries the time at which it was written. The flow took 4 hours 4 minutes,
of which the ECO took 75 minutes. The two intermediate files of synthesis (the canonical RTLIL and the netlist before the
database) differ from signoff-7's by their checksums only, since they carry the clone's path in their source attributes; with
the path replaced they are the same.


The ECO stage again after a comment change (eco-12)
---------------------------------------------------

Commit c02da06 changed one comment of ``flow/eco.tcl``, which had said that no ECO had yet run to its end. The file is an
input of the ECO stage's content key, so the key changed. In the release build's folder (the clone of signoff-10, pulled to
c02da06), ``make final`` found the keys of synthesis to routing unchanged and redid the ECO and final stages only, at the pinned
eight threads, from 21:51 to 22:44:

::

  eco: inputs changed
  final: inputs changed
  ECO before slow: worst setup 20.4 ps, worst hold 10.0 ps
  ECO before fast: worst setup 160.8 ps, worst hold 6.2 ps
  ECO: 12 new or resized cells, 21 nets routed again
  [INFO DRT-0199]   Number of violations = 533.
  [INFO DRT-0199]   Number of violations = 383.
  [INFO DRT-0199]   Number of violations = 379.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  ECO after slow: worst setup 20.2 ps, worst hold 10.4 ps
  ECO after fast: worst setup 160.7 ps, worst hold 9.7 ps
  Elapsed (wall clock) time (h:mm:ss or m:ss): 53:03.07
  Maximum resident set size (kbytes): 32212972

The repaired database before routing (``5_4_eco_placed.odb``), the routed one (``5_4_eco.odb``) and the final database have
the same SHA-1 as eco-11's (final ``90ab73765eda376ba14b79c49868aeb200889f65``), and so do the final netlist, DEF and SDC. The
final SPEF and GDS differ only in the time at which they were written. The route step took 45 minutes (eco-11: 68 minutes,
with other runs beside it), 31.5 GB at its peak.

The third route attempt for real (eco-13)
-----------------------------------------

Until now the ECO's third route attempt, which takes the wires off every signal and clock net and routes the block again along
the stored guides, had run only with the router stubbed out. ``make eco_attempt ECO_ATTEMPT=3`` (commit c02da06) ran it for real
on a copy of the release build's repaired database (``5_4_eco_placed.odb`` of eco-11 and eco-12), at the pinned eight threads,
from 23:23 to 00:25:

::

  ECO route attempt 3: wires taken off all 88789 routed nets, guides kept
  [INFO DRT-0199]   Number of violations = 24147.
  [INFO DRT-0199]   Number of violations = 3102.
  [INFO DRT-0199]   Number of violations = 2484.
  [INFO DRT-0199]   Number of violations = 45.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 1.
  ... (the same line 42 times in all)
  ECO after slow: worst setup 24.0 ps, worst hold 9.2 ps
  ECO after fast: worst setup 156.0 ps, worst hold 7.5 ps
  Elapsed (wall clock) time (h:mm:ss or m:ss): 1:02:17
  Maximum resident set size (kbytes): 32238636

The router took 57 minutes and 48 passes, and left one violation that no pass after the seventh removed. Its report names an
M2 wire of ``snap_wdata[399]`` at the west edge of the east snapshot macro (``u_snap_hi``, placed at x = 115.166 um in the
final DEF), with the macro as the other party:

::

  violation type: Metal Spacing
  	srcs: net:snap_wdata\[399\] inst:u_snap_hi/u_macro
  	bbox = (115.1510, 180.6660) - (115.1660, 180.6840) on Layer M2

The route step nevertheless wrote its database and the target passed, because the step did not read what the router left: had
the first attempt ever ended this way, the stage would have passed a layout with a router violation on to the final stage. Two
further points from the run: the whole route again gave setup at SS of +24.0 ps, better than the first attempt's +20.2 ps,
but hold at FF of +7.5 ps, under the ECO's 9 ps margin, since the repair is not run again after routing; and the wire length,
655,514 um, is that of the incremental route (655,572 um) within 0.01%.

What changed (commit 4a0da56): the route step deletes the router's report before routing, counts its violations afterwards, and
fails the attempt without a database when the count is not zero or the report is missing. The stage then goes to the next
attempt, and after the third it stops. So a third attempt like eco-13's now stops the stage rather than passing the violation
on. What it does not change: the third attempt itself still leaves that violation on this database, so it is not yet a way
out of a stop of the first attempt here; a fourth step that routes again the nets that the report names is the next thing to
try, and has not been written.

``make eco_route_check`` checks the new verdict with the router stubbed out (``tests/eco/route_check.tcl``): a stub that writes
one violation, one that writes no report and one that writes an empty report, on a copy of the repaired database. On the
current route step (4e405ef) all three come out as expected, and on the route step of c02da06 the first two are wrong, as they
should be, since that step read no report:

::

  ECO route check, report violation: as expected (ECO route attempt 1: 1 violations left after detailed routing (...))
  ECO route check, report none: as expected (ECO route attempt 1: the router wrote no report (...))
  ECO route check, report clean: as expected (the step reached the fillers)
  ECO route check: PASS, 3 of 3 cases as expected

  (c02da06's route step)
  ECO route check, report violation: WRONG, expected '1 violations left after detailed routing', got 'the step reached the fillers'
  ECO route check, report none: WRONG, expected 'the router wrote no report', got 'the step reached the fillers'
  ECO route check: FAIL, 2 of 3 cases wrong

The ECO stage with the route step's check (eco-14)
--------------------------------------------------

Commits 4a0da56 and 4e405ef changed the route step of ``flow/eco.tcl`` (the check above and its comment), so ``make final`` in
the release build's folder, pulled to 4e405ef, redid the ECO and final stages again, at the pinned eight threads, from 00:53 to
01:43. A first start at 4a0da56 was stopped after four minutes, in the measuring session, to correct the comment's pass count;
the whole stage then ran again from its start.

::

  ECO: 12 new or resized cells, 21 nets routed again
  [INFO DRT-0199]   Number of violations = 533.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  ECO route attempt 1: 0 violations left
  ECO after slow: worst setup 20.2 ps, worst hold 10.4 ps
  ECO after fast: worst setup 160.7 ps, worst hold 9.7 ps
  Elapsed (wall clock) time (h:mm:ss or m:ss): 50:11.13
  Maximum resident set size (kbytes): 32037052

The same seven passes as eco-11 and eco-12, and the same databases to the byte: repaired ``9c9c51f5…``, routed ``dedc16be…``
and final ``90ab73765eda376ba14b79c49868aeb200889f65``, with the same final netlist, DEF and SDC. The final GDS and SPEF differ
from eco-11's only in the time at which they were written (the GDS compared record by record with the dates of its library and
structure headers left out, the SPEF line by line without its ``*DATE``). The route step took 43 minutes.
