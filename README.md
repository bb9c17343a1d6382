# Batken-RDO

Batken-RDO is the rate-distortion mode-cost engine of an HEVC Main 10 encoder. It scores the candidate modes of one coding unit as
J = D + λR, where D is the Hadamard SATD of the candidate's residual and R its estimated rate from CABAC header bins and residual
blocks, and returns the winner and its residual. It is built as one flat hard macro, `batken_rdo`, on ASAP7 at 1.1 GHz with
four SATD lanes, a 64-context CABAC context file and six `fakeram7_64x256` macros.

![layout](runs/layout.png)

The picture is the final layout of release 1.1 (rel-13, runs/tree.rst), with the cells
coloured by unit as the legend names them. Hatched: the four residual banks in a column on the west edge, the snapshot pair on
the north edge, and the keep-out below the middle, free of cells. Outlined: the context fence, with the context file and the bit
estimator inside it. `make layout_picture` draws it from the final database, and `make metal_picture` draws M2 to M4 of the
final GDS.

## Status

**Release 1.1 is signed off.** `make signoff` ran in a fresh clone at commit 057f080 with an empty build folder (rel-13,
runs/tree.rst) and built every stage to the final database without a stop, from 04:51 to 09:24. Its own sign-off step had been
given `--release --record` together on the command line, which the command refuses ("CI and releases compare figures with the
record; write it in a run of your own"), so on that same build folder the sign-off run was made again as the Makefile's recipe
gives it, with `--record` (signoff-17), followed by the own scripts, and beside it the release run from this project folder
(signoff-18, `--release`, lock and record judged). signoff-17 and signoff-18 ended in **SIGNOFF PASS**, signoff-18 with nothing
open, and every own script passed (xprop, probe, scan_sim, check_floorplan, check_layout). The table below is that database's;
its views are views-4 (runs/views.rst). Against release 1.0 it has 3,589 hold buffers instead of 11,939, port-register skew
25.6 ps instead of 43.0 ps and 11,165 um² of standard cells instead of 11,747 (Release, below).

**Release 1.0 stays signed off** at commit 70f156c (signoff-10 and signoff-12, runs/signoff.rst) and rebuilds from that commit.

Open and weak points:

- rel-13's `make signoff` as a whole ended in error, not in SIGNOFF PASS: its build ran without a stop, but its sign-off step
  was refused for the flags given on its command line, and its own scripts then failed `check_layout` for want of that run's
  parasitics. The pass comes from the sign-off run and own scripts made again on the same build folder, with the Makefile's
  own commands, so the release rests on one uninterrupted build but not on one uninterrupted `make signoff`.
- Power at TT is 64.41 mW against release 1.0's 64.39 mW, so the aim of release 1.1 to lower it is missed by
  0.02 mW: the clock part rose by 0.37 mW (the balancing pads, 94 `BUFx12f`, take 0.39 mW of the clock cells at SS,
  `make clock_power`) and the combinational part fell by 0.31 mW. Three attempts are recorded in runs/tree.rst: the
  rebuilt tree itself (cts-16, cts-17), and smaller pads at the tree step (cts-18t: `BUFx4f` cut 0.28 mW of clock power at SS
  but added 347 hold buffers; `BUFx6f` cut 0.21 mW with the same hold count and routed globally without overflow, but its
  detailed routing was stopped after one pass and it is not in the flow). Power is a figure only for sign-off, so the item has no
  row in signoff/pending: the command fails a pending row under which nothing fails.
- The release run signoff-18 ran beside signoff-17 rather than after it, so its `record` item compared the figures with the
  record committed before (signoff-15's, from the record build), not with signoff-17's, which runs/signoff.csv holds now. The
  two runs read the same database, and every figure of signoff-17 lies within the record's 2% of signoff-15's.
- The ECO's later route attempts (every net routed again) have not run on this flow's database; the first attempt has always
  ended clean.
- DRC runs on 80 of the die's 396 windows, which is the command's own sampling.
- Every figure that involves the SRAMs rests on their typical-only Liberty view and is an estimate.
- The working plane's own reset term can't be seen at the ports (doc/verification.rst).

The table is release 1.1's: signoff-17, the sign-off run on the database of rel-13's `make signoff` at commit 057f080, and the
own scripts run after it on the same database at the same commit (rel-13 in the table); each row names its run. Release 1.0's figures (signoff-10 and signoff-12 at
70f156c) stand beside them.

| Target | Limit | Measured, release 1.1 | Release 1.0 | Where | Run, commit |
|---|---|---|---|---|---|
| Group of sixteen 16x16 candidates, first residual beat to last winner beat | 96 cycles | 88 | 88 | sign-off `goals` | signoff-17, 057f080 |
| Interval between groups | 96 cycles | 87 | 87 | sign-off `goals` | signoff-17, 057f080 |
| Decision to first bin of the next group | 6 cycles | 4 | 4 | `make probe` | rel-13, 057f080 |
| Context update | 1 cycle | 1 | 1 | `make probe` | rel-13, 057f080 |
| Control outputs known after reset (four-state) | none unknown | none unknown | none unknown | `make xprop` | rel-13, 057f080 |
| Mutants caught | 85%, 70% in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` | signoff-17, 057f080 |
| Coverage, lines and branches | 90% | 99.2%, 98.8% | 99.2%, 98.8% | sign-off `coverage` | signoff-17, 057f080 |
| RTL against the final netlist | equal | 618 of 618 outputs, 10,391 of 10,409 registers proved, the rest equal over 64 random runs of 20,000 cycles | 618 of 618, 10,390 of 10,408 | sign-off `rtl` | signoff-17, 057f080 |
| Die area | at most 38,347 um² | 38,346 um² | 38,346 um² | sign-off `goals` | signoff-17, 057f080 |
| Outline aspect, starting utilization | 1.25, 53% | 1.2504, 52.97% | 1.2504, 52.97% | `make check_floorplan` | rel-13, 057f080 |
| Keep-out | 6% at (0.6 W, 0.4 H), no cell, no M1 to M4 shape | 6.02% at (0.5999 W, 0.4001 H), no cell, no M1 to M4 shape | the same | `make check_layout` | rel-13, 057f080 |
| Fence of context file and bit estimator | at most 16%, every cell inside | 13.09%, 18,018 of 18,018 inside | 13.09%, 19,409 of 19,409 | `make check_layout` | rel-13, 057f080 |
| SLVT share of cells | at most 25% | 13.71% of 78,513 | 12.40% of 86,779 | `make check_layout` | rel-13, 057f080 |
| Setup, every mode and corner, extracted | 0 ps | +24.7 ps (func SS) | +20.2 ps | sign-off `slack` | signoff-17, 057f080 |
| Hold, every mode and corner, extracted | 0 ps | +7.1 ps (FF), +14.1 ps (TT), +17.8 ps (SS) | +9.6, +10.1, +10.4 ps | sign-off `slack` | signoff-17, 057f080 |
| Port-register skew of core_clk | 45.45 ps | 25.6 ps at SS | 43.0 ps | sign-off `clocks` | signoff-17, 057f080 |
| Clock-pin slew at TT | 60 ps | 24.7 ps | 26.4 ps | sign-off `clocks` | signoff-17, 057f080 |
| Static IR drop | 3% | VDD 1.47%, VSS 0.59% | 1.46%, 0.59% | sign-off `ir` | signoff-17, 057f080 |
| Slew at SS | 320 ps | 286.3 ps | 284.4 ps | sign-off `electrical` | signoff-17, 057f080 |
| Routing, DRC and LVS | clean | clean (0 router violations, 0 DRC violations, no open or short) | clean | sign-off `routing`, `drc`, `lvs` | signoff-17, 057f080 |
| Scan chains | 8, balanced within one flop | 8 of 1,263 flops, flush and pattern through each on the final netlist | the same | `make scan_sim` | rel-13, 057f080 |
| Power on the sustained workload | figure only | 64.41 mW at TT: clock 7.97, sequential 8.72, combinational 4.89, macros 42.83, leakage 1.00 | 64.39 mW: 7.6, 8.7, 5.2, 42.8, 1.0 | sign-off `power` (estimate) | signoff-17, 057f080 |
| Standard-cell area | figure only | 11,165 um² | 11,747 um² | sign-off figures | signoff-17, 057f080 |
| Hold buffers | figure only | 3,589 of 78,513 cells (4.6%), 261.6 um² | 11,939 of 86,779 (13.8%), 870 um² | `make hold_census` on the final database | rel-13, 057f080 |

Figures that involve the SRAMs rest on their typical-only Liberty view and are estimates.

## Release

| Release | Commit | Build and sign-off runs | Views |
|---|---|---|---|
| 1.1 | 057f080 | rel-13 (`make signoff` through the final stage, fresh clone, empty build folder), signoff-17 (`--record`) and signoff-18 (`--release` from this project folder) on its database | views-4 |
| 1.0 | 70f156c | signoff-10 (`make signoff`, uninterrupted, fresh clone, empty build folder), signoff-12 (`--release` from this project folder) | views-3 |

Each release is the final database that `make signoff` built at its commit, and the views written from it by `make
write_views`; `make check_views` opened each view in a reader other than its writer and timed the netlist with the delivered
SDC against the project's, and `make view_sums` printed the sizes and checksums below. Release 1.0 rebuilds from its commit.

**From 1.0 to 1.1** the RTL, the outline, the floorplan's regions, the port budgets and the limits are unchanged. What changed
is the clock tree's balance, the scan order, the hold margins and the closing steps (runs/tree.rst):

- Scan order: once the tree stands, the chains are stitched again in the tree's depth-first order, a leaf's flops nearest
  first and then its sibling leaves (`flow/scan_restitch.tcl`), so 9,332 of the 10,104 hops join flops on one leaf, against
  4,495 of 10,104 in release 1.0. The chains stay 8 of 1,263 flops, with the APB flops behind the lockup latch at the tail of
  chain 7.
- Tree balance: `flow/clock_balance.tcl` pads each early branch at its root with `BUFx12f` up to the 90th percentile of the
  flops' arrival at SS, moves a late branch up past the builder's delay buffer that feeds it, and brings the registers that
  capture straight from a data input to 25 ps ahead of the target.
- Hold margins: global route repairs with the tree step's 10 ps over the 8 ps uncertainty instead of 16 ps; the ECO stage keeps
  9 ps on the extracted wires.
- Routing: an M3 obstruction over the first track outside each vertical SRAM edge before global route
  (`flow/macro_edge_tracks.tcl`), which took away the last router violation at the snapshot macro's edge; detailed routing and
  the ECO's route on 14 threads.
- ECO: a second round that repairs slew alone when the first round's routed result has a pin over the limit.
- Build: the stage keys hash the Verilog files by content and relative name, so a checkout at another path rebuilds nothing; the
  layout picture has a legend.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Hold buffers (`make hold_census`) | 11,939 of 86,779 cells (13.8%), 870 um² | 3,589 of 78,513 (4.6%), 261.6 um² |
| Port-register skew of `core_clk` at SS | 43.0 ps | 25.6 ps |
| Standard-cell area | 11,747 um² | 11,165 um² |
| Power at TT (estimate): total; clock, sequential, combinational | 64.39 mW; 7.6, 8.7, 5.2 mW | 64.41 mW; 7.97, 8.72, 4.89 mW |
| Setup, func SS | +20.2 ps | +24.7 ps |
| Hold at FF | +9.6 ps | +7.1 ps |
| Clock insertion at the `core_clk` port registers, SS, mean [earliest, latest] | 297.2 [243.5, 371.3] ps | 317.7 [274.9, 375.0] ps |

Power, the one aim of 1.1 that is missed, is under Status.

Views of release 1.1 (views-4):

| View | Bytes | SHA-256 |
|---|---|---|
| `batken_rdo.gds` | 112,305,670 | `62fade9ee853a288c3bb717f8cbc6318425f33800839184dd2360954ae293141` |
| `batken_rdo.lef` | 309,133 | `df34109446105aaea786c8f2a11840d640123a6332b6085882c26378990d89b3` |
| `batken_rdo.spef` | 129,893,107 | `47b928bb430f5fca9d55674ab1edfedf8a177f0fd7fd60032e2d019890aee04f` |
| `batken_rdo.v` | 12,555,223 | `a047f0e248b5e5dbf1f44c0acbebc9d87280a1420531a0cf8b09a423cb679ae4` |
| `batken_rdo_fast.lib` | 1,376,701 | `b35c97f409cf174fdae9deb19d9d14f9be5d063033ffeae79509497e24ad9bb1` |
| `batken_rdo_func_fast.sdc` | 6,133 | `f8bfdd0e7624f8df3997d7fe07dc1f69d180716c6dd2fe38f2587eed5696203e` |
| `batken_rdo_func_slow.sdc` | 6,123 | `8d38cca9bfa78dcfa85ff45f88f6f8a0bd31e04645b682a7993722305abde86a` |
| `batken_rdo_func_typical.sdc` | 6,128 | `2f5b148fd12515bf2e629586eab986a5863c01bf265889d3efa3383318396ba3` |
| `batken_rdo_shift_fast.sdc` | 4,279 | `021bdcfc85878f010a542aa9d6833e44d399723438ecbd27c17b04e51285377b` |
| `batken_rdo_shift_slow.sdc` | 4,280 | `5f2b0161766388d3233d3243f44470ddbb9180f5551bd2903cb5acae78a6315e` |
| `batken_rdo_shift_typical.sdc` | 4,284 | `bef010d01505ed070db9afdabfd1079262d8bbb524b45368752a4ddba091d7c2` |
| `batken_rdo_slow.lib` | 1,379,039 | `2d63582c23f4804a431cbebbca45f140be0f14fbaabbf8e4f83c04356781606a` |
| `batken_rdo_typical.lib` | 1,377,545 | `b7bcef617fa3ee568ac48eeeab33b83b9bd433bb369bbddf0e15b81dc223e1af` |

Views of release 1.0 (views-3):

| View | Bytes | SHA-256 |
|---|---|---|
| `batken_rdo.gds` | 116,816,434 | `d126fc426fba2995cb9f0488f3b9c0a75ae7fa30b95711df90f09b5e77ed90a7` |
| `batken_rdo.lef` | 309,559 | `238fef4e13810d7454caabede3e5ed3a0b81e60226f8b729783fa7db70569aee` |
| `batken_rdo.spef` | 136,104,555 | `61d7fe83686d69f7d63660a4922fa4a773408e2fef445787c9ee9e492b6d9ffb` |
| `batken_rdo.v` | 13,225,120 | `9efa05b392437c4440fd417498e8877f0b81003772b71bfb7d96aaafbb463935` |
| `batken_rdo_fast.lib` | 1,375,938 | `78810de5615dd7a99f94ed2c759798199777f27958f16b0e6f2df7918fe87193` |
| `batken_rdo_func_fast.sdc` | 6,128 | `5c0ee6b2de76c718f287c4e7db5d87c50d6d899e1d2f8ca5eaab8ab1cdcbe175` |
| `batken_rdo_func_slow.sdc` | 6,115 | `5c669108703b0abb1571e098ce12ac252b0e4277d6fc10eaf9f59b07399fb377` |
| `batken_rdo_func_typical.sdc` | 6,124 | `21d0134f15cce6349f5b9322d45eaba3d7172b746acf4b596bd0b821bb950698` |
| `batken_rdo_shift_fast.sdc` | 4,282 | `85cbdd960d534b4fd501270a5ad88f1eb94d676197fdc62e9a7a2e7eed81e1f2` |
| `batken_rdo_shift_slow.sdc` | 4,275 | `66f603eb9c6842b6328e373c97f038507d24a798fc375f7e249622d15554a34e` |
| `batken_rdo_shift_typical.sdc` | 4,276 | `71314d74fb0c24ed14358cec8ee4bd0e5a863a2d3a144a6bebb6bacf0c4a2e87` |
| `batken_rdo_slow.lib` | 1,379,016 | `5bd8fbdd9f8feac7335a1401d07cc90289a5afe196a72387f6dabc6241dfe302` |
| `batken_rdo_typical.lib` | 1,377,397 | `431a7c8ecb4c6d2c654d90a5df0b4483292f17c287c26c55f15eb1c49e889eaa` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rdo_cabac_pkg.sv` is generated by `scripts/gen_cabac_pkg.py` |
| `tb/` | top-level self-checking bench and the behavioural models of the SRAM and clock-gate cells |
| `model/` | bit-exact Python reference model |
| `tests/cases/` | bench cases written by `scripts/gen_cases.py` from the model |
| `tests/xprop/`, `tests/probe/`, `tests/scan/`, `tests/eco/` | four-state reset check, context-update probe, scan shift bench, ECO route step check |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks and the Python floorplan generator |
| `signoff/` | sign-off configuration, the specification's limits and the list of open items |
| `doc/` | specification, interface, verification, integration notes and design review |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The build needs OpenROAD-flow-scripts with the ASAP7 platform (in `$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, Python 3.11, and the installed `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` counts
as signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test: sign-off function checks (lock, design, bench, mutants, coverage), the model check, own reset and probe checks, the flow through placement, early sign-off on the placed database, floorplan check |
| `make cases` | regenerates `tests/cases/` from the model |
| `make place` | synthesis, floorplan and placement under `build/flow` |
| `make final` | clock tree, routing, fill, the ECO stage (extraction, then slew, setup and hold repair on the routed database) and GDS |
| `make layout_picture` | the final layout's picture: cells by unit, macros, keep-out and context fence |
| `make metal_picture` | M2 to M4 of the final GDS |
| `make hold_census` | hold buffers by unit and by kind of endpoint, on the routed database or `HOLD_CENSUS_ODB` |
| `make clock_power` | power of the clock cells by kind at the slow corner (default activity), on the final database or `CLOCK_POWER_ODB` |
| `make eco_route_check` | the ECO route step's verdict on the router's report (one violation, none written, empty) with the router stubbed out, on a copy of the repaired database |
| `make eco_attempt` | the ECO stage's third route attempt (`ECO_ATTEMPT=3`, every wire taken off) or its second (`ECO_ATTEMPT=2` with `ECO_ACCESS_PINS`) for real, on a copy of the repaired database, under `build/eco_attempt_N` |
| `make scan_sim` | traces every scan chain of the final netlist (or `NETLIST`), shifts a flush and a pattern through it, and writes the chain order to `build/scan_sim/chain_order.txt` |
| `make views` | hand-off views under `build/views`: GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, and the SDC of each mode and corner |
| `make check_views` | opens every view with a reader other than its writer, and times the netlist with the delivered SDC against the project's |
| `make view_sums` | size and SHA-256 of each view |
| `make signoff` | every stage from a clean checkout to GDS, the full sign-off run, then the own scripts (xprop, probe, scan_sim, check_floorplan, check_layout) |

`.ci/run` installs what it needs and calls `make test`, which runs the function checks beside the flow through placement; the
last landing's CI (commit 057f080) passed in 1,761 s with the two side by side.
