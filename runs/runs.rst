Runs
====

Every run below was made at 909 ps on the SS corner with 5% OCV and the 27 ps setup uncertainty. Slack before the clock tree is
with ideal clocks and placement parasitics. Area is standard-cell area without the six macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - synth-1
     - synthesis
     -
     -
     -
     -
     -
     - 9,360
     - synthesis.rst
   * - place-1
     - placement, trial repair
     - -447, then -4 after a trial repair
     - -322, then -21
     - not checked
     - global route stopped with overflow after 19 of 50 extra iterations
     -
     - 10,280
     - placement.rst
   * - place-2
     - placement, trial repair
     - -279, then 0 after a trial repair
     - -165, then 0
     - not checked
     - trial global route under way at the time of writing
     -
     - 10,286
     - placement.rst
   * - cts-1
     - clock tree, repair stopped
     - -185 after 270 repair iterations
     - -119
     - not reached
     -
     -
     -
     - cts.rst
   * - cts-2
     - clock tree, repair stopped
     - -200 after 220 repair iterations
     - -117
     - not reached
     -
     -
     -
     - cts.rst
   * - place-3
     - global placement and resize; detailed placement failed on one buffer
     - -51
     - -0.33
     - not checked
     -
     -
     - about 9,860 after synthesis
     - placement.rst
   * - place-4
     - detailed placement, first of the committed RTL
     - -133 (one path), -56 next
     - -0.71
     - -14 at FF, ideal clocks
     -
     -
     - 10,612
     - placement.rst
   * - cts-3
     - clock tree on place-4, setup and hold repair
     - +0.5
     - 0
     - +9.4 at FF (10 ps margin), 8,360 hold buffers
     -
     -
     - about 11,500
     - cts.rst
   * - grt-1
     - global route on cts-3, stopped
     -
     -
     -
     - 5,877 congestion violations after 5 extra iterations, in the fence
     -
     -
     - route.rst
   * - place-5
     - detailed placement, fence at 45% density
     - -191
     - -27.4
     - -14 at FF, ideal clocks
     -
     -
     - 10,627
     - placement.rst
   * - cts-4
     - clock tree on place-5, setup and hold repair, stopped in legalization
     - +0.3 before hold repair
     -
     - 7,512 hold buffers, then DPL-0036 on one of them
     -
     -
     -
     - cts.rst
   * - cts-5
     - clock tree on place-5, as cts-4 with the fence's strays joined
     - -0.2
     -
     - +8.2 at FF (10 ps margin)
     -
     -
     -
     - cts.rst
   * - grt-2
     - global route on cts-5, stopped
     -
     -
     -
     - 11,301 congestion violations after 5 extra iterations, in the fence's corners
     -
     -
     - route.rst
   * - place-rd0
     - placement with the routability-driven mode off, and legalization trials on its resized database
     -
     -
     -
     -
     -
     -
     - placement.rst
   * - place-6
     - detailed placement with the fence lifted for legalization; database lost before it was checked
     -
     -
     -
     -
     -
     -
     - placement.rst
   * - place-7
     - detailed placement, floorplan check passed; repeats place-6 exactly
     - +30.5
     - 0
     - -14.5 at FF, before the tree
     -
     -
     - 10,627
     - placement.rst
   * - cts-6
     - clock tree; legalization failed (DPL-0036, then DPL-0008 across the fence's edge)
     -
     -
     -
     -
     -
     -
     - cts.rst
   * - cts-7
     - clock tree and repair, legal
     - +0.5
     - 0
     - +9.6 at FF (10 ps margin), 7,036 hold buffers
     -
     -
     - 11,483
     - cts.rst
   * - route-1
     - detailed routing of grt-3 (cts-7), stopped in its first pass (DRT-0255 at the east snapshot macro's pins)
     -
     -
     -
     - 0 (grt-3)
     -
     -
     - route.rst
   * - place-8
     - detailed placement with the macros on the routing tracks, floorplan check passed
     - +36.5
     - 0
     - -13.9 at FF, before the tree
     -
     -
     - 10,633
     - placement.rst
   * - cts-8
     - clock tree and repair, legal
     - +2.8
     - 0
     - +9.4 at FF (10 ps margin), 5,767 hold buffers
     -
     -
     -
     - cts.rst
   * - grt-4, route-2
     - global and detailed routing of cts-8, no violation left
     - +0.3 (global route)
     - 0
     - 350 hold buffers at global route
     - 0
     - 0 router violations
     -
     - route.rst
   * - eco-1
     - ECO on route-2: hold repair of 210 cells, incremental detailed routing stopped at 1.7 million violations
     - +21.6 (extracted, before)
     -
     - -7.9 at FF (extracted, before)
     -
     -
     -
     - route.rst
   * - eco-2, final
     - ECO stage measuring only, route-2's database passed on; fill and GDS
     - +21.6 (extracted)
     -
     - -7.9 at FF (extracted)
     -
     -
     -
     - route.rst
   * - signoff-1
     - whole sign-off run on the final database: SIGNOFF FAIL on rtl, ir, slack and electrical
     - +26.8 (func SS)
     - 0
     - func -12.3 at FF, shift -102.9
     - 0 (grt-4)
     - 0 (deck and router)
     - 11,425
     - signoff.rst
   * - eco-3
     - ECO on route-2 in two sessions, repair on, scratch variant; routed to 0 violations, stopped on a missing report folder
     - +21.6 (extracted, before)
     -
     - -7.9 at FF (extracted, before)
     -
     - 0 router violations
     -
     - route.rst
   * - place-9
     - whole flow from an empty build folder on commit 4a5fbf3 (synth-2, keep-out edges off the rails): placement
     - -28.8
     - -0.03
     - not checked
     -
     -
     - 10,492
     - placement.rst
   * - cts-9
     - clock tree with the APB clock delay (12 buffers), repair with the crossings held at the common edge
     - -20.9 (reset pin path only)
     - -0.02
     - +8.9 at FF (10 ps margin), 8,092 hold buffers
     -
     -
     -
     - cts.rst
   * - grt-9, route-3
     - global and detailed routing of cts-9, no violation left
     - -38.8 (global route, reset pin path)
     - -0.10
     - +10.0 at FF, 619 hold buffers at global route
     - 0
     - 0 router violations
     -
     - route.rst
   * - eco-4
     - ECO on route-3, timing repair only; stopped during incremental routing for the slew repair
     - +16.2 (extracted, before)
     -
     - -7.1 at FF (extracted, before)
     -
     -
     -
     - route.rst
   * - eco-5, final
     - ECO on route-3: slew repair (8 buffers on 7 nets), hold repair, incremental routing to 0 violations; fill and GDS
     - +16.1 (extracted, after)
     -
     - +0.4 at FF (extracted, after)
     -
     - 0 router violations
     -
     - route.rst
   * - signoff-2
     - ``make signoff`` in a fresh clone from an empty build folder: every stage, the whole sign-off run and the own scripts;
       SIGNOFF FAIL on ``record`` only (figures moved since signoff-1)
     - +15.4 (func SS)
     - 0
     - +4.4 at FF, func and shift
     - 0 (grt-9)
     - 0 (deck and router)
     - 11,501
     - signoff.rst
   * - signoff-3
     - the same sign-off run with ``--record`` on signoff-2's database: SIGNOFF PASS, runs/signoff.csv written
     - +15.4 (func SS)
     - 0
     - +4.4 at FF
     - 0 (grt-9)
     - 0
     - 11,501
     - signoff.rst
   * - signoff-4
     - the whole sign-off run from the project's folder on commit 4a1d50d and signoff-2's database, lock and record judged:
       SIGNOFF PASS
     - +15.4 (func SS)
     - 0
     - +4.4 at FF
     - 0 (grt-9)
     - 0
     - 11,501
     - signoff.rst
   * - place-10
     - ``make signoff`` in a fresh clone of commit 4529747 (residual framing by the unclamped count): synthesis and placement
     - +52.3
     - 0
     - not checked
     -
     -
     - 10,522
     - cts.rst
   * - cts-10
     - clock tree (11 APB delay buffers) and repair; stopped in detailed routing because the reset pin's bound missed by
       130 ps as sign-off times it, a fault of the constraint
     - -40.8 (flow), -129.8 (reset pin, sign-off's way)
     -
     - +7.9 at FF (flow)
     -
     -
     -
     - cts.rst
   * - sdc-1
     - sign-off's timing checks (``slack``, ``sdc``, ``constrained``, ``exceptions``, ``clocks``) on signoff-2's database with
       the reset pins' input delays counted from the clock's edge: all pass
     - +22.9 (func SS)
     -
     - +4.4 at FF
     -
     -
     - 11,501
     - cts.rst
   * - function-1
     - sign-off's function checks (lock, design, bench, coverage, mutants) on commit 72f812b: framing RTL and the bench of
       DR-10 to DR-13; all pass (bench 16 of 16, coverage 99.2% and 98.4%, mutants 28 of 30 and 19 of 20)
     -
     -
     -
     -
     -
     -
     - ../doc/verification.rst
   * - place-11, cts-11
     - ``make signoff`` in a fresh clone of commit 8ba7537 (reset pins' budgets from the clock's edge): placement as place-10,
       clock tree and repair
     - +8.5 (flow)
     -
     - +7.9 at FF (flow), 7,698 hold buffers
     -
     -
     - 10,522 (place-11)
     - route.rst
   * - grt-11, route-4
     - global and detailed routing of cts-11, no violation left
     - +2.4 (global route, after repair)
     -
     - +10.0 at FF (global route)
     - 0
     - 0 (router)
     -
     - route.rst
   * - eco-6
     - ECO stage on route-4: 24 new or resized cells; stopped in incremental routing by DRT-1231 (no access point for a context
       flop's SE pin)
     - +1.1 before repair (flow's extraction)
     -
     - +1.0 at FF before repair
     -
     - 404 at the error
     -
     - route.rst
   * - eco-7
     - the ECO stage on route-4 with the flop masters barred from its repair: the same 24 changes, stopped by the same
       DRT-1231 in the same pass; the stage is back as it was
     - +1.1 before repair (flow's extraction)
     -
     - +1.0 at FF before repair
     -
     - 404 at the error
     -
     - route.rst

   * - eco-8
     - the ECO stage on route-4 with the route step in its own session, as the second attempt with eco-7's stopped pin's net
       unrouted: 24 new or resized cells, 0 violations in five passes and 57 minutes
     - +1.1 before, +0.3 after (flow's extraction)
     -
     - +1.0 before, +4.5 after at FF
     -
     - 0 (router)
     -
     - route.rst
   * - place-12, cts-12, grt-12, route-5, eco-9
     - the clean make signoff at commit 253cc08 to GDS: grt-12 put in 2,058 hold buffers for its 16 ps margin, route-5 routed
       clean in 101 minutes, eco-9 repaired 8 cells and routed them in one attempt
     - +23.3 (tree), +20.1 before and +19.8 after the ECO (flow's extraction)
     -
     - +7.9 (tree), +16.0 (global route), +4.7 before and +5.0 after the ECO at FF
     - 0
     - 0 (router)
     - 11,727
     - route.rst
   * - signoff-5, signoff-6
     - sign-off on eco-9's database: 27 checks pass, clocks fails on one register's clock-pin slew at TT (71.6 ps against 60)
     - +19.8 (func SS)
     -
     - +3.3 at FF
     - 0
     - 0
     - 11,727
     - signoff.rst
   * - cts-13
     - the tree step alone on place-12 with a clock buffer for each stray leaf sink: 3 found, the failing one among them
     - +23.3
     -
     - +7.9
     -
     -
     -
     - cts.rst
   * - place-13, cts-14, grt-13, route-6, eco-10
     - the clean make signoff at commit d5d5a91 to GDS: cts-14 buffered the 3 stray leaf sinks, route-6 routed clean in 81
       minutes, eco-10 repaired 12 cells for the 9 ps hold margin and routed them in one attempt
     - +23.3 (tree), +20.4 before and +20.2 after the ECO (flow's extraction)
     -
     - +7.9 (tree), +16.0 (global route), +6.2 before and +9.7 after the ECO at FF
     - 0
     - 0 (router)
     - 11,747
     - route.rst
   * - signoff-7, signoff-8, signoff-9
     - sign-off on eco-10's database: signoff-7 (make signoff at d5d5a91) fails only on that commit's stale pending row and
       record; signoff-8 (--record) and signoff-9 (--release) at f2de83d pass every check
     - +20.2 (func SS)
     -
     - +9.6 at FF
     - 0
     - 0
     - 11,747
     - signoff.rst
   * - place-14, cts-15, grt-14, route-7, eco-11
     - the clean make signoff at commit 70f156c to GDS (the release build): every database but the global route's has the same
       SHA-1 as signoff-7's, and the final database is eco-10's to the byte
     - +23.3 (tree), +20.4 before and +20.2 after the ECO (flow's extraction)
     -
     - +7.9 (tree), +16.0 (global route), +6.2 before and +9.7 after the ECO at FF
     - 0
     - 0 (router)
     - 11,747
     - route.rst
   * - signoff-10, signoff-11, signoff-12
     - sign-off of release 1.0 on the release build's database: signoff-10 (make signoff at 70f156c, with every own script)
       passes; signoff-11 (--record) and signoff-12 (--release) from the project folder pass every check
     - +20.2 (func SS)
     -
     - +9.6 at FF
     - 0
     - 0
     - 11,747
     - signoff.rst
   * - eco-12
     - the ECO and final stages again in the release build's folder at commit c02da06, whose flow/eco.tcl changed in one
       comment: the same 12 cells and 21 nets, routed in the first attempt (533 to 0 violations in seven passes, 45 minutes),
       and the final database of eco-11 to the byte
     - +20.4 before and +20.2 after the ECO (flow's extraction)
     -
     - +6.2 before and +9.7 after the ECO at FF
     - 0
     - 0 (router)
     - 11,747
     - route.rst
   * - signoff-13
     - release run from the project folder at commit c02da06 on eco-12's database: passes every check, figures equal
       signoff-12's
     - +20.2 (func SS)
     -
     - +9.6 at FF
     - 0
     - 0
     - 11,747
     - signoff.rst
   * - eco-13
     - the ECO's third route attempt for real (make eco_attempt at c02da06) on a copy of the release build's repaired
       database: all 88,789 nets routed again in 48 passes and 57 minutes, one M2 spacing violation left at the east snapshot
       macro; the step still wrote its database, which led to the route step's check
     - +24.0 (flow's extraction)
     -
     - +7.5 at FF
     - 0
     - 1 (router)
     - 11,747
     - route.rst
   * - eco-14
     - the ECO and final stages again at commit 4e405ef, with the route step's check: 0 violations left in the first attempt,
       and the final database of eco-11 to the byte
     - +20.4 before and +20.2 after the ECO (flow's extraction)
     -
     - +6.2 before and +9.7 after the ECO at FF
     - 0
     - 0 (router)
     - 11,747
     - route.rst
   * - signoff-14
     - release run from the project folder at commit f7500ce on eco-14's database: passes every check, figures equal
       signoff-12's
     - +20.2 (func SS)
     -
     - +9.6 at FF
     - 0
     - 0
     - 11,747
     - signoff.rst
   * - tree-1
     - release 1.0's final database read by ``scripts/tree_report.tcl`` with signoff-14's parasitics at FF and SS: clock
       arrival by branch, scan hops by branch pair and skew, and the hold buffers on each short path
     -
     -
     -
     -
     -
     - 11,747
     - tree.rst
   * - tree-2 to tree-4
     - ``flow/post_cts.tcl`` without its repair on the builder's tree of place-14: the builder's delay buffers taken out
       (tree-2, abandoned), pads and the scan order by the tree (tree-3), the port input registers kept ahead and late
       branches moved up (tree-4); scan-input shortfall from 3,790 to 86 steps of 10 ps
     -
     -
     -
     -
     -
     -
     - tree.rst
   * - cts-16, cts-17
     - the tree step with the scan order by the tree and the balance, port input registers 30 ps (cts-16) and 25 ps (cts-17)
       ahead: 2,703 and 3,050 hold buffers against cts-15's 7,698
     - +23.7, +21.5 (tree)
     -
     - +8.5 at FF (tree)
     -
     -
     -
     - tree.rst
   * - grt-15
     - global route of cts-17 with a 10 ps hold margin: no overflow, 309 hold buffers more, 3,359 of 78,278 cells in all
     -
     -
     -
     - 0
     -
     -
     - tree.rst
   * - route-8, eco-15
     - the clean ``make signoff`` at commit b90b80d: synthesis to global route repeat place-14, cts-17 and grt-15; detailed
       routing in 1 hour 55 minutes leaves one M2 spacing violation at ``u_snap_hi``'s west edge; before the ECO, setup +27.2 ps at
       SS and hold -1.0 ps at FF on extracted wires, 3,359 hold buffers; the ECO's repair adds 220 for its 9 ps margin
     - +27.2 (SS, extracted, before the ECO)
     -
     - -1.0 at FF (before the ECO)
     - 0
     - 1
     -
     - tree.rst
   * - route-9, eco-16
     - clean build folder, synthesis to the tree step at 76948bb and ``make final`` at 3f10144, which takes the first M3 track
       outside each SRAM edge out of routing: global route has no overflow and 318 hold buffers more; detailed routing in
       2 hours 2 minutes leaves no violation; the ECO's repair (226 cells) routes clean in its first attempt; 3,589 hold
       buffers of 78,512 cells on the final database
     - +20.6 (SS, extracted, after the ECO)
     -
     - +7.6 at FF (after the ECO)
     - 0
     - 0
     -
     - tree.rst
   * - signoff-15
     - whole run with ``--record`` from the project folder at 3f10144 on eco-16's database: 27 checks pass, ``electrical``
       fails on one net's slew at SS (353.6 ps against 320); port-register skew 25.7 ps at SS, power 64.41 mW at TT
       (estimate); runs/signoff.csv recorded
     - +22.6 (func SS)
     -
     - +7.5 at FF
     - 0
     - 0
     - 11,164
     - signoff.rst
   * - rel-12
     - clean ``make signoff`` at 164786b, detailed routing and the ECO's route on 14 threads: every stage repeats the record
       build (route-9's passes and 644,191 um in 1 hour 21 minutes); stopped in the ECO's route, whose result would have been
       eco-16's
     - +21.6 (SS, extracted, before the ECO)
     -
     - -0.0 at FF (before the ECO)
     - 0
     - 0
     -
     - tree.rst
   * - eco-17
     - the ECO's second round (commit 8d798c9) run through the stage's commands on the record build's database: 2 pins over
       the slew limit to none, 1 cell resized and 1 buffer put in, routed clean in 41 minutes at 14 threads
     - +20.5 (SS, extracted, after the ECO)
     -
     - +7.6 at FF (after the ECO)
     - 0
     - 0
     -
     - tree.rst
   * - cts-18t
     - tree step with smaller balancing pads on the record build's placement: ``BUFx4f`` 0.28 mW less clock power at SS and
       347 more hold buffers; ``BUFx6f`` 0.21 mW less and 3,048 hold buffers (cts-17: 3,050); global route on the ``BUFx6f``
       tree without overflow
     -
     -
     - 3,048 hold buffers (``BUFx6f``)
     - 0 (``BUFx6f``)
     -
     -
     - tree.rst
   * - rel-13
     - release 1.1's build: ``make signoff`` at 057f080 in a fresh clone, every stage without a stop (4 hours 33 minutes);
       its sign-off step refused ``--release --record`` together, so signoff-17 and signoff-18 were run on its database
     - +24.7 (SS, sign-off)
     -
     - +7.1 at FF (sign-off); 3,589 hold buffers
     - 0
     - 0
     - 11,165
     - tree.rst, signoff.rst
   * - rel-14
     - release 1.2's build: the mended RTL, ``make final`` at 6a43412 in a fresh clone, every stage without a stop (2 hours 7
       minutes); the ECO's first round left 0 pins over the slew limit
     - +21.1 (SS, extracted, after the ECO)
     -
     - +4.9 at FF (after the ECO); 4,127 hold buffers
     - 0
     - 0
     -
     - tree.rst
   * - signoff-19
     - ``make signoff`` with ``--record`` at 8327c27 on rel-14's database: 27 checks pass, ``clocks`` fails on port-register skew
       at FF (45.8 ps against 45.45 on the head of scan chain 0)
     - +22.6 (func SS)
     -
     - +4.9 at FF
     - 0
     - 0
     - 11,280
     - signoff.rst
   * - signoff-20
     - ``make signoff`` with ``--record`` at f39c340 after the port register skew trim: SIGNOFF PASS, every own script passes,
       port-register skew 41.2 ps at FF, runs/signoff.csv recorded
     - +23.1 (func SS)
     -
     - +4.9 at FF
     - 0
     - 0
     - 11,280
     - signoff.rst
