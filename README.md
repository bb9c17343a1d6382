# Batken-RDO

Batken-RDO is the rate-distortion mode-cost engine of an HEVC Main 10 encoder. It scores the candidate modes of one coding unit as
J = D + λR, where D is the Hadamard SATD of the candidate's residual and R its estimated rate from CABAC header bins and residual
blocks, and returns the winner and its residual. It is built as one flat hard macro, `batken_rdo`, on ASAP7 at 1.1 GHz with
four SATD lanes, a 64-context CABAC context file and six `fakeram7_64x256` macros.

![layout](runs/layout.png)

The picture is the final layout of release 1.0 (eco-11, which repeats eco-10 to the byte; runs/route.rst), with the cells
coloured by unit as the legend names them. Hatched: the four residual banks in a column on the west edge, the snapshot pair on
the north edge, and the keep-out below the middle, free of cells. Outlined: the context fence, with the context file and the bit
estimator inside it. `make layout_picture` draws it from the final database, and `make metal_picture` draws M2 to M4 of the
final GDS.

## Status

**Release 1.0 is signed off.** `make signoff` ran uninterrupted in a fresh clone at commit 70f156c with an empty build folder
(signoff-10) and ended in **SIGNOFF PASS** with every own script passing (xprop, probe, scan_sim, check_floorplan,
check_layout). The release run from this project folder (signoff-12, `--release`, lock and record judged) passed it with nothing
open. The table below is that release's. The runs since then that rebuilt it (eco-12, eco-14, signoff-13, signoff-14) are in
runs/route.rst and runs/signoff.rst.

**Release 1.1 is not made yet.** It rebuilds the clock tree's balance and the scan order to cut the hold buffers and the
port-register skew, with the RTL, outline, regions, port budgets and limits unchanged (runs/tree.rst). Its last whole sign-off
run, signoff-15 (`--record`, runs/signoff.rst), read the record build's database (route-9 and eco-16: synthesis to the tree step
at 76948bb, `make final` at 3f10144): 27 checks pass and `electrical` fails on one net's slew. Against release 1.0 it gave
port-register skew 25.7 ps at SS (43.0), standard-cell area 11,164.4 um² (11,747.4), setup +22.6 ps at func SS (+20.2), hold
+7.5 ps at FF (+9.6), 3,589 hold buffers of 78,512 cells (11,939 of 86,779; `make hold_census`), and power 64.41 mW at TT
(64.39; estimate) with clock 7.97, sequential 8.72 and combinational 4.89 mW (7.6, 8.7 and 5.2). runs/signoff.csv holds these
figures. They are not signed off.

Since then (runs/tree.rst, runs/signoff.rst): a clean `make signoff` at 164786b (rel-12) repeated the record build step for
step up to the ECO's repair, with detailed routing on 14 threads in 1 hour 21 minutes, and was stopped in the ECO's route,
whose result would have been eco-16's. The ECO now has a second round that repairs slew alone after its route (commit 8d798c9).
Run through the stage's own commands on the record build's database (eco-17), it took the 2 pins over the slew limit to none
and routed clean, and a whole sign-off run on that database (signoff-16, in a clone holding that build folder, so `lock` not
applicable there) gave **SIGNOFF PASS** with 28 checks: worst slew 286.3 ps at SS, skew 25.6 ps, setup +24.7 ps, hold +7.1 ps
at FF, area 11,164.6 um², power 64.41 mW, and every own script passed on it. That database was not built by one uninterrupted `make signoff`, so it is not
release 1.1.

Open and weak points:

- Release 1.1 has no signed-off database: no uninterrupted `make signoff` has ended at 8d798c9 or later. One takes about
  5 hours here (route 1 h 21 min, ECO about 2 h with its second round), then the sign-off run (about 35 minutes at `-j 12`).
- signoff/pending is empty: signoff-16 passed the two slew items that signoff-15 failed.
- Power at TT is 0.02 mW above release 1.0's (64.41 against 64.39 mW in signoff-15 and signoff-16), so the aim of release 1.1
  to lower it is not met. The balancing pads (`BUFx12f`, 94 of them) take about as much as the clock part rose
  (`make clock_power`, clock-power-1). Smaller pads were tried at the tree step (cts-18t): `BUFx4f` cut 0.28 mW of clock power
  at SS but added 347 hold buffers; `BUFx6f` cut 0.21 mW with the same hold count and routed globally without overflow, but
  its detailed routing was stopped after one pass. Neither is in the flow.
- The ECO's later route attempts (every net routed again) have not run on this flow's database.
- DRC runs on 80 of the die's 396 windows, which is the command's own sampling.
- Every figure that involves the SRAMs rests on their typical-only Liberty view and is an estimate.
- The working plane's own reset term can't be seen at the ports (doc/verification.rst).

The table is release 1.0's: signoff-12, the release run on the database of signoff-10's `make signoff` at commit 70f156c, except
where a row names another run. The own scripts' rows come from signoff-10, on the same database.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Group of sixteen 16x16 candidates, first residual beat to last winner beat | 96 cycles | 88 | sign-off `goals` |
| Interval between groups | 96 cycles | 87 | sign-off `goals` |
| Decision to first bin of the next group | 6 cycles | 4 | `make probe`, signoff-10 |
| Context update | 1 cycle | 1 | `make probe`, signoff-10 |
| Control outputs known after reset (four-state) | none unknown | none unknown | `make xprop`, signoff-10 |
| Mutants caught | 85%, 70% in control | 30 of 30, 20 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.2%, 98.8% | sign-off `coverage` |
| RTL against the final netlist | equal | 618 of 618 outputs, 10,390 of 10,408 registers proved, the rest equal over 20,000 random cycles | sign-off `rtl` |
| Die area | at most 38,347 um² | 38,346 um² | sign-off `goals` |
| Outline aspect, starting utilization | 1.25, 53% | 1.2504, 52.97% | `make check_floorplan`, signoff-10 |
| Keep-out | 6% at (0.6 W, 0.4 H), no cell, no M1 to M4 shape | 6.02% at (0.5999 W, 0.4001 H), no cell, no M1 to M4 shape | `make check_layout`, signoff-10 |
| Fence of context file and bit estimator | at most 16%, every cell inside | 13.09%, 19,409 of 19,409 inside | `make check_layout`, signoff-10 |
| SLVT share of cells | at most 25% | 12.40% of 86,779 | `make check_layout`, signoff-10 |
| Setup, every mode and corner, extracted | 0 ps | +20.2 ps (func SS) | sign-off `slack` |
| Hold, every mode and corner, extracted | 0 ps | +9.6 ps (FF), +10.1 ps (TT), +10.4 ps (SS) | sign-off `slack` |
| Port-register skew of core_clk | 45.45 ps | 43.0 ps at SS | sign-off `clocks` |
| Clock-pin slew at TT | 60 ps | 26.4 ps | sign-off `clocks` |
| Static IR drop | 3% | VDD 1.46%, VSS 0.59% | sign-off `ir` |
| Slew at SS | 320 ps | 284.4 ps | sign-off `electrical` |
| Routing, DRC and LVS | clean | clean (0 router violations, 0 DRC violations, no open or short) | sign-off `routing`, `drc`, `lvs` |
| Scan chains | 8, balanced within one flop | 8 of 1,263 flops, flush and pattern through each on the final netlist | `make scan_sim`, signoff-10 |
| Power on the sustained workload | figure only | 64.4 mW at TT, 42.8 mW of it in the macros | sign-off `power` (estimate) |
| Standard-cell area | figure only | 11,747 um² | sign-off figures |
| Hold buffers | figure only | 11,939 of 86,779 cells (13.8%) | `make hold_census`, eco-10's database (the same to the byte) |

Figures that involve the SRAMs rest on their typical-only Liberty view and are estimates. The figures in this README come from
the runs named above: the table's from the database built at commit 70f156c, the release 1.1 paragraphs' from the record
build's database (route-9 and eco-16, flow at 3f10144), signoff-15 on it, and rel-12, eco-17, cts-18t and clock-power-1
(runs/tree.rst) and signoff-16 (runs/signoff.rst), all written down in the commits after them.

## Release

**Release 1.0** is the final database that `make signoff` built and signed off at commit 70f156c (signoff-10, runs/signoff.rst),
and the views written from it (views-3, runs/views.rst). The release run signoff-12 (`signoff run signoff/batken_rdo.toml
--release`, from this project folder with lock and record judged) passes it with nothing open, and so do signoff-13 at
commit c02da06 and signoff-14 at f7500ce, on the same database as `make final` wrote it again there (eco-12, eco-14).
`make write_views` wrote the views from that database, `make check_views` opened each in a reader other than its writer, and
`make view_sums` printed the sizes and checksums below. The GDS and the SPEF carry the time at which they were written, so a
rebuild gives the same layout and parasitics under other checksums for these two files; the other eleven are the same to the
byte as those of the earlier build at d5d5a91.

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
| `make views` | hand-off views under `build/views`: GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, and the SDC of each mode and corner |
| `make check_views` | opens every view with a reader other than its writer, and times the netlist with the delivered SDC against the project's |
| `make view_sums` | size and SHA-256 of each view |
| `make signoff` | every stage from a clean checkout to GDS, the full sign-off run, then the own scripts (xprop, probe, scan_sim, check_floorplan, check_layout) |

`.ci/run` installs what it needs and calls `make test`, which runs the function checks beside the flow through placement; the
last landing's CI (commit d3bb382) passed in 854 s with the two side by side.
