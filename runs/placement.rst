Placement at 909 ps
===================

Two placements of the full design were made on the same floorplan outline: 171.9 x 214.9 um of core at 53% starting utilization
(52.99% measured), with the keep-out at 6.02% of the core centred at (0.5999 W, 0.4001 H), the four banks in a column on the west
edge, the snapshot pair on the north edge with a 21.8 um channel, and 10,203 scan flops on eight chains of 1,275 or 1,276. The
tables give the slow corner with scan flops, clock gates, 5% OCV, 10% on the SRAMs and ideal clocks. ORFS's place stage repairs
only slew and capacitance, so a trial ``repair_timing`` was run on each placed database to see where setup would land.

place-1
-------

The fence was sized at 45% density (3,750 um², 10.1% of the core) and the scan flops were barred from resizing. The worst paths
were all in the context-update loop, running through a weak scan flop (SDFHx1, 140 ps from clock to QN), the 64-to-1 read mux,
the transition and the new-value broadcast to every entry.

::

  u_ctx_file/g_entry[46].value[4] -> u_ctx_file/g_entry[2].value[1]     slack -447.7
  worst slack max -447.7    tns max -321897.9

The trial repair reached -4.1 ps with the loop at +0.6 ps and 18.4% SLVT. A short global route overflowed and had not converged
after 19 of its 50 extra iterations. The overflow sat inside the fence and along the top edge of the keep-out.

place-2
-------

The fence was shrunk to 55% density (2,906 um², 7.9% of the core) so the loop is shorter, and the later stages may size the scan
flops (``SDF*`` stays barred in synthesis only, since synthesis must map plain flops for the swap).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - WNS / TNS at placement
     - -448 ps / -322 ns
     - -279 ps / -165 ns
   * - Context-update loop
     - -267 ps
     - -140 ps
   * - After trial repair: WNS, loop
     - -4.1 ps, +0.6 ps
     - 0.0 ps, +3.9 ps
   * - SLVT share after trial repair
     - 18.4%
     - 18.6%
   * - Fence
     - 10.1% of the core, 43% dense
     - 7.9% of the core, 55.7% dense
   * - Hold at FF before the tree
     - not checked
     - -14 ps

.. list-table:: Density by region, place-2
   :header-rows: 1

   * - Region
     - Density
   * - bank column and lanes
     - 50.6% of 9,320 um²
   * - south band
     - 30.1% of 5,791 um²
   * - east of the keep-out
     - 37.9% of 2,138 um²
   * - fence
     - 55.7% of 2,906 um²
   * - north band outside the fence
     - 34.2% of 4,394 um²
   * - whole core
     - 42.3% of 24,572 um²

The placer's own estimate has 1.33% of its tiles overflowing. A short global route of place-2 (two congestion iterations, no
clock tree) left 3,150 overflows at 28.5% average use, again in the fence and along the keep-out's top edge.

What failed and what it led to
------------------------------

- The placed database of place-2 fails the floorplan check on 10,158 unconnected supply pins: the buffers that placement repair
  adds carry no supply connection until the final report. ``flow/post_detail_place.tcl`` now runs ``global_connect`` after
  detailed placement. The same database with ``global_connect`` applied passes every item of ``scripts/check_floorplan.py``.
- The loop meets only with nearly every cell on it in SLVT, so it leaves nothing for clock skew and routed wires. The RTL was
  changed so that each context entry applies the transition to its own value, selected by a hit decoded from the registered
  batch, which takes the read mux and the broadcast out of the loop (place-3 below).
- The global placer counted every placement blockage inside the fence region and diverged, so the blockages are lifted during
  global placement and restored after it (``flow/lift_blockages.tcl``, ``flow/restore_blockages.tcl``).
- pdngen would not stack vias from M6 to M8 (PDN-0179), so the grid has narrow M7 straps (0.288 um at a 10.8 um pitch).
- ``scan_en`` under case analysis got no buffer tree for its 10,309 loads, so the resize step lifts the case analysis while the
  tree is built.

Not checked at this stage: hold in shift mode, and the cell that legalization moved by 97 um.

place-3
-------

place-3 ran the flow from synthesis on the context file with per-entry transitions. It used an intermediate form of that RTL, in
which each entry still indexed the transition table with its own flop's output and the bit estimator indexed its cost tables with
the registered state. Yosys turned both tables into ROMs and merged the flops into them, which added six flops to each entry
(16,885 cells in ``u_ctx_file`` against 9,169) and pulled the cost tables back into the read-mux cycle. The committed RTL decodes
both tables instead. place-3 is therefore not the committed RTL, and its figures show the direction only.

After global placement and the resize step, timed at SS with the same settings as above:

::

  u_bit_est/_5011_/D (SDFHx1_ASAP7_75t_L)   853.53  904.05  -50.52 (VIOLATED)
  u_ctx_file/_30783_/D (SDFHx1_ASAP7_75t_L) 858.42  871.07  -12.65 (VIOLATED)
  wns max -50.52
  tns max -331.04

The working plane, which set WNS at -279 ps in place-2, is no longer among the worst paths. What is left sits on the two merged
tables that the committed RTL removes. Detailed placement then failed on one placement-repair buffer:

::

  [INFO DPL-0035]  load_slew9092
  [ERROR DPL-0036] Detailed placement failed.

The fence grew with its content to 76.1 x 55.7 um. The buffer that failed (a BUFx12f from the slew repair) sits at
(99.3, 140.8) um, inside the exclusive fence, but belongs to no group, so the legalizer has to move it out of the fence and found
no site. ``flow/fence_members.tcl`` adds repair buffers to the fence group before detailed placement, but it missed this one,
whose loads lie outside the fence. The next run needs that hook to move such buffers out of the region (or join them to it)
before legalization, and must start from synthesis of the committed RTL.

place-4
-------

place-4 is the first placement of the committed RTL (commit 68e7aab, RTL unchanged since commit 3a7da81). Synthesis gave
74,376 cells with the scan flops in, 10,612 um² of standard cells. The outline derived from that netlist at 53% is a core of
173.45 x 216.81 um (37,605 um²) in a die of 175.61 x 219.51 um. Detailed placement passed: the buffer that stopped place-3 did not
recur, and ``flow/fence_members.tcl`` added 557 repair buffers to the fence group (16,942 cells in the fence).

::

  u_ctx_file/store_data[298]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  858.85  991.62 -132.78 (VIOLATED)
  u_ctx_file/store_data[297]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  848.43  904.08  -55.65 (VIOLATED)
  u_ctx_file/store_data[300]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  845.21  888.08  -42.87 (VIOLATED)
  worst slack max -132.8
  tns max -713.0

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4
   * - WNS / TNS at placement, ideal clocks
     - -132.8 ps / -0.71 ns
   * - Context-update loop
     - +115.1 ps
   * - SLVT share
     - 12.9% (9,578 of 74,376)
   * - Fence
     - 10.1% of the core, 55.2% dense
   * - Hold at FF before the tree
     - -14.1 ps

The loop that set WNS in place-1 and place-2 now has 115 ps to spare. The worst path is a single one into the store register: the
batch's context index from the bit estimator is decoded once for every entry, and one AND4 of that decode drove ten loads at
298 ps of slew. ORFS's place stage repairs only slew and capacitance, so no timing repair had run yet. The setup repair after the
clock tree (cts-3) took it to +1.5 ps with 67 resizes and two buffers, without touching the RTL.

The floorplan check failed one item. The result pins lay above the winner-residual pins, centred at 121.0 um, while the placer put
the decision unit at a height of 146.2 um, 25.2 um away against a reach of 25 um. ``flow/floorplan.py`` now centres the result
pins on the fence's height, beside the decision unit (place-5). The other items passed, among them the keep-out (6.00% at
(0.5999 W, 0.3998 H), empty), the fence (10.14%), pin sides, macro orientation and legality, supply connections and the eight
chains of 1,269 or 1,270 flops.

place-5
-------

place-5 is place-4's netlist on the floorplan that grt-1 called for: the fence sized for 45% density (90.0 x 54.6 um, 13.07% of
the core) and the result pins centred on the fence's height. Every item of the floorplan check passes, the decision unit now
centred 10.5 um from the result pins, and the early sign-off run on the placed database passes lock, placement, exceptions,
constrained and sdc.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4
     - place-5
   * - WNS / TNS at placement, ideal clocks
     - -132.8 ps / -0.71 ns
     - -191.2 ps / -27.4 ns
   * - Context-update loop
     - +115.1 ps
     - +120.6 ps
   * - SLVT share
     - 12.9%
     - 12.8%
   * - Fence
     - 10.1% of the core, 55.2% dense
     - 13.1% of the core, 43.2% dense
   * - Hold at FF before the tree
     - -14.1 ps
     - -14.2 ps

The wider fence lengthened the context file's broadcast nets, and the worst paths are now the store register and the bit
estimator's batch registers behind the decoded context index, with slews of 230 to 310 ps on unrepaired nets:

::

  u_bit_est/update_context[21]$_DFFE_PP_/QN   97.2
  u_ctx_file/_14249_/Y (INVx2, fanout 21)    354.5
  u_ctx_file/_14575_/Y (AND3x1, fanout 8)    538.5   slew 309
  u_ctx_file/store_data[167]$_DFF_P_/D      1031.8   slack -191.2

The picture (runs/place5.png) shows why. The fence's cells are piled into its four corners around an empty diamond, and
place-2's picture (runs/place2.png) shows the same at the smaller size. One explanation is that the
global placer spreads the fence's cells as if the fence were open core and then clamps each one to the fence's edge, so the fence
fills from its boundary inward. The content of the fence
is placed at nearly full density in the corners while the middle stays empty, which lengthens the update and store paths and crowds
the routing in the corners. Trials on the databases before and after each placement step then narrowed it down:

.. list-table::
   :header-rows: 1

   * - Trial
     - Fence after the step
   * - gp-fenced: place-5 before global placement, ``global_placement -density 0.6 -force_center_initial_place`` with the
       fence in place, no timing-driven or routability-driven mode
     - filled evenly from edge to edge (runs/place5_plain_gp.png)
   * - gp-free: as gp-fenced with the fence removed
     - the context file settles around the fence's place by itself, over a larger area
   * - place-rd0: the whole place stage with ``GPL_ROUTABILITY_DRIVEN = 0``
     - filled evenly after global placement and after the resize step, piled into the corners after detailed placement
   * - dp-exclusive and dp-inclusive: ``detailed_placement`` alone on place-rd0's resized database, with the fence exclusive
       and inclusive
     - piled into the corners in both, with the legalized wire length 48% above the placed one (521,075 to 769,830 um)

So the pile-up is made by the legalizer in detailed placement, not by the global placer, and it does not depend on the region's
type. place-rd0 passed the floorplan check like place-5, and the routability-driven mode is not the cause, so the committed flow
keeps it. Two more trials on the same resized database settle it. With the fence
taken away, ``detailed_placement`` moved the cells by 35 um at most and added 3% to the wire length, and 40 of the 16,691 members
ended outside the fence (32 had been outside after global placement). With the fence restored, the legalizer could not bring even
those 40 in while every other cell was locked (DPL-0017), so with a region it does not find the free sites in the fence's middle.

The flow now lifts the fence for legalization (``flow/lift_fence.tcl`` in PRE_DETAIL_PLACE_TCL): it records the members, pulls
those outside onto the fence's edge and removes the region. After detailed placement, ``flow/restore_fence.tcl`` moves the
members that legalization left outside 3 um inside the edge, legalizes them alone with every other cell locked, and puts the fence
and its group back. On place-rd0's resized database this brought 58 members in, check_placement was clean, the floorplan check
passed every item, and the fence is filled evenly (runs/place_rd0_lifted.png). The clock-tree stage lifts the fence the same way
around its legalization. place-6 is the first placement with this change.
place-6
-------

place-6 ran the whole place stage of the committed flow with the fence lifted for legalization. Its log shows the change at work:
legalization moved cells by 0.3 um on average and 35.4 um at most and added 2% to the wire length, against 48% with the region,
and no placement violation was left:

::

  Context fence lifted: 16999 members, 45 pulled onto its edge
  average displacement        0.3 u
  max displacement           35.4 u
  original HPWL          544795.4 u
  legalized HPWL         558296.0 u
  [INFO FLW-0012] Placement violations .
  Context fence: 69 members brought inside
  Context fence restored with 16999 members

Its database was then lost: a clock-tree run started on it found the place stage's key out of date, because the list of inputs in
the Makefile had gained ``flow/fence_settle.tcl`` during the run, and cleaned the stage to place it again. So place-6's floorplan
check, placed slack and picture were not taken. The same hooks passed the floorplan check on place-rd0's database above, and
the CI run's placement repeats place-6.

place-7
-------

place-7 repeated place-6 from an empty build folder on the same committed files (commit 6efdb27), and the run repeated
exactly: the legalizer's log gives the same wire length, 558,296.0 um before legalization, as place-6's. Its database was kept
and checked (``make check_floorplan``, ``make place_report``):

::

  Context fence: 69 members brought inside
  Context fence restored with 16999 members
  PASS fence holds every context file and bit estimator cell: 16714 of 16714 inside []
  PASS fence size: 13.07% of the core (at most 16)
  PASS scan chains: 8 chains of [1269, 1270] flops, 10153 of 10153 flops
  FLOORPLAN PASS
  Fence context_fence: 4914 um2, 13.1% of the core, 16999 cells, density 42.9%
  Slow corner
  worst slack max 30.5
  tns max 0.0
  Fast corner hold
  worst slack min -14.5

Slack at SS with ideal clocks and placement parasitics is +30.5 ps, with no failing endpoint, against -191 ps on place-5. The
only change between the two runs is the legalization with the fence lifted, so most of place-5's miss came from the wire that the
corner pile-up added inside the fence. The worst path is now in the SATD lanes (``u_lane3/satd_l4[14]``, 802 ps of arrival).
The context update loop has 351.5 ps of slack. 74,578 cells hold 10,627 um2; 12.8% of cells are SLVT. Region densities
(cell area over row area): bank column and lanes 48.5%, south band 36.0%, east of the keep-out 40.0%, fence 44.1%, north band
35.6%, whole core 42.7%. The picture (runs/place7.png) shows the fence filled evenly; its south strip is left thinner by the
global placer, which keeps the bit estimator (pink) near its ports on the fence's west and south sides.

place-8
-------

place-8 is the placement after the macros were moved onto the routing tracks (runs/route.rst, route-1), on commit 60475ff. The
macros moved by 12 to 42 nm and nothing else changed, and the global placer took 10 minutes against 20 in place-7. Checks as
for place-7:

::

  PASS macros legal: outside the core [], overlapping [], off the grid [], not fixed []
  PASS snapshot pair on the north edge: tops 0.19 and 0.19 um below the core
  FLOORPLAN PASS
  Fence context_fence: 4914 um2, 13.1% of the core, 17006 cells, density 43.0%
  Slow corner
  worst slack max 36.5
  tns max 0.0
  Fast corner hold
  worst slack min -13.9

Slack at SS with ideal clocks is +36.5 ps, on a lane's SATD stage (``u_lane3/row_partial[1][19]`` to ``u_lane3/satd_l4[15]``,
794.9 ps of arrival); the context update loop has 377.9 ps. 74,639 cells hold 10,633 um2, 12.8% SLVT. Region densities: bank
column and lanes 49.7%, south band 35.4%, east of the keep-out 38.4%, fence 44.1%, north band 33.9%, whole core 42.7%
(runs/place8.png).

place-9: synthesis with register arrays, keep-out edges off the rails
=====================================================================

The whole flow ran again from an empty build folder in a fresh clone of commit 4a5fbf3, under ``make signoff``, for the fixes
that signoff-1 called for (runs/signoff.rst): register arrays kept as registers in synthesis (synth-2, runs/synthesis.rst),
the keep-out's north and south edges half a row outside the rails nearest them, and ``scan_mode`` freed for the placement
step's electrical repair. The outline follows synth-2's netlist at 53%: core 172.80 x 216.00 um, die 174.96 x 218.70 um.

The floorplan's grid now has its vias on the rails along the keep-out's edges (``2_floorplan.odb``, VDD and VSS via stacks
between x = 81 and 129.5 um): 28 on the VDD rail at y = 63.72 um and 28 on the VDD rail at y = 111.78 um, as on every rail
away from the keep-out; the keep-out's blockage runs from y = 63.855 to 111.645 um, 0.135 um clear of both rails.

The placement step's repair buffered both scan nets (``[INFO RSZ-0038] Inserted 791 buffers in 3 nets``). ``make
place_report`` on ``3_place.odb``:

::

  Fence context_fence: 4911 um2, 13.2% of the core, 16881 cells, density 43.0%
  bank column and lanes           48.5% of    9533 um2
  whole core                      42.6% of   24906 um2
  L      63397 cells  86.8%
  SL      9625 cells  13.2%
  worst slack max -28.8
  u_ctx_file/g_entry[36].value[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  853.21  882.03  -28.81 (VIOLATED)
  total                  73022 cells   10491.5 um2

Setup with ideal clocks is -28.8 ps at SS, on one context-update path (place-8: +36.5 ps); the next endpoint is at -3.4 ps.
The tree and its repair absorb it (cts-9).
