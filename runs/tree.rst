Clock tree and scan order for release 1.1
=========================================

Release 1.0 signs off with 11,939 hold buffers, 13.8% of its cells, and a port-register skew of 43.0 ps at SS against
45.45 ps. The runs below read where those buffers come from on release 1.0's own database, and then rebuild the scan order
and the tree's balance so that the repair has less to do. ``scripts/tree_report.tcl`` gives every figure here: the clock
arrival of the scan flops by branch of the tree (a branch is the clock gate above a flop, or the clock port for ungated
flops), the scan hops by the branches they join and by the skew across them, and the hold buffers and hold shortfall on
the worst short path to every register data pin, SRAM pin and output port.

tree-1: the cause on release 1.0
--------------------------------

tree-1 ran the report on release 1.0's final database with sign-off's extracted parasitics (signoff-14) at FF and SS.

Arrival by branch
~~~~~~~~~~~~~~~~~

The builder hangs each clock gate at a tap of a chain of delay buffers (``delaybuf_*``), chosen from its own delay estimate.
The gated branches come out up to 50 ps apart, and the residual port 1 holding registers sit 45 ps after the ungated ones at
SS. Late-edge arrival in ps:

.. list-table::
   :header-rows: 1

   * - Branch
     - Flops
     - FF mean
     - FF min to max
     - SS mean
     - SS min to max
   * - ungated (``core_clk``)
     - 4,680
     - 197.2
     - 181.0 to 245.3
     - 322.6
     - 299.7 to 383.8
   * - ``u_intake`` holding 0, 1, 2, 3
     - 4 x 256
     - 198.0, 226.5, 194.7, 187.1
     - 178.0 to 231.0
     - 316.1, 367.2, 316.6, 298.4
     - 289.6 to 371.3
   * - ``u_readout`` output, select, skid
     - 1,537
     - 201.8, 207.4, 197.7
     - 175.2 to 245.0
     - 311.8, 316.1, 305.2
     - 281.8 to 366.8
   * - ``u_ctx_file`` base, store
     - 2 x 448
     - 214.1, 203.7
     - 197.6 to 218.5
     - 351.5, 334.5
     - 328.7 to 356.0
   * - ``u_ctx_file`` entries (64 gates of 7)
     - 448
     - 201.1 to 248.9
     -
     - 326.8 to 411.0
     -
   * - ``apb_pclk``
     - 543
     - 255.8
     - 237.5 to 265.4
     - 386.0
     - 370.2 to 395.5

Scan hops
~~~~~~~~~

The chains of release 1.0 run in horizontal bands, so 5,608 of the 10,104 hops join flops on different leaves. Hold on such a
hop is judged across the skew of the two leaves and across the 5% derate on the part of the tree that the two do not share,
so even a hop with no skew at all gets buffers, while within one leaf it seldom does. At FF:

::

  Scan hops by capture-minus-launch clock arrival, FF: hops, hops with hold buffers, hold buffers (within one leaf / across leaves)
   -1000 to    -20 ps       0     0     0   /    167    14    18
     -20 to    -10 ps       0     0     0   /    377   147   189
     -10 to     -5 ps       0     0     0   /    408   188   254
      -5 to      0 ps    2377   312   312   /   1847  1044  1402
       0 to      5 ps    2118   338   338   /   1836  1177  1726
       5 to     10 ps       0     0     0   /    441   349   781
      10 to     15 ps       0     0     0   /    270   248   682
      15 to     20 ps       0     0     0   /     98    90   287
      20 to     30 ps       0     0     0   /     88    87   326
      30 to     40 ps       0     0     0   /     56    55   224
      40 to   1000 ps       0     0     0   /     21    20    91

The 6,630 scan-input buffers sit on 650 of the 4,495 hops within a leaf (one each) and on 3,419 of the 5,608 hops across
leaves (5,980). By branch pair, the read-out's three gated stages lead (1,485 buffers on hops between them), then the context
file's store to base plane (440). The first rows at FF (hops, hops with buffers, buffers, hops within one leaf, mean skew):

::

  core_clk                         -> core_clk                          4505   674   715  2786    -0.0
  u_ctx_file/u_store_gate/u_icg    -> u_ctx_file/u_base_gate/u_icg       175   175   440     0    10.3
  u_readout/u_skid_gate/u_icg      -> u_readout/u_output_gate/u_icg      167   166   392     0     4.3
  u_readout/u_skid_gate/u_icg      -> u_readout/u_select_gate/u_icg      119   119   325     0     7.3
  u_readout/u_select_gate/u_icg    -> u_readout/u_output_gate/u_icg      112    91   214     0    -3.0
  u_readout/u_output_gate/u_icg    -> u_readout/u_select_gate/u_icg      118    91   197     0     3.9
  u_readout/u_select_gate/u_icg    -> u_readout/u_skid_gate/u_icg        129    99   190     0    -7.8
  u_readout/u_output_gate/u_icg    -> u_readout/u_skid_gate/u_icg        165   115   167     0    -4.8
  u_intake/g_holding[3]            -> u_intake/g_holding[3]              238   148   150   162     0.0
  apb_pclk                         -> apb_pclk                           542   125   128   362    -0.0

Port inputs
~~~~~~~~~~~

The inputs' minimum delay of zero counts from the reference register's early arrival, and the capture register is timed
at its late arrival, with no common path to take back. At FF that 10% between early and late alone is about 20 ps of a
200 ps tree. A residual port 1 input, at FF:

::

     1    9.6   12.8  185.9 v resid1_data[255] (in)
     1    0.6   14.8  200.7 v hold17486/Y (BUFx2_ASAP7_75t_L)
     ...   seven hold buffers and the input buffer in all
                 0.0  269.2 v u_intake/g_holding[1].block[255]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 2.1  231.0 ^ u_intake/g_holding[1].block[255]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The reference register is clocked at 173.1 ps and holding register 1 at 231.0 ps. Holding gate 1 hangs after four of the
builder's delay buffers and adds three levels of its own, so port 1 needs 58 ps more than the others. By path, at FF:

.. list-table::
   :header-rows: 1

   * - Worst short path
     - Endpoints
     - With buffers
     - Hold buffers
   * - ``resid0_data`` to holding 0
     - 256
     - 256
     - 853
   * - ``resid1_data`` to holding 1
     - 256
     - 256
     - 1,456
   * - ``resid2_data`` to holding 2
     - 256
     - 256
     - 677
   * - ``resid3_data`` to holding 3
     - 244
     - 244
     - 576
   * - ``desc_data`` to ungated registers
     - 80
     - 51
     - 170
   * - holding 1 to SRAM write data
     - 256
     - 228
     - 635
   * - holding 3 to SRAM write data
     - 256
     - 175
     - 450
   * - read-out select to skid
     - 512
     - 247
     - 405
   * - read-out skid to output
     - 477
     - 259
     - 322

SRAM write data
~~~~~~~~~~~~~~~

The SRAM's write data holds for 50 ps after its clock in the typical-only model, which the SDC derates by 10%. The flow clocks
each SRAM from a level of its writers' branch about 70 ps ahead of them at SS, through a buffer of its own. The residual banks
are written from the holding registers, and bank 1's writers are holding register 1, the latest branch of the tree, so bank 1
came out at 297.4 ps against writers at 367.2 ps and bank 3 at 249.6 ps against 298.4 ps. The 1,181 write-data buffers sit
almost all on banks 1 and 3 (1,085 of them), where the level chosen at placement lost its lead once routed.

tree-2 to tree-4: trials on the builder's tree
----------------------------------------------

The trials ran ``flow/post_cts.tcl`` without its repair on the tree that the builder leaves before the flow's own steps. That
tree is the release build's (the tree step at commit 142000a repeated cts-15's database to the byte). Each trial was judged
with ``scripts/tree_report.tcl`` at FF with placement parasitics, by the hold slack that the repair would have to find at its
10 ps margin, in steps of 10 ps (about one hold buffer each).

tree-2 took the builder's delay buffers out and balanced the tree with pads alone. The flops then spread from 271 ps to 530 ps
at SS, because each delay buffer also drives two to five leaves, so their loads fell on one net. The delay buffers stay.

tree-3 kept them, padded every early branch up to the 90th percentile of the flops' arrival at SS, and stitched the chains
again in the tree's depth-first order (``flow/scan_restitch.tcl``). tree-4 added two things. Registers that capture straight
from a data input (through the input buffer only) are balanced to 30 ps ahead of the target, since their hold counts from the
reference register's early edge with nothing shared to take back. A branch more than half a pad step late is moved up past the
builder's delay buffer that feeds it, which took the latest flops at SS from 436 ps to 406 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Steps short on scan inputs
     - Steps short on data pins
     - Worst port input at FF
     - Pads
   * - builder's tree
     - 3,790 (2,323 pins)
     - 2,370 (1,192 pins)
     - -33.1 ps (port 1)
     -
   * - tree-3
     - 87 (76 pins)
     - 3,966 (1,406 pins)
     - -34.1 ps (port 3)
     - 133
   * - tree-4
     - 86 (76 pins)
     - 2,119 (1,277 pins)
     - -26.7 ps (port 3)
     - 127

The builder's tree has its SRAM clock pins still held out, so its data-pin figure leaves out the SRAMs. Stitching by the tree
takes 97% of the shortfall off the scan inputs: 9,333 of the 10,103 hops now stay within one leaf. Balancing alone moved the
shortfall between branches more than it removed it. The residual ports' inputs carry most of what is left, and the read-out's
select-to-skid paths most of the rest.

cts-16 and cts-17: the tree step with the new order and balance
---------------------------------------------------------------

cts-16 ran the whole tree step (``make cts``'s own step, with its repair) on place-14's database with tree-4's scripts, and
cts-17 again with the port input registers 25 ps ahead instead of 30 ps. ``make hold_census`` on each tree database:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Data pins
     - Scan inputs
     - SRAM write data
     - ``u_intake``
     - Setup, hold after the repair
     - Port registers off the mean at SS (estimate)
   * - cts-15 (release 1.0)
     - 7,698
     -
     -
     -
     -
     - +23.3 ps, +7.9 ps
     -
   * - cts-16, lead 30 ps
     - 2,703
     - 2,445
     - 86
     - 247
     - 1,871
     - +23.7 ps, +8.5 ps
     - -34.3 ps
   * - cts-17, lead 25 ps
     - 3,050
     - 2,807
     - 83
     - 231
     - 2,063
     - +21.5 ps, +8.5 ps
     - -32.6 ps

cts-15's count is its log's, before the census existed. The skew column is ``tree_report.tcl``'s late-edge figure with placement
parasitics, the holding register farthest from the mean of all core registers. Sign-off takes the midpoint of the early and
late edges on extracted wires, so the column only ranks the runs. cts-16's holding registers reached 34 ps ahead of the mean,
too close to the 35 ps aim, so cts-17 takes 5 ps of the lead back at the cost of 347 buffers on the residual ports.

At global route the flow used to repair hold with 16 ps. On cts-16's tree that margin would have caught 1,338 scan inputs and
1,211 data pins that the tree step had left between 10 ps and 16 ps, nearly all scan hops within one leaf, whose skew routing
hardly changes. Global route now keeps the tree step's 10 ps, and the ECO stage repairs whatever routing takes below its own
margin.

grt-15: global route of cts-17
------------------------------

Global route found no overflow on any layer (M2 and M3 at 39% of their resources, 773,162 um of wire), and its repair with the
10 ps hold margin added 309 hold buffers for 331 endpoints. The whole step took 6 minutes, against 43 minutes for grt-14, whose
16 ps margin kept its repair busy. ``make hold_census`` on grt-15's database:

::

  Hold buffers
    3359 of 78278 standard cells (4.3%), 244.9 um2
    BUFx2_ASAP7_75t_L          3359
  By kind of endpoint             buffers       um2  endpoints
    flop D                           3107     226.5       2278
    flop SI                            97       7.1         82
    SRAM write data                   231      16.8        177
    clock-gate enable                   1       0.1          2

Most of what is left is on the residual ports' inputs (``u_intake``, 2,063 buffers after the tree step), where each bit needs
one to three buffers even with its holding register 25 ps ahead. The SRAM clocking of release 1.0 (each SRAM on a buffer of its
own, about 70 ps ahead of its writers at SS) stays, because its write data now needs 231 buffers against 1,181 in release 1.0.

route-8 and eco-15: the clean build at b90b80d
----------------------------------------------

``make signoff`` in a fresh clone at commit b90b80d with an empty build folder, started at 11:21. Synthesis, floorplan and
placement gave the same placement as release 1.0, and the tree step and global route repeated cts-17 and grt-15 to their
counts (3,050 and 309 hold buffers). Global route ended at 12:13.

Detailed routing (route-8) took 1 hour 55 minutes, 1 hour 49 minutes of it in the router's own passes at eight threads, and
left one violation, which stayed through its last passes (``5_route_drc.rpt``):

::

  violation type: Metal Spacing
          srcs: net:snap_wdata\[335\] inst:u_snap_hi/u_macro
          bbox = (115.1510, 184.0860) - (115.1660, 184.1040) on Layer M2

The net runs from ``u_snapshot/_0907_`` (an AO21x2 at 112.6, 183.3 um) to ``wd_in[79]`` of ``u_snap_hi``, an M4 pin of
36 by 24 nm at the macro's west edge (115.166, 193.968 um). The violation is an M2 line end 15 nm from the macro's M2
obstruction, 10 um below that pin; eco-13's, on ``snap_wdata[399]``, was at the same edge. The nearest M3 track outside the
edge is 29 nm from it. The same distance is 23 nm at the residual banks' pin edges and 35 nm at ``u_snap_lo``'s, and neither
has had a violation, so the track offset alone does not explain it; this was read from the database and not tried. An M2
routing obstruction along each macro's pin edge, which the router would have to keep its line ends out of, is the candidate
for the next route and has not been run. The ECO stage routes the nets of its repair again and writes no database while its
router reports a violation (flow/eco.tcl), so the stage's verdict on this one is taken there. Its first route attempt
started at 14:16; by 15:12 its passes had left 1,024, 460 and 437 violations. No later state of the run is recorded
here.

The ECO stage's measure step (eco-15) extracted the routed wires and read, before any repair:

::

  ECO before slow: worst setup 27.2 ps, worst hold 18.8 ps
  ECO before fast: worst setup 166.3 ps, worst hold -1.0 ps

Its repair step put in 220 hold buffers for the 9 ps margin (226 new or resized cells, 450 nets to route again). The worst
endpoint before it was ``u_intake/g_holding[2].block[158]``, a residual-port input.

``make hold_census`` on route-8's database, before the ECO, counts what the tree step and global route left:

::

  Hold buffers
    3359 of 78278 standard cells (4.3%), 244.9 um2
  By kind of endpoint             buffers       um2  endpoints
    flop D                           3107     226.5       2278
    flop SI                            97       7.1         82
    SRAM write data                   231      16.8        177
    clock-gate enable                   1       0.1          2

With the ECO's 220, the final database would hold 3,579, against 11,939 in release 1.0 and the 4,000 aimed at; the census on
the final database is the figure that counts.

``scripts/tree_report.tcl`` on route-8's database with the ECO's extracted wires (5_4_eco_before.spef) at SS and FF, late
edges, mean over the scan flops of each branch (ps):

.. list-table::
   :header-rows: 1

   * - Branch
     - SS
     - FF
   * - ungated ``core_clk`` registers (4,680)
     - 348.4 (337.7 to 404.7)
     - 213.2 (204.1 to 258.9)
   * - residual holding registers, ports 0 to 3 (256 each)
     - 330.4, 330.1, 333.5, 332.8
     - 206.4, 208.5, 205.1, 207.3
   * - read-out select, skid, output (512 each)
     - 348.1, 356.9, 360.8
     - 226.7, 229.3, 231.8
   * - context store and base (448 each)
     - 362.3, 360.5
     - 218.0, 219.0
   * - ``apb_pclk`` (543)
     - 401.5
     - 265.0

::

  Core port registers, SS: 1780, mean of all core registers 349.9 ps, farthest u_intake/g_holding[1].block[145]$_DFF_P_ at -25.5 ps
  Core port registers, FF: 1780, mean of all core registers 216.6 ps, farthest u_readout/winres_data[503]$_DFF_P_ at +23.7 ps

On release 1.0's final database the same measure read +46.4 ps at SS where sign-off read 43.0 ps (tree-1), so the 25.5 ps here
points to a sign-off figure well inside the 35 ps aim; sign-off's own figure is the one that counts. The scan hops: 9,332 of
10,104 stay within one leaf, all with their capture within 5 ps of their launch, and 8 scan inputs are short of the 10 ps
margin at FF before the ECO. What is short of the margin at FF is on functional D pins (297 endpoints), mostly the residual
ports' inputs (resid1 75 steps of 10 ps, resid2 59, resid3 28) and the read-out's skid-to-output paths (70). The SRAMs'
clock pins are reached at 162 to 189 ps at FF, ahead of the registers' 216.6 ps mean, as in release 1.0.

route-9 and eco-16: the first M3 track at the SRAM edges taken out
------------------------------------------------------------------

route-8's violation is the pattern of OpenROAD-flow-scripts issue 2382 (asap7/swerv_wrapper): the global router counts the one
M3 track just outside a macro's edge as capacity in the GCell that straddles the edge, and the detailed router then has no legal
M2-M3 via on it, since the via's M2 landing (9 nm half width plus its extension for the minimum area) reaches into the 18 nm
M2 spacing of the macro's obstruction. Commit 3f10144 puts an M3 routing obstruction over that first outside track along each
vertical edge of the six SRAMs, over the macro's height, before global route (``flow/macro_edge_tracks.tcl``, sourced from
``flow/pre_global_route.tcl``); the second track keeps the 18 nm M3 spacing to it, so one track per edge is lost. The macros'
M4 pins are reached on M4 and are not covered. The step prints the distance of the track it takes out at each edge:

::

  Macro edge tracks: u_resid_bank0/u_macro, M3 tracks at 0.027 um west and 0.023 um east of its edges taken out
  ... (the same for u_resid_bank1 to 3)
  Macro edge tracks: u_snap_hi/u_macro, M3 tracks at 0.029 um west and 0.021 um east of its edges taken out
  Macro edge tracks: u_snap_lo/u_macro, M3 tracks at 0.015 um west and 0.035 um east of its edges taken out
  Macro edge tracks: 12 M3 obstructions

The build ran in a fresh clone with an empty build folder: synthesis to the tree step at 76948bb (whose inputs to those stages
are the same as 3f10144's), then ``make final`` at 3f10144 in the same folder, so it is not the release's uninterrupted run;
its final database is what ``--record`` reads. The tree step repeated cts-17 (3,050 hold buffers). Global route, with the
obstructions, had no overflow on any layer, 772,927 um of wire (grt-15: 773,162 um) and put in 318 hold buffers (grt-15: 309).

Detailed routing (route-9) took 2 hours 2 minutes, 1 hour 54 minutes of it in the router's passes at eight threads, peak
memory 30.1 GB, and left no violation:

::

  [INFO DRT-0199]   Number of violations = 23758.
  [INFO DRT-0199]   Number of violations = 2884.
  [INFO DRT-0199]   Number of violations = 2113.
  [INFO DRT-0199]   Number of violations = 73.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 644191 um.

``make hold_census`` on route-9's database, before the ECO:

::

  Hold buffers
    3368 of 78288 standard cells (4.3%), 245.5 um2
  By kind of endpoint             buffers       um2  endpoints
    flop D                           3113     226.9       2281
    flop SI                           100       7.3         85
    SRAM write data                   231      16.8        177
    clock-gate enable                   1       0.1          2

The ECO stage's measure step (eco-16) on the extracted wires, before repair:

::

  ECO before slow: worst setup 21.6 ps, worst hold 18.9 ps
  ECO before fast: worst setup 158.2 ps, worst hold -0.0 ps
  ECO read: 19 pins over their slew limit
  ECO: 226 new or resized cells, 450 nets routed again

The ECO's first route attempt left no violation, in seven passes and about 1 hour 25 minutes (the first two passes, over the
whole die, took 24 and 28 minutes):

::

  [INFO DRT-0199]   Number of violations = 858.
  [INFO DRT-0199]   Number of violations = 444.
  [INFO DRT-0199]   Number of violations = 435.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  ECO route attempt 1: 0 violations left
  ECO after slow: worst setup 20.6 ps, worst hold 18.7 ps
  ECO after fast: worst setup 157.5 ps, worst hold 7.6 ps

``make final`` ended at 20:57 with the final database (SHA-1 ``bceab9f660648bb925eb38d6d35bbd51be6d8789``). On it,
``make hold_census`` counts 3,589 hold buffers of 78,512 cells (4.6%), 261.6 um², against 11,939 of 86,779 (13.8%) in release
1.0:

::

  Hold buffers
    3589 of 78512 standard cells (4.6%), 261.6 um2
  By kind of endpoint             buffers       um2  endpoints
    flop D                           3333     243.0       2303
    flop SI                           101       7.4         86
    SRAM write data                   231      16.8        177
    clock-gate enable                   1       0.1          2

``scripts/tree_report.tcl`` on the final database with the ECO's extracted wires (5_4_eco_after.spef), late edges:

::

  Core port registers, SS: 1780, mean of all core registers 350.3 ps, farthest u_intake/g_holding[1].block[145]$_DFF_P_ at -27.4 ps
  Core port registers, FF: 1780, mean of all core registers 217.1 ps, farthest u_readout/winres_data[503]$_DFF_P_ at +23.9 ps

The own scripts on that database, run after signoff-15 with its parasitics (``make -k xprop probe scan_sim check_floorplan
check_layout``), all passed: XPROP PASS, PROBE PASS (4 cycles from decision to first bin), SCAN SHIFT PASS (8 chains of 1,263
flops), FLOORPLAN PASS and LAYOUT PASS (SLVT 13.71% of 78,512 cells, keep-out free of cells and of M1 to M4 shapes, fence
holding 18,018 of 18,018 cells). ``make views`` wrote the views from it (21:20) and printed the clock insertion delay at the
``core_clk`` port registers, mean of early and late with the earliest and latest in brackets (ps), against release 1.0's
(views-3):

::

  SS  317.8 [274.9, 375.2]   (1.0: 297.2 [243.5, 371.3])
  TT  242.3 [209.6, 286.8]   (1.0: 226.4 [185.1, 280.9])
  FF  200.9 [173.8, 241.0]   (1.0: 187.6 [153.1, 231.0])

These views are of a database that is not signed off and are not release views; ``make check_views`` on them had not ended
when this was written.

The clock tree's pads and the clock power
-----------------------------------------

signoff-15 read the clock part of the power at TT 0.37 mW above release 1.0's. The final database of route-9 and eco-16 holds
1,686 ``BUFx12f`` cells: 94 are the balancing pads of ``flow/clock_balance.tcl`` (``clkpad_*``), which release 1.0 did not
have, and the other 1,592 the builder's tree and delay buffers and the flow's own clock buffers. ``make clock_power``
(``scripts/clock_power.tcl``, written for this) sums the power of each cell that drives a clock net, on that database at SS with
its SPEF and the tool's default activity (not sign-off's workload, nor TT), by the cell's name and master (clock-power-1, first
rows; mW):

::

  Clock cells: 1854, 8.634 mW at the slow corner, default activity
    kind                                 master        cells        mW  share
    clkbuf_leaf_#_core_clk_regs          BUFx12f         278     3.091  35.8%
    g_entry\[#\].entry_clk               BUFx12f         272     1.242  14.4%
    clkbuf_#_#_#_core_clk_regs           BUFx12f          46     0.799   9.3%
    output_clk                           BUFx12f          48     0.514   6.0%
    clkpad_#                             BUFx12f          94     0.386   4.5%
    select_clk                           BUFx12f          46     0.364   4.2%
    base_clk                             BUFx12f          25     0.280   3.2%
    delaybuf_#_core_clk                  BUFx12f          32     0.272   3.1%

The report stops with an error when it can't open the database; that was seen once, on a path with no database.

The pads take about as much as the clock part rose (0.39 mW here, 0.37 mW in sign-off's figure at TT), so they are the likely
cause. A pad is there for its delay, which a smaller buffer gives at a fraction of a ``BUFx12f``'s internal power, as long as
the branch it drives keeps its clock slew; that is the next attempt at the power target (``CLOCK_PAD_CELL``), to be judged at
the tree step. Release 1.0's database was not read here, so the rise is not split by cell against it.

eco-17t: a second ECO round for slew, tried on the record build's database
---------------------------------------------------------------------------

signoff-15's slew miss came from a net that the ECO's repair had not touched: its router laid it again while it cleared the
repair's own violations, and nothing judged slew after that. The route step now counts the pins over their slew limit on the
extracted wires after it routes (commit 164786b). A second round, which repairs slew alone on the routed result and routes that
again, was tried step by step on a copy of eco-16's final database and its extracted wires (``5_4_eco_after.spef``), on which
the flow's extraction counts 2 pins over the limit (sign-off's counted the same net):

- Repair in one session, fillers taken out after the SPEF was read: ``repair_design`` stopped with ``[ERROR EST-0104]
  inconsistent parasitics state``. The route step had tied the fillers to the supplies, and taking them out left the
  estimator with parasitics on those nets to renew. Renewing the estimate with the global router's guides before
  ``repair_design`` did not clear it.
- Fillers taken out in a session of their own first, then the repair: ``[ERROR RSZ-0074] Failed to build tree from global
  routes`` on the net of a flop it had resized; the guides that the database kept did not reach every pin of round 1's new
  cells (``EST-0026`` missing route to pin, 59 pins). Laying the guides again (``global_route``) in that first session did not
  change it.
- The same, with the repair's changed nets estimated along Steiner trees (``estimate_parasitics -placement`` and the SPEF read
  again over it): the repair ran, found 1 slew violation, resized 1 cell and put in 1 buffer, 3 nets to route again.

``flow/eco.tcl`` and the Makefile carry the third form as round 2; it runs only when round 1's result has a pin over the limit,
and when it leaves no routed result, round 1's database passes on.

Round 2's route step (the route step of round 1, unchanged) was first started on that repaired result at four threads and
stopped in its first pass to leave the memory to rel-12's router (below).

eco-17: round 2 run through the stage's own commands on the record build's database
-------------------------------------------------------------------------------------

A clone at ed037dc with a copy of the record build's folder (route-9 and eco-16, whose round 1 is what rel-12 was repeating)
ran the ECO stage's round-2 commands as ``make -n`` prints them from the Makefile, with the round-1 count that eco-16's extracted
wires give (2 pins) in ``5_4_eco_slew.txt``, from 01:31:

::

  ECO round 2: fillers out and guides laid again on round 1's database
  ECO read slow: worst setup 20.6 ps, worst hold 18.7 ps
  ECO read fast: worst setup 157.5 ps, worst hold 7.6 ps
  ECO read: 2 pins over their slew limit
  ECO round 2: 2 pins over their slew limit after the incremental start
  ECO round 2: 2 new or resized cells, 3 nets routed again
  [INFO DRT-0199]   Number of violations = 326.
  [INFO DRT-0199]   Number of violations = 314.
  [INFO DRT-0199]   Number of violations = 314.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  ECO route attempt 1: 0 violations left
  ECO after slow: worst setup 20.5 ps, worst hold 18.9 ps
  ECO after fast: worst setup 157.4 ps, worst hold 7.6 ps
  ECO after: 0 pins over their slew limit

The repair resized one cell and put in one buffer. Its route took 40 minutes 53 seconds at 14 threads (peak 33.5 GB), most of
it in the first pass over the whole die; the 326 violations of that pass are where the router met the guides that the unfill
step laid again. So round 2 adds about 55 minutes to the ECO stage when it runs. Setup and hold are unchanged to 0.1 ps.

cts-18t: smaller balancing pads, judged at the tree step
--------------------------------------------------------

The tree step ran again on the record build's placement (the same to the byte as release 1.0's and rel-12's) in a folder of its
own with ``CLOCK_PAD_CELL`` set to ``BUFx4f`` instead of ``BUFx12f`` and nothing else changed, at one thread. Each figure below is
read on the tree step's database (4_cts.odb) with placement parasitics: the pads and hold buffers from the step's log,
``make clock_power`` and OpenROAD's ``report_power`` at SS with the default activity, ``scripts/tree_report.tcl`` at SS.

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Pads
     - Hold buffers
     - Clock cells, mW
     - Pads, mW
     - Farthest core port register from the mean, SS
   * - ``BUFx12f`` (cts-17, as built)
     - 94
     - 3,050
     - 8.761
     - 0.419
     - -32.6 ps (``g_holding[1].block[145]``)
   * - ``BUFx4f``
     - 103
     - 3,397
     - 8.483
     - 0.190
     - -33.1 ps (``g_holding[3].block[101]``)
   * - ``BUFx6f``
     - 113
     - 3,048
     - 8.556
     - 0.256
     - -36.3 ps (``g_holding[3].block[101]``)

``BUFx4f`` pads take 0.28 mW off the clock cells, and ``report_power``'s sequential and combinational groups read the same to
its three digits (25.5 and 165 mW), but the tree step puts in 347 more hold buffers: a weaker pad's delay depends more on its
load than the 20 ps step that the balance counts with, so the branches land less evenly. On the record build's counts
(3,589 on the final database) that would leave about 3,940 against the 4,000 aimed at.

``BUFx6f`` pads (the same folder again, from the same placement) take 0.21 mW off the clock cells with the hold count of
``BUFx12f`` (3,048), and the farthest port register reads 3.7 ps further from the mean by this estimate, which read 32.6 ps for
a tree that sign-off measured at 25.7 ps. Global route on that tree (at 8 threads) had no overflow on any layer, 773,299 um of
wire (grt-15 on the record build: 772,927 um) and put in 277 hold buffers (318). Its detailed routing, started at 12 threads,
ended its first pass with 23,450 violations (route-9: 23,758) and was stopped there, to leave the machine's memory to the
sign-off runs on eco-17's database; whether it routes clean is not known. ``CLOCK_PAD_CELL`` stays ``BUFx12f`` in the flow.

rel-12: the clean build at 164786b, stopped in the ECO
------------------------------------------------------

``make signoff`` in a fresh clone at commit 164786b (detailed routing and the ECO's route on 14 threads, the steps before on 8)
with an empty build folder, started at 22:56. Synthesis, floorplan, placement and the tree step gave the same databases to the
byte as the record build's (SHA-1 of 1_synth, 2_floorplan, 3_place and 4_cts equal); global route put in the same 318 hold
buffers. Detailed routing took 1 hour 21 minutes at 14 threads (1,086% of one core, peak 32.3 GB) against 2 hours 2 minutes at
8, and went through the same passes to the same wire length:

::

  [INFO DRT-0199]   Number of violations = 23758.     (pass time 19 min 25 s; route-9 at 8 threads: 31 min)
  [INFO DRT-0199]   Number of violations = 2884.      (24 min 26 s; 36 min)
  [INFO DRT-0199]   Number of violations = 2113.      (15 min 56 s; 25 min)
  [INFO DRT-0199]   Number of violations = 73.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 644191 um.

The ECO's measure and repair steps then printed eco-16's lines to the digit (setup +21.6 ps at SS, hold -0.0 ps at FF, 19 pins
over the slew limit, 226 new or resized cells, 450 nets routed again). With every step so far repeating the record build, its
route would have given eco-16's database again, whose slew sign-off fails (signoff-15), because this commit has no second
round. The build was stopped at 01:28 in the ECO's route, so that the machine could route the second round on that same
database instead (eco-17, below). Release 1.1 was therefore not made at this commit.

rel-13: release 1.1's build at 057f080
--------------------------------------

``make signoff`` in a fresh clone at commit 057f080 with an empty build folder, started at 04:51, with its sign-off run given
``--release --record`` on the command line (``SIGNOFF="signoff run signoff/batken_rdo.toml -j 12 --release --record"``) to
save a second run. Synthesis, floorplan, placement and the tree step gave the record build's databases to the byte (4_cts
SHA-1 ``547b8c0b…``, as the record build's), global route put in the same 318 hold buffers, and detailed routing went through
route-9's passes to the same 644,191 um of wire in 1 hour 25 minutes of router time at 14 threads (peak 33.2 GB; rel-12:
1 hour 21 minutes, with nothing else on the machine). The ECO stage repeated eco-16's first round and eco-17's second to the
digit:

::

  ECO before slow: worst setup 21.6 ps, worst hold 18.9 ps
  ECO before fast: worst setup 158.2 ps, worst hold -0.0 ps
  ECO read: 19 pins over their slew limit
  ECO round 1: 226 new or resized cells, 450 nets routed again
  [INFO DRT-0199]   Number of violations = 858.      (then 444, 435, 7, 2, 2)
  [INFO DRT-0199]   Number of violations = 0.
  ECO route attempt 1: 0 violations left
  ECO after fast: worst setup 157.5 ps, worst hold 7.6 ps
  ECO after: 2 pins over their slew limit
  ECO round 2: fillers out and guides laid again on round 1's database
  ECO round 2: 2 new or resized cells, 3 nets routed again
  [INFO DRT-0199]   Number of violations = 326.      (then 314, 314, 4)
  [INFO DRT-0199]   Number of violations = 0.
  ECO route attempt 1: 0 violations left
  ECO after slow: worst setup 20.5 ps, worst hold 18.9 ps
  ECO after fast: worst setup 157.4 ps, worst hold 7.6 ps
  ECO after: 0 pins over their slew limit

Round 1's route took 41 minutes 29 seconds of router time and round 2's 48 minutes 55 seconds (eco-17: 40 minutes 53
seconds). The final stage wrote the final database at 09:24 (SHA-1 ``3e8af9ea3da540369f05b8e8750b2a2faa798006``; eco-17's
database, made by the same commands in another folder, has another SHA-1, ``b1ed6b7f…``, and its figures are compared under
signoff-17). The whole build took 4 hours 33 minutes, peak 34.7 GB.

The sign-off step then stopped at once: ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``. The own scripts that the recipe runs next all passed but ``check_layout``, which failed on the missing parasitics of
that run (``FAIL clock tree: missing ['build/signoff/batken_rdo/parasitics/SS.spef', ...]``), so ``make signoff`` ended in
error at 09:33. On the same build folder, the Makefile's sign-off command was run again with ``--record`` (signoff-17) and
the own scripts after it, and the release run from the project folder (signoff-18) beside it (runs/signoff.rst).

``make hold_census`` on the final database:

::

  Hold buffers
    3589 of 78513 standard cells (4.6%), 261.6 um2
    BUFx2_ASAP7_75t_L          3589
  By kind of endpoint             buffers       um2  endpoints
    flop D                           3333     243.0       2303
    flop SI                           101       7.4         86
    SRAM write data                   231      16.8        177
    clock-gate enable                   1       0.1          2

(rows with no buffer left out; 77 buffers feed more than one kind of endpoint and count under each). Release 1.0 had 11,939:
6,630 on scan inputs, 5,514 on data pins and 1,181 on SRAM write data (tree-1).

``scripts/tree_report.tcl`` on the final database at FF with the ECO's extracted wires, scan hops by capture-minus-launch
clock arrival (hops, hops with hold buffers, hold buffers, within one leaf / across leaves):

::

     -1000 to    -20 ps       0     0     0   /      5     0     0
       -20 to    -10 ps       0     0     0   /     11     0     0
       -10 to     -5 ps       1     0     0   /     28     1     1
        -5 to      0 ps    4119     0     0   /    335    27    29
         0 to      5 ps    5212     0     0   /    347    44    51
         5 to     10 ps       0     0     0   /     29    11    12
        10 to     15 ps       0     0     0   /      8     2     4
        15 to     20 ps       0     0     0   /      3     0     0
        20 to     30 ps       0     0     0   /      3     1     4
        30 to     40 ps       0     0     0   /      2     0     0
        40 to   1000 ps       0     0     0   /      1     0     0

9,332 of the 10,104 hops (the eight from ``scan_in`` counted) join flops on one leaf, with no hold buffer on any of them; of
the 772 that cross between leaves, 86 carry 101 buffers. Release 1.0 had 4,495 hops within a leaf and 5,608 across, with
6,630 buffers on scan inputs (tree-1). The figures differ by a few hops between bins from the record build's final database
(eco-16's), whose ECO wires were not the same.

rel-14: release 1.2's build, the mended RTL at 6a43412 and f39c340
------------------------------------------------------------------

``make final`` in a fresh clone at 6a43412 with an empty build folder, started at 19:11, on the RTL with the five mends at resets
and status crossings (commit 6a43412). The netlist has 73,594 cells after synthesis and 10,128 scan flops, 24 more than
release 1.1's (among them the Gray count's third synchronizer stage and the CORE_RESET hold counter), so the chains are 8
of 1,266 flops. The stages ran without a stop: synthesis to 19:14, floorplan 19:15, placement 19:28, the tree step 19:37, routing
20:32, the ECO 21:14 and the final stage 21:18, 2 hours 7 minutes in all (peak 34.4 GB). This machine ran detailed routing in 47
minutes of router time at 14 threads, against 1 hour 25 minutes for rel-13.

::

  Clock balance: target 373.6 ps at the slow corner, 9569 core flops from 291.1 to 413.5 ps
  Clock balance: 153 pads
  [INFO RSZ-0032] Inserted 249 hold buffers.                 (global route, besides 29 repair buffers)
  Total                4439213       1110511   25.02%    0 /  0 /  0   (global route overflow)
  [INFO DRT-0199]   Number of violations = 23858.   (then 3019, 1903, 53, 8, 8, 0; 643,277 um)
  ECO before slow: worst setup 21.2 ps, worst hold 11.7 ps
  ECO before fast: worst setup 195.1 ps, worst hold 3.3 ps
  ECO read: 0 pins over their slew limit
  ECO round 1: 40 new or resized cells, 80 nets routed again
  [INFO DRT-0199]   Number of violations = 572.     (then 418, 418, 12, 6, 5, 5, 0)
  ECO after slow: worst setup 21.1 ps, worst hold 12.4 ps
  ECO after fast: worst setup 195.0 ps, worst hold 4.9 ps
  ECO after: 0 pins over their slew limit

With no pin over the slew limit after round 1, the ECO's second round did not run. The hold repair at FF stopped at 4.9 ps,
under its own 9 ps margin but above sign-off's zero.

The first sign-off run on this database, signoff-19 (``make signoff`` with ``--record`` from the project folder, with ``build``
linked to the clone's build folder), failed one item (runs/signoff.rst):

::

  FAIL  clocks       15 of 16 items passed, 1349 s
          fail port_skew/func/FF/core_clk: 0.045788 ns (at most 0.04545), u_lane0/row_coef[103]$_DFF_P_/CLK at 0.2525,
          mean 0.2067; 1 of 1793 port registers over

The register is the head of scan chain 0, so its SI pin makes it a port register of ``scan_in[0]``. Its leaf,
``clkbuf_leaf_268_core_clk_regs`` (``BUFx12f``, 16 ``u_lane0`` flops near the south edge), arrives late at FF alone, since
the tree step balances at SS. The final stage now runs ``flow/port_skew.tcl`` on the ECO's result (commit f39c340): at FF
with the ECO's extracted wires, each leaf buffer that clocks a ``core_clk`` port register more than 37.45 ps after the
port registers' mean gets the SLVT twin of its cell, which has the same footprint and pins, so no wire changes. Its own
measure (inputs and outputs traced through buffers alone, 1,610 registers) reads later than sign-off's, so it trims with
margin:

::

  Port skew: u_lane0/row_coef\[103\]$_DFF_P_ at 273.2 ps, 64.2 ps after the mean, clocked by clkbuf_leaf_268_core_clk_regs (BUFx12f_ASAP7_75t_L)
  Port skew: u_readout/winres_data\[398\]$_DFF_P_ at 248.9 ps, 40.0 ps after the mean, clocked by stray_clkbuf_1 (BUFx12f_ASAP7_75t_L)
  Port skew: 1610 port registers, mean 208.9 ps at FF, worst 64.2 ps (u_lane0/row_coef\[103\]$_DFF_P_) before the trim, 2 leaf buffers to SLVT
  Port skew: worst 59.2 ps after the trim, worst hold at FF 4.9 ps before it and 4.9 ps after

The step fails when a late leaf has no twin left; run on its own output, where the leaf is already SLVT, it stopped with
``port skew: no SLVT twin for BUFx12f_ASAP7_75t_SL``. ``make final`` at f39c340 then ran the final stage alone (the other
stages' keys were unchanged) and wrote the final database at 22:11.

``make hold_census`` on the final database before the trim (the trim adds no buffer):

::

  Hold buffers
    4127 of 79750 standard cells (5.2%), 300.9 um2
  By kind of endpoint             buffers       um2  endpoints
    flop D                           3113     226.9       2416
    flop SI                           159      11.6        132
    SRAM write data                  1443     105.2        467
    clock-gate enable                   1       0.1          2

That is 538 more than release 1.1's 3,589, all of them and more on SRAM write data (1,443 against 231), while flop D pins
took 220 fewer. The cause was not analysed: the SRAM write data's hold depends on where placement put the residual holding
registers against the banks' pins, and placement differs with the new netlist.

``scripts/tree_report.tcl`` on the final database at FF with the ECO's extracted wires, scan hops by capture-minus-launch
clock arrival (hops, hops with hold buffers, hold buffers, within one leaf / across leaves):

::

     -1000 to    -20 ps       0     0     0   /      7     0     0
       -20 to    -10 ps       0     0     0   /     13     2     2
       -10 to     -5 ps       0     0     0   /     38     1     1
        -5 to      0 ps    4126     0     0   /    317    24    25
         0 to      5 ps    5233     0     0   /    345    75    87
         5 to     10 ps       0     0     0   /     32    21    22
        10 to     15 ps       0     0     0   /      6     2     4
        15 to     20 ps       0     0     0   /      5     5    10
        20 to     30 ps       0     0     0   /      4     1     4
        30 to     40 ps       0     0     0   /      1     0     0
        40 to   1000 ps       0     0     0   /      1     1     4

9,359 of the 10,128 hops (the eight from ``scan_in`` counted) join flops on one leaf, with no hold buffer on any of them; of
the 769 that cross between leaves, 132 carry 159 buffers (release 1.1: 772 across, 86 with 101 buffers).
