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

The design is **signed off**: `SIGNOFF PASS` (signoff-4, below). `make signoff`, run in a fresh clone with an empty build folder (signoff-2,
runs/signoff.rst; flow files of commit c6b56a0, clone at fb9143d), rebuilt every stage from synthesis to GDS and ran the whole
sign-off command and the own scripts: 27 checks pass, `lock`, `frozen`, `antenna`, `rebuilt`, `levels` and `faults` have
nothing to judge there (N/A, each with its reason; `lock` because a clone outside the project's folder has no lock to compare),
and `record` failed only because runs/signoff.csv still held signoff-1's figures (hold and cell count moved). A second run with
`--record` on the same database (signoff-3) gave `SIGNOFF PASS`, and runs/signoff.csv is its record.

signoff-4, the whole sign-off command run from the project's own folder on commit 4a1d50d and signoff-2's database, judged the
lock and the record too: `SIGNOFF PASS batken_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`
(`frozen`: nothing is frozen; `antenna`: the kit has no antenna rules; `rebuilt`, `levels`, `faults`: no such entry or block).

Closed since signoff-1 (each fix and its figures in runs/):

- `rtl`: synthesis keeps register arrays as registers (Yosys had merged the context file's 64 base words of 7 bits into 4 of
  112, so names paired the wrong bits); the 39 register bits that synthesis removes are listed under `[[retimed]]` with their
  reason. 618 of 618 outputs and 10,266 of 10,266 registers' next states proved equal to the RTL.
- `ir`: the keep-out's north and south edges lie half a row beyond the rails, so those rails keep their vias: VDD drop 1.45%
  (was 5.46%), VSS 0.58%.
- `slack`: hold in shift is held at the common edge of the two clocks by a 12-buffer delay at the APB tree's root and repair
  without the functional SDC's hold exceptions between the clocks; the ECO stage repairs what routing leaves. Worst setup +15.4
  ps (func SS, the reset pin's path to its synchronizer), worst hold +4.4 ps (FF, both modes).
- `electrical`: `scan_mode` gets its buffer tree in placement, and the ECO stage repairs slew on the extracted wires: worst slew
  276.8 ps at SS against 320 ps.
- Own fence check: every one of the 19,380 context-file and bit-estimator cells, repair buffers included, stands inside the
  fence.

Open: nothing fails. Weak points that no check fails on: hold at FF is +4.4 ps by sign-off's extraction and +0.4 ps by the
flow's after the ECO's rerouting (eco-5), so a small change in routing could undo it; the reset pin `apb_presetn` meets setup by
15.4 ps only because its budget counts from the APB registers' mean clock arrival, which the APB delay moved about 200 ps later
(runs/cts.rst); DRC runs on 80 of the die's 396 windows (the command's sampling); every figure that involves the SRAMs rests on
their typical-only Liberty view and is an estimate.

The RTL is frozen at commit 3a7da81 (its files are unchanged since). Since commit 66558b4 synthesis keeps register arrays as
registers, so the netlist, and the outline derived from it at 53% starting utilization, changed: the die is 174.96 x 218.70 um
(38,264 um²) with a core of 172.80 x 216.00 um (37,325 um²), doc/spec.rst; the outline before was 175.61 x 219.51 um.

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
last landing's CI (commit 423a95b) passed in 1,111 s with the two side by side.
