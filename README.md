# Batken-RDO

Batken-RDO is the rate-distortion mode-cost engine of an HEVC Main 10 encoder. It scores the candidate modes of one coding unit as
J = D + λR, where D is the Hadamard SATD of the candidate's residual and R its estimated rate from CABAC header bins and residual
blocks, and returns the winner and its residual. It is built as one flat hard macro, `batken_rdo`, on ASAP7 at 1.1 GHz with
four SATD lanes, a 64-context CABAC context file and six `fakeram7_64x256` macros.

![layout](runs/layout.png)

The picture is the final layout of eco-9 (runs/route.rst), with the cells coloured by unit. Hatched: the four residual banks in a
column on the west edge, the snapshot pair on the north edge, and the keep-out below the middle, free of cells. Outlined: the
context fence, with the context file (red) and the bit estimator (pink) inside it. `make layout_picture` draws it from the final
database, and `make metal_picture` draws M2 to M4 of the final GDS.

## Status

The design at this commit is **not signed off**, and release 1.0 has not been made. `make signoff` ran uninterrupted in a fresh
clone with an empty build folder at commit 253cc08 (signoff-5, runs/signoff.rst). Every stage ran to GDS, every own script passed,
and the sign-off command passed 27 checks but failed `clocks`: one register's clock pin, `u_bit_est/cost_state[19]`, has 71.6 ps
of slew at TT against 60 ps, because the tree builder hung it on a leaf whose driver stands 68 um across and 47 um up. A whole
run from the project folder on the same database with the current bench (signoff-6, `--record`) failed the same way and nothing
else. The item is in signoff/pending.

What this commit changes for the next layout, not yet through a whole `make signoff`:

- After the tree, a register or lockup latch more than 40 um from its leaf's driver gets a clock buffer of its own
  (flow/post_cts.tcl). Run alone on the clean run's placement, the tree step finds this register and two more in the read-out,
  each then within 1 um of its own buffer, with the same slack as before (cts-13, runs/cts.rst).
- The ECO stage keeps 9 ps of hold at FF by the flow's extraction instead of 5, because sign-off read the worst hold 1.8 ps under
  the flow on eco-9's database. Its repair now keeps the platform's dont-use list.

Closed since commit 7fad73f:

- The ECO stage routes to the end as a scripted step. Detailed routing runs in a session of its own from the repair's unrouted
  database, in up to three attempts. Pins that the router reports without an access point (DRT-1231) have their nets routed
  again in the next attempt, and the last attempt routes every net again along the stored guides. eco-8 routed route-4's repair
  clean once the stopped pin's net was included, and eco-9 needed one attempt (runs/route.rst).
- Margins carried into routing: 10 ps setup after the tree, and 10 ps setup, 16 ps hold and 20% slew and capacitance margins at
  global route. route-5 reached the ECO at +20.1 ps setup (route-4: +1.1 ps), and the ECO changed 8 cells (route-4's: 24).
- The outline is frozen at the current RTL's size (core 172.962 x 216.27 um, die 175.122 x 218.970 um). flow/floorplan.py now
  reports the netlist's utilization inside it and stops beyond 2 points from 53%. The goal on `die_area_um2` (38,347 um²) passes
  at 38,346 um².
- The bench's scan-mode resets catch two of the three mutants that used to survive. The third, `hold_count` resetting to 1, is
  listed with its reason in doc/verification.rst.
- Hold buffers are counted by unit and by endpoint kind (`make hold_census`). The final database has 11,685 of them, 13.5% of the
  cells, 6,589 of them on scan hops (runs/route.rst).
- The hand-off views stand alone. There is one SDC per mode and corner with numeric port delays, the abstract leaves the keep-out
  open on M1 to M4, and `make check_views` reads every view with a reader other than its writer. All of this passes on eco-9's
  database (runs/views.rst). The integration notes have their pin map, clock insertion, scan, keep-out, power and hold sections
  (doc/integration.rst).

Open and weak points:

- The clock-slew item above, until a clean `make signoff` with the stray-sink buffers passes.
- Hold at FF in sign-off's figures is +3.3 ps (`desc_data[41]` into `u_desc/beat[41]`), short of the 5 ps that the block should
  keep for the SoC's flat timing. The ECO's larger margin is meant to close this on the next layout.
- The port-register skew of `core_clk` is 41.1 ps at SS, against 45.45 ps.
- Even a repair of a few cells costs the ECO's incremental routing about an hour, because every pass goes over the whole die.
- The ECO's second attempt has routed for real only with eco-7's stopped pin seeded by hand (eco-8), and its third attempt
  (every net routed again) only in a harness with the router stubbed out.
- DRC runs on 80 of the die's 396 windows, which is the command's own sampling.
- Every figure that involves the SRAMs rests on their typical-only Liberty view and is an estimate.
- The working plane's own reset term can't be seen at the ports, and `hold_count` resetting to 1 survives the mutant check
  (doc/verification.rst).

The table is from signoff-5 and signoff-6, both on eco-9's database, except where a row names another run.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Group of sixteen 16x16 candidates, first residual beat to last winner beat | 96 cycles | 88 | sign-off `goals`, signoff-6 |
| Interval between groups | 96 cycles | 87 | sign-off `goals`, signoff-6 |
| Decision to first bin of the next group | 6 cycles | 4 | `make probe` in signoff-5's `make signoff` |
| Context update | 1 cycle | 1 | `make probe`, same run |
| Control outputs known after reset (four-state) | none unknown | none unknown | `make xprop`, same run |
| Mutants caught | 85%, 70% in control | 29 of 30, 20 of 20 | sign-off `mutants`, signoff-6 |
| Coverage, lines and branches | 90% | 99.2%, 98.8% | sign-off `coverage`, signoff-6 |
| RTL against the final netlist | equal | 618 of 618 outputs, 10,389 of 10,408 registers proved, the rest equal over 20,000 random cycles | sign-off `rtl`, signoff-6 |
| Die area | at most 38,347 um² | 38,346 um² | sign-off `goals`, signoff-6 |
| Outline aspect, starting utilization | 1.25, 53% | 1.2504, 52.97% | `make check_floorplan`, signoff-5 |
| Keep-out | 6% at (0.6 W, 0.4 H), no cell, no M1 to M4 shape | 6.02% at (0.5999 W, 0.4001 H), no cell, no M1 to M4 shape | `make check_layout`, signoff-5 |
| Fence of context file and bit estimator | at most 16%, every cell inside | 13.09%, 19,409 of 19,409 inside | `make check_layout`, signoff-5 |
| SLVT share of cells | at most 25% | 12.44% of 86,520 | `make check_layout`, signoff-5 |
| Setup, every mode and corner, extracted | 0 ps | +19.8 ps (func SS) | sign-off `slack`, signoff-6 |
| Hold, every mode and corner, extracted | 0 ps | +3.3 ps (FF, func and shift), +9.9 ps (SS) | sign-off `slack`, signoff-6 |
| Port-register skew of core_clk | 45.45 ps | 41.1 ps at SS | sign-off `clocks`, signoff-6 |
| Clock-pin slew at TT | 60 ps | **71.6 ps, 1 of 10,105 pins over (fails)** | sign-off `clocks`, signoff-6 |
| Static IR drop | 3% | VDD 1.42%, VSS 0.59% | sign-off `ir`, signoff-6 |
| Slew at SS | 320 ps | 287.7 ps | sign-off `electrical`, signoff-6 |
| Routing, DRC and LVS | clean | clean (0 router violations, 0 DRC violations, no open or short) | sign-off `routing`, `drc`, `lvs`, signoff-6 |
| Scan chains | 8, balanced within one flop | 8 of 1,263 flops, flush and pattern through each on the final netlist | `make scan_sim`, signoff-5 |
| Power on the sustained workload | figure only | 64.4 mW at TT, 42.8 mW of it in the macros | sign-off `power`, signoff-6 (estimate) |

Figures that involve the SRAMs rest on their typical-only Liberty view and are estimates. The figures in this README come from
the runs named above, recorded at commit d14682e and later commits of this landing.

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
| `make final` | clock tree, routing, fill, the ECO stage (extraction, then slew, setup and hold repair on the routed database) and GDS |
| `make layout_picture` | the final layout's picture: cells by unit, macros, keep-out and context fence |
| `make metal_picture` | M2 to M4 of the final GDS |
| `make hold_census` | hold buffers by unit and by kind of endpoint, on the routed database or `HOLD_CENSUS_ODB` |
| `make views` | hand-off views under `build/views`: GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, and the SDC of each mode and corner |
| `make check_views` | opens every view with a reader other than its writer, and times the netlist with the delivered SDC against the project's |
| `make view_sums` | size and SHA-256 of each view |
| `make signoff` | every stage from a clean checkout to GDS, the full sign-off run, then the own scripts (xprop, probe, scan_sim, check_floorplan, check_layout) |

`.ci/run` installs what it needs and calls `make test`, which runs the function checks beside the flow through placement; the
last landing's CI (commit 7fad73f) passed in 1,165 s with the two side by side.
