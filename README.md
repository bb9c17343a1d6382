# Batken-RDO

Batken-RDO is the rate-distortion mode-cost engine of an HEVC Main 10 encoder. It scores the candidate modes of one coding unit as
J = D + λR, where D is the Hadamard SATD of the candidate's residual and R its estimated rate from CABAC header bins and residual
blocks, and returns the winner and its residual. It is built as one flat hard macro, `batken_rdo`, on ASAP7 at 1.1 GHz with
four SATD lanes, a 64-context CABAC context file and six `fakeram7_64x256` macros.

![layout](runs/layout.png)

The picture is the final layout of release 1.2 (rel-14, runs/tree.rst), with the cells
coloured by unit as the legend names them. Hatched: the four residual banks in a column on the west edge, the snapshot pair on
the north edge, and the keep-out below the middle, free of cells. Outlined: the context fence, with the context file and the bit
estimator inside it. `make layout_picture` draws it from the final database, and `make metal_picture` draws M2 to M4 of the
final GDS.

## Status

**Release 1.2 is signed off.** It is release 1.1's block with five RTL mends at resets and status crossings (commit 6a43412)
and a port register skew trim in the final stage (commit f39c340). Its build, rel-14 (runs/tree.rst), ran every stage of
`make final` without a stop in a fresh clone at 6a43412 with an empty build folder; the final stage then ran again at f39c340,
whose other stages' inputs are the same. On that database `make signoff` at f39c340 with `--record` (signoff-20) ended in
**SIGNOFF PASS** with the record renewed, and every own script passed (xprop, probe, scan_sim, check_floorplan,
check_layout). The release run after it, signoff-21 (`--release`, lock and
record judged), also ended in **SIGNOFF PASS**. The views are views-5, and `make check_views` passed them (Release, below). The
table below is release 1.2's.

**Release 1.1 and release 1.0 stay signed off** at commits 057f080 and 70f156c (runs/signoff.rst) and rebuild from them.

Open and weak points:

- The first sign-off run on the mended RTL's database (signoff-19) failed port-register skew at FF by 0.34 ps on one
  register, the head of scan chain 0. The trim that closed it swaps two leaf clock buffers for their SLVT twins after the
  ECO; it measures skew its own way (runs/tree.rst), not sign-off's, and relies on sign-off's verdict.
- Hold at FF is +4.9 ps (a scan hop between two leaves in the context file), 0.1 ps under the 5 ps that the block is meant to
  keep for the SoC's flat timing (doc/integration.rst) and under the ECO's own 9 ps margin, where its hold repair stopped.
  Release 1.1 had +7.1 ps.
- Hold buffers rose to 4,127 from release 1.1's 3,589, all on SRAM write data (1,443 against 231); the cause was not analysed.
- Power at TT is 65.01 mW against release 1.1's 64.41 mW (clock cells 8.66 mW against 7.97 mW).
- The Gray count's one-bit steps are checked by `make probe`, which looks inside the design, and not by the sign-off bench,
  which may not. The bench checks the ports' view of it (GROUPS around short core resets).
- Release 1.2 does not rest on one uninterrupted `make signoff` from a fresh clone at f39c340. Its stages up to the ECO were
  built at 6a43412, whose inputs to those stages are the same as f39c340's, and the final stage and sign-off ran at f39c340 on
  that build folder.
- The ECO's second round and its later route attempts did not run on this build; its first round ended clean.
- DRC runs on 80 of the die's 396 windows, which is the command's own sampling.
- Every figure that involves the SRAMs rests on their typical-only Liberty view and is an estimate.
- The working plane's own reset term can't be seen at the ports (doc/verification.rst).

The table is release 1.2's: signoff-20 on rel-14's final database at f39c340, and the own scripts run after it on the same
database (rel-14 in the table); each row names its run. Release 1.1's figures (signoff-17 and rel-13 at 057f080) stand beside
them.

| Target | Limit | Measured, release 1.2 | Release 1.1 | Where | Run, commit |
|---|---|---|---|---|---|
| Group of sixteen 16x16 candidates, first residual beat to last winner beat | 96 cycles | 88 | 88 | sign-off `goals` | signoff-20, f39c340 |
| Interval between groups | 96 cycles | 87 | 87 | sign-off `goals` | signoff-20, f39c340 |
| Decision to first bin of the next group | 6 cycles | 4 | 4 | `make probe` | rel-14, f39c340 |
| Context update | 1 cycle | 1 | 1 | `make probe` | rel-14, f39c340 |
| Control outputs known after reset (four-state) | none unknown | none unknown | none unknown | `make xprop` | rel-14, f39c340 |
| Mutants caught | 85%, 70% in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` | signoff-20, f39c340 |
| Coverage, lines and branches | 90% | 99.2%, 98.8% | 99.2%, 98.8% | sign-off `coverage` | signoff-20, f39c340 |
| RTL against the final netlist | equal | 618 of 618 outputs, 10,305 of 10,306 registers proved, the rest (`u_lane1.negative_count[1]`) equal over 20,000 random cycles | 618 of 618, 10,391 of 10,409 | sign-off `rtl` | signoff-20, f39c340 |
| Die area | at most 38,347 um² | 38,346 um² | 38,346 um² | sign-off `goals` | signoff-20, f39c340 |
| Outline aspect, starting utilization | 1.25, 53% | 1.2504, 53.11% | 1.2504, 52.97% | `make check_floorplan` | rel-14, f39c340 |
| Keep-out | 6% at (0.6 W, 0.4 H), no cell, no M1 to M4 shape | 6.02% at (0.5999 W, 0.4001 H), no cell, no M1 to M4 shape | the same | `make check_layout` | rel-14, f39c340 |
| Fence of context file and bit estimator | at most 16%, every cell inside | 13.09%, 18,038 of 18,038 inside | 13.09%, 18,018 of 18,018 | `make check_layout` | rel-14, f39c340 |
| SLVT share of cells | at most 25% | 12.06% of 79,750 | 13.71% of 78,513 | `make check_layout` | rel-14, f39c340 |
| Setup, every mode and corner, extracted | 0 ps | +23.1 ps (func SS) | +24.7 ps | sign-off `slack` | signoff-20, f39c340 |
| Hold, every mode and corner, extracted | 0 ps | +4.9 ps (FF), +9.7 ps (TT), +9.5 ps (SS) | +7.1, +14.1, +17.8 ps | sign-off `slack` | signoff-20, f39c340 |
| Port-register skew of core_clk | 45.45 ps | 41.2 ps at FF, 37.9 ps at SS | 25.6 ps at SS | sign-off `clocks` | signoff-20, f39c340 |
| Clock-pin slew at TT | 60 ps | 27.4 ps | 24.7 ps | sign-off `clocks` | signoff-20, f39c340 |
| Static IR drop | 3% | VDD 0.99%, VSS 0.72% | 1.47%, 0.59% | sign-off `ir` | signoff-20, f39c340 |
| Slew at SS | 320 ps | 287.8 ps | 286.3 ps | sign-off `electrical` | signoff-20, f39c340 |
| Routing, DRC and LVS | clean | clean (0 router violations, 0 DRC violations, no open or short) | clean | sign-off `routing`, `drc`, `lvs` | signoff-20, f39c340 |
| Scan chains | 8, balanced within one flop | 8 of 1,266 flops, flush and pattern through each on the final netlist | 8 of 1,263 | `make scan_sim` | rel-14, f39c340 |
| Power on the sustained workload | figure only | 65.01 mW at TT: clock 8.66, sequential 8.70, combinational 4.82, macros 42.83, leakage 0.99 | 64.41 mW: 7.97, 8.72, 4.89, 42.83, 1.00 | sign-off `power` (estimate) | signoff-20, f39c340 |
| Standard-cell area | figure only | 11,280 um² | 11,165 um² | sign-off figures | signoff-20, f39c340 |
| Hold buffers | figure only | 4,127 of 79,750 cells (5.2%), 300.9 um² | 3,589 of 78,513 (4.6%), 261.6 um² | `make hold_census` on the ECO's result | rel-14, 6a43412 |

Figures that involve the SRAMs rest on their typical-only Liberty view and are estimates.

## Release

| Release | Commit | Build and sign-off runs | Views |
|---|---|---|---|
| 1.2 | f39c340 | rel-14 (`make final` through the ECO in a fresh clone at 6a43412 with an empty build folder, the final stage at f39c340), signoff-20 (`make signoff`, `--record`) and signoff-21 (`--release`) on its database | views-5 |
| 1.1 | 057f080 | rel-13 (`make signoff` through the final stage, fresh clone, empty build folder), signoff-17 (`--record`) and signoff-18 (`--release` from this project folder) on its database | views-4 |
| 1.0 | 70f156c | signoff-10 (`make signoff`, uninterrupted, fresh clone, empty build folder), signoff-12 (`--release` from this project folder) | views-3 |

Each release is the final database that the flow built at its commit, and the views written from it by `make
write_views`; `make check_views` opened each view in a reader other than its writer and timed the netlist with the delivered
SDC against the project's, and `make view_sums` printed the sizes and checksums below. Release 1.0 rebuilds from its commit.

**From 1.1 to 1.2** the outline, the floorplan's regions, the port budgets, the limits and the flow's settings are unchanged.
What changed is the RTL at resets and status crossings, the bench and the final stage:

- RTL (doc/interface.rst gives the behaviour): the bit costing's pair sums are reset with its valid flags, so one core reset
  edge in scan capture leaves no dropped batch's costs in the next group's rate. In scan mode the ERROR synchronizers and
  their history are reset with the toggles, so a short APB reset leaves no old report. `apb_pready` and `apb_pslverr` are
  gated with the internal APB reset. CORE_RESET is held until 48 core cycles after a core reset, so every core reset shows.
  The Gray count of GROUPS walks back to 0 one bit per core cycle in a core reset, crosses through three stages, and GROUPS
  reads 0 while CORE_RESET is set.
- Bench: the `core_reset` and `apb_reset` runs gained phases that fail on release 1.1's RTL, and `make probe` checks the Gray
  count (doc/verification.rst).
- Final stage: the port register skew trim (`flow/port_skew.tcl`, runs/tree.rst).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Hold buffers (`make hold_census`) | 3,589 of 78,513 cells (4.6%), 261.6 um² | 4,127 of 79,750 (5.2%), 300.9 um² |
| Port-register skew of `core_clk`, worst corner | 25.6 ps (SS) | 41.2 ps (FF) |
| Standard-cell area | 11,165 um² | 11,280 um² |
| Power at TT (estimate): total; clock, sequential, combinational | 64.41 mW; 7.97, 8.72, 4.89 mW | 65.01 mW; 8.66, 8.70, 4.82 mW |
| Setup, func SS | +24.7 ps | +23.1 ps |
| Hold at FF | +7.1 ps | +4.9 ps |
| Clock insertion at the `core_clk` port registers, SS, mean [earliest, latest] | 317.7 [274.9, 375.0] ps | 312.2 [263.8, 387.8] ps |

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

Release 1.1 aimed to lower power and missed it by 0.02 mW after three attempts (runs/tree.rst).

Views of release 1.2 (views-5):

| View | Bytes | SHA-256 |
|---|---|---|
| `batken_rdo.gds` | 113,513,258 | `63996d483bc01e54c1348009e9f32ce5e9b4deed5f6da44a6f6b8262b7ff103d` |
| `batken_rdo.lef` | 309,031 | `9fcd457dbc7f567c35b8f1337ef515166b5bf3da72dff26739019d07d042bebf` |
| `batken_rdo.spef` | 131,179,722 | `082ffaaef5ca3c305b56a2994dfd07f2918aa96e95a1b5187b41a44fd384b030` |
| `batken_rdo.v` | 12,756,842 | `2ff5fb033b75a4502a741439c06993564aa0383ad35a8018031c6c295b88f9ab` |
| `batken_rdo_fast.lib` | 1,377,019 | `6aed5b02135d06e0220e98980b5358a598ec3fca364fdfb878674738b19f196a` |
| `batken_rdo_func_fast.sdc` | 6,132 | `8b9c2dc9a54be633176893f3c414d0d928dc368c7f282947de4131caeff915ad` |
| `batken_rdo_func_slow.sdc` | 6,125 | `d1edb12b41b45c23dd520c08a1bc7489cb468eec656c25c06f00031e21d23c6d` |
| `batken_rdo_func_typical.sdc` | 6,132 | `96ba6619e8314fb074d5a1492968649536161fbb28c873b1a1b510ddaaf28833` |
| `batken_rdo_shift_fast.sdc` | 4,273 | `d6552a147fcada0e4630df1e9b5e38e2d322acb3c10f59824ffe6839e06de303` |
| `batken_rdo_shift_slow.sdc` | 4,275 | `0dde44184db884747d6873bf0b8a0572996b01360455026771e99231bf52e401` |
| `batken_rdo_shift_typical.sdc` | 4,290 | `0582879e8417546a81adefe34fcfbbcfedd2437572c3d282af85d470ca5f14f4` |
| `batken_rdo_slow.lib` | 1,379,218 | `05b74cbd45a66215ea9eee5fce96be176f1b737ebe5e5d54f2b6eee387effbb8` |
| `batken_rdo_typical.lib` | 1,377,828 | `0d9b5e472106b6497dcb008a70c4f20cab7d91554122faca7601e4f5e7b7181c` |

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
| `make final` | clock tree, routing, fill, the ECO stage (extraction, then slew, setup and hold repair on the routed database), the port register skew trim and GDS |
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
last landing's CI (commit babca67) passed in 1,691 s with the two side by side.
