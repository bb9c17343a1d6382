# Batken-RDO

Batken-RDO is the rate-distortion mode-cost engine of an HEVC Main 10 encoder. It scores the candidate modes of one coding unit as
J = D + λR, where D is the Hadamard SATD of the candidate's residual and R its estimated rate from CABAC header bins and residual
blocks, and returns the winner and its residual. It is built as one flat hard macro, `batken_rdo`, on ASAP7 at 1.1 GHz with
four SATD lanes, a 64-context CABAC context file and six `fakeram7_64x256` macros.

![layout](runs/layout.png)

The picture is the routed layout of run eco-5 (runs/route.rst), M2 to M4 from the final GDS: the four residual banks in a
column on the west edge, the snapshot pair on the north edge, and the keep-out below the middle, free of cells and of M1 to M4.
Placement pictures with each unit in its own colour are in runs/ (runs/place8.png for the run before this one).

## Status

The design at this commit is **not signed off**. The RTL and the functional SDC changed after the last sign-off (signoff-4, on
commit 4a1d50d), and the sign-off command has not yet passed on a database of the current files. The function checks pass on
the current RTL (run function-1 on commit 72f812b: bench 16 of 16 runs, coverage 99.2% of lines and 98.4% of branches, mutants 28 of 30 and 19
of 20, goals 88 and 87 cycles against 96), and so do the four-state reset check and the probe (`make xprop probe`). `make
signoff` in a fresh clone with an empty build folder (runs/route.rst, grt-11 to eco-6) routed the new netlist without overflow
and to 0 router violations (route-4), but its first ECO stage (eco-6) stopped in incremental routing (DRT-1231, no access point
for the scan-enable pin of a context flop that the ECO had not touched). eco-7, the same stage with the flop masters barred
from its repair, made the same 24 changes and stopped on the same pin in the same pass, so the stop repeats exactly and does
not come from a resized flop. Its cause is not yet known (runs/route.rst), so this commit has no final database and no
sign-off run.

Changes since the previous sign-off (signoff-4, commit 4a1d50d), which applies to the earlier RTL only:

- RTL (commit 4529747): the residual ports are framed by a header's unclamped count. A 32x32 group whose count is clamped to 4
  now takes and discards the beats of its candidates past the fourth, and a header beat in a candidate position ends its group
  with empty candidates and opens its own group. Before, either case shifted the residual of every later group until a core
  reset (doc/design_review.rst, DR-10). The outline derived from the new netlist at 53% is a core of 172.96 x 216.27 um and a
  die of 175.122 x 218.970 um (doc/spec.rst).
- Functional SDC (commit 8ba7537): the reset pins' 320 ps input delays count from their clock's edge, because their bound to the
  synchronizer ignores the synchronizer's clock latency. Counted from the APB registers' mean arrival, the APB tree's insertion
  delay of about 500 ps came out of the pin's wire budget, and cts-10 missed it by 130 ps (runs/cts.rst).
- Bench: the SRAM model writes through to its output, the malformed case follows the new framing, and new directed checks
  cover winner stalls with the next group waiting, a core reset in mid-candidate followed by a group without a load slot, and
  empty winners (DR-11 to DR-13, each seen to fail on a broken copy of the RTL, doc/verification.rst).

Open and weak points: the ECO stage's incremental routing and the sign-off run on the current files (above); before the
ECO's repair, route-4 read setup +1.1 ps at SS and hold +1.0 ps at FF by the flow's extraction, under the stage's 5 ps margins,
and 2 pins over the slew limit, all of which the ECO stage is there to repair; DRC runs on 80 of the die's 396 windows (the command's sampling);
every figure that involves the SRAMs rests on their typical-only Liberty view and is an estimate.

The table below is from signoff-2 and signoff-4 on the earlier RTL, except where a row names a newer run.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Group of sixteen 16x16 candidates, first residual beat to last winner beat | 96 cycles | 88 | sign-off `goals`, signoff-2 |
| Interval between groups | 96 cycles | 87 | sign-off `goals`, signoff-2 |
| Decision to first bin of the next group | 6 cycles | 4 | `make probe` in signoff-2's `make signoff` |
| Context update | 1 cycle | 1 | `make probe`, same run |
| Control outputs known after reset (four-state) | none unknown | none unknown | `make xprop`, same run |
| Mutants caught | 85%, 70% in control | 28 of 30, 19 of 20 | sign-off `mutants`, signoff-2 |
| Coverage, lines and branches | 90% | 99.2%, 98.4% | sign-off `coverage`, signoff-2 |
| RTL against the final netlist | equal | 618 of 618 outputs, 10,266 of 10,266 registers proved | sign-off `rtl`, signoff-2 |
| Outline aspect, starting utilization | 1.25, 53% | 1.2500, 52.99% | `make check_floorplan`, signoff-2 |
| Keep-out | 6% at (0.6 W, 0.4 H), no cell, no M1 to M4 shape | 6.06% at (0.6000 W, 0.4000 H), no cell, no M1 to M4 shape | `make check_layout`, signoff-2 |
| Fence of context file and bit estimator | at most 16%, every cell inside | 13.16%, 19,380 of 19,380 inside | `make check_layout`, signoff-2 |
| SLVT share of cells | at most 25% | 11.89% of 83,639 | `make check_layout`, signoff-2 |
| Setup at SS, placed, ideal clocks | about -45 ps | -28.8 ps | place-9, runs/placement.rst |
| Setup, every mode and corner, extracted | 0 ps | +15.4 ps (func SS) | sign-off `slack`, signoff-2 |
| Hold, every mode and corner, extracted | 0 ps | +4.4 ps (FF, func and shift), +5.0 ps (SS) | sign-off `slack`, signoff-2 |
| Port-register skew of core_clk | 45.45 ps | 30.1 ps at SS | sign-off `clocks`, signoff-2 |
| Clock skew and insertion of core_clk, registers, SS | figure only | 107.4 ps, mean 301.2 ps (SRAM clocks 67.5 ps ahead) | `make check_layout`, signoff-2 |
| Static IR drop | 3% | VDD 1.45%, VSS 0.58% | sign-off `ir`, signoff-2 |
| Slew at SS | 320 ps | 276.8 ps | sign-off `electrical`, signoff-2 |
| Routing, DRC and LVS | clean | clean (0 router violations, 0 DRC violations, no open or short) | sign-off `routing`, `drc`, `lvs`, signoff-2 |
| Scan chains | 8, balanced within one flop | 8 of 1,261 or 1,262, flush and pattern through each on the final netlist | `make scan_sim`, signoff-2 |
| Power on the sustained workload | figure only | 63.5 mW at TT, 42.6 mW of it in the macros | sign-off `power`, signoff-2 (estimate) |

Figures that involve the SRAMs rest on their typical-only Liberty view and are estimates.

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
| `make layout_picture` | the routed picture of M2 to M4 from the final GDS |
| `make views` | hand-off views under `build/views`: LEF, Liberty for SS, TT and FF, netlist, SPEF, GDS and SDC |
| `make signoff` | every stage from a clean checkout to GDS, the full sign-off run, then the own scripts (xprop, probe, scan_sim, check_floorplan, check_layout) |

`.ci/run` installs what it needs and calls `make test`, which runs the function checks beside the flow through placement; the
last landing's CI (commit f357ef8) passed in 1,262 s with the two side by side.
