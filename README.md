# Batken-RDO

Batken-RDO is the rate-distortion mode-cost engine of an HEVC Main 10 encoder. It scores the candidate modes of one coding unit as
J = D + λR, where D is the Hadamard SATD of the candidate's residual and R its estimated rate from CABAC header bins and residual
blocks, and returns the winner and its residual. It is built as one flat hard macro, `batken_rdo`, on ASAP7 at 1.1 GHz with
four SATD lanes, a 64-context CABAC context file and six `fakeram7_64x256` macros.

![layout](runs/layout.png)

The picture is the routed layout of run route-2 (runs/route.rst), M2 to M4 from the final GDS: the four residual banks in a
column on the west edge, the snapshot pair on the north edge, and the keep-out below the middle, free of cells and of M1 to M4.
Placement pictures with each unit in its own colour are in runs/ (runs/place8.png for this run).

## Status

The design is **not signed off**. The first whole run of the sign-off command on the routed design (signoff-1, runs/signoff.rst,
on commit 27aa8bd) gave `SIGNOFF FAIL`: every check but four passes on its own items, and those four stand in `signoff/pending`:

- `rtl`: the final netlist differs from the RTL at one output (`desc_ready`) and at 1,342 registers' next states, while `equiv`
  proves it equal to the synthesised netlist and gate-level simulation passes every bench run on both netlists. Not yet
  explained.
- `ir`: VDD drops 5.46% against 3%, on the two rails along the keep-out's north and south edges, which the M1 to M4 blockage cuts
  off from the straps over the keep-out. The fix is in the floorplan and grid and needs a new placement.
- `slack`: setup passes in both modes at SS, TT and FF (SS +26.8 ps in func). Hold misses in func by 6 to 12 ps at up to 158
  descriptor-input endpoints, which the ECO stage repairs from the next `make final` on (signoff-1 ran with its repair off),
  and in shift by 103 ps on the APB staging into the snapshot macros, which the flow's hold repair (functional SDC only)
  does not see.
- `electrical`: six pins behind one reset synchronizer's output have 370 ps of slew at SS against 320 ps.

Routing (no violation, no open or short), DRC (0 violations), LVS, antennas, the grid, placement, macros, extraction at three
corners, clocks (port-register skew 45.3 ps at SS against 45.45 ps), power (63.4 mW at TT), crossings, structure, equivalence with
the synthesised netlist, gate-level simulation, bench, coverage, mutants, constraints and goals pass. Each figure below names its
run; the figures of runs place-8 to signoff-1 come from the flow of commit 27aa8bd, whose routed database all later runs use.

The RTL is frozen at commit 3a7da81 (its files are unchanged since). The outline derived from the frozen netlist at 53% starting
utilization is a die of 175.61 x 219.51 um (38,548 um²) with a core of 173.45 x 216.81 um (37,605 um²), doc/spec.rst; sign-off
reads the same die_area_um2 from the final database.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Group of sixteen 16x16 candidates, first residual beat to last winner beat | 96 cycles | 88 | sign-off `goals`, signoff-1 |
| Interval between groups | 96 cycles | 87 | sign-off `goals`, signoff-1 |
| Decision to first bin of the next group | 6 cycles | 4 | `make probe` in signoff-1's `make signoff` |
| Context update | 1 cycle | 1 | `make probe`, same run |
| Control outputs known after reset (four-state) | none unknown | none unknown | `make xprop`, same run |
| Mutants caught | 85%, 70% in control | 28 of 30, 19 of 20 | sign-off `mutants`, signoff-1 |
| Coverage, lines and branches | 90% | 99.2%, 98.4% | sign-off `coverage`, signoff-1 |
| Outline aspect, starting utilization | 1.25, 53% | 1.2500, 53.00% | `make check_floorplan` on place-8 |
| Keep-out | 6% at (0.6 W, 0.4 H), no cell, no M1 to M4 shape | 6.00% at (0.5999 W, 0.3998 H), no cell, no M1 to M4 shape | `make check_layout` on signoff-1's database and SPEF |
| Fence of context file and bit estimator | at most 16%, every context-file flop and bit-estimator cell inside | 13.07%; every flop and bit-estimator cell inside; 10 hold buffers of the context file's hierarchy just outside its edge, which the project's stricter check counts as a miss | `make check_layout`, signoff-1 |
| SLVT share of cells | at most 25% | 11.98% | `make check_layout`, signoff-1 |
| Setup at SS, placed, ideal clocks | about -45 ps | +36.5 ps | place-8, runs/placement.rst |
| Setup, every mode and corner, extracted | 0 ps | +26.8 ps (func SS) | sign-off `slack`, signoff-1 |
| Hold, every mode and corner, extracted | 0 ps | func -6.1 (SS), -10.6 (TT), -12.3 ps (FF); shift -102.9 ps | sign-off `slack`, signoff-1: **miss** |
| Port-register skew of core_clk | 45.45 ps | 45.3 ps at SS | sign-off `clocks`, signoff-1 |
| Static IR drop | 3% | VDD 5.46%, VSS 0.73% | sign-off `ir`, signoff-1: **miss** |
| Slew at SS | 320 ps | 370 ps at 6 pins | sign-off `electrical`, signoff-1: **miss** |
| Routing, DRC and LVS | clean | clean | sign-off `routing`, `drc`, `lvs`, signoff-1 |
| Scan chains | 8, balanced within one flop | 8 of 1,269 or 1,270, shift simulated on the final netlist | `make scan_sim`, signoff-1 |
| Power on the sustained workload | figure only | 63.4 mW at TT, 42.6 mW of it in the macros | sign-off `power`, signoff-1 (estimate) |

Figures that involve the SRAMs rest on their typical-only Liberty view and are estimates.

Open: the four sign-off misses above; the ECO stage's repair: eco-1's incremental routing began with 1.7 million violations
because extraction in the same session had dropped the router's patches, and eco-3, with measuring and repair in separate
sessions, routed its 210 repaired cells to 0 violations but stopped on a missing report folder before writing its database
(runs/route.rst). Repair is now on by default, so the next `make final` gives a database that no sign-off run has read yet.
Also open: the fence item of `make check_layout`, and the run from an empty build folder, since signoff-1's database was built
stage by stage in one folder on the same committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rdo_cabac_pkg.sv` is generated by `scripts/gen_cabac_pkg.py` |
| `tb/` | top-level self-checking bench and the behavioural models of the SRAM and clock-gate cells |
| `model/` | bit-exact Python reference model |
| `tests/cases/` | bench cases written by `scripts/gen_cases.py` from the model |
| `tests/xprop/`, `tests/probe/`, `tests/scan/` | four-state reset check, context-update probe, scan shift bench |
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
| `make final` | clock tree, routing, fill, the ECO stage (extraction, then hold and setup repair on the routed database) and GDS |
| `make layout_picture` | the routed picture of M2 to M4 from the final GDS |
| `make views` | hand-off views under `build/views`: LEF, Liberty for SS, TT and FF, netlist, SPEF, GDS and SDC |
| `make signoff` | every stage from a clean checkout to GDS, the full sign-off run, then the own scripts (xprop, probe, scan_sim, check_floorplan, check_layout) |

`.ci/run` installs what it needs and calls `make test`, which runs the function checks beside the flow through placement; the
last landing's CI took 42 minutes with the two in sequence.
