Sign-off runs
=============

signoff-1
---------

The first whole run of ``signoff run signoff/batken_rdo.toml`` (signoff 1.6d, ``-j 8 --record``, started by ``make signoff``)
on route-2's final database, commit 27aa8bd. The database was built by ``make final`` from the committed files on the stage keys
of that commit, in one build folder (place-8, cts-8, grt-4, route-2, eco-2 with repair off), not from an empty one. It took 24
minutes. Verdict line, with the pending list of that commit:

::

  SIGNOFF FAIL batken_rdo (not signed off): 10 passed; failed: gatesim, equiv, structure, crossings, placement, macros, grid,
  routing, antenna, power, drc, lvs, corners, parasitics, clocks, record; open: rtl, ir, slack

Every check under "failed" failed only on its pending row: the row was written before the first routed run, and nothing fails
under it now (``nothing fails under the pending row ...: remove the row``). Those rows are removed, so those checks pass on this
database. What fails on its own items, and stays in signoff/pending:

::

  rtl       outputs    1 of 618 outputs differ from the RTL: desc_ready
  rtl       registers  1342 of 10292 registers' next states differ from the RTL: u_ctx_file.base[1][0], ... and 1337 more
  ir        drop/VDD   5.4604 % (at most 3), 38.2 mV at clkbuf_0_core_clk_regs (97.632, 111.78)
  slack     hold/func/SS  -0.006137 ns, desc_data[91] to u_desc/beat[91]$_DFFE_PP_/D; 6 of 21906 endpoints miss
  slack     hold/func/TT  -0.010646 ns, same path; 33 of 21906 endpoints miss
  slack     hold/func/FF  -0.0123 ns, same path; 158 of 21906 endpoints miss, by 0.409 ns in all
  slack     hold/shift/SS -0.1029 ns, u_apb/init_word[8][22]$_DFFE_PP_/QN to u_snap_hi/u_macro/wd_in[22]; 457 endpoints miss
  slack     hold/shift/FF -0.10231 ns, same path; 621 of 21932 endpoints miss
  electrical slew/func/SS and slew/shift/SS  6 pins over; worst u_status/u_error_rst_sync/_9_/A2 0.3702 ns (at most 0.32)

Passing figures of note: setup at SS +26.8 ps in func (``desc_valid`` into the descriptor register), +4.62 ns in shift; routing
0 violations, no open, no short, nothing above M7; DRC deck 258 rules, 0 violations; LVS clean (0 opens, 0 shorts of 84,530
nets); antenna clean; every loaded net extracted at SS, TT and FF; port-register skew of ``core_clk`` 45.3 ps at SS against
45.45 ps (the closest margin of the run), 34.1 ps at TT, 28.0 ps at FF; clock-pin slew 39.6 ps at TT against 60; power 63.4 mW
at TT on ``test=workload`` (42.6 mW of it in the six macros), leakage 1.0 mW; 82,392 placed cells, 11,425 um2 of cells,
utilization 55.5% counted the command's way; bench, gatesim on the synthesised and final netlists from three random starts and
all ones, coverage (99.2% lines, 98.4% branches), mutants (28 of 30, 19 of 20), equivalence of the final netlist with the
synthesised one (10,153 registers), crossings, structure, sdc, constrained, exceptions, goals (88 and 87 cycles against 96). The
SRAMs have only a typical Liberty view, derated by 10% at SS and FF, so every figure that involves them is an estimate.

Worst paths
~~~~~~~~~~~

Hold in func at FF: the input's 0 ns minimum budget counts from a reference register whose clock arrives at 184 ps, while the
descriptor register's clock arrives at 222 ps, so the register's own hold is left uncovered. The flow repaired hold at FF to +9.4 ps with estimated
parasitics (cts-8); the ECO stage's extraction found -7.9 ps (eco-2), and its repair is off.

::

  Startpoint: desc_data[91] (input port clocked by core_clk)
  Endpoint: u_desc/beat[91]$_DFFE_PP_
                    0.0132    0.0015    0.1840 ^ u_intake/g_holding[2].block[186]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0000    0.1840 v input external delay
       1    8.2643    0.0243    0.0155    0.2007 v input262/Y (BUFx2_ASAP7_75t_L)
       1    0.7631    0.0064    0.0218    0.2225 v u_desc/_3459_/Y (AO21x1_ASAP7_75t_L)
                                          0.2225   data arrival time
                      0.0124    0.0010    0.2217 ^ u_desc/beat[91]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                          0.2348   data required time
                                         -0.0123   slack (VIOLATED)

Hold in shift at FF: both clocks come from the tester in phase, so the APB staging that the functional SDC leaves without a hold
check (an asynchronous crossing) is timed into the snapshot macros, whose inputs need 50 ps of hold, and the macro's clock is
98 ps later than the APB flop's. The flow repairs hold with the functional SDC only, so it never saw these paths.

::

  Startpoint: u_apb/init_word[8][22]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by apb_pclk)
  Endpoint: u_snap_hi/u_macro (rising edge-triggered flip-flop clocked by core_clk)
                      0.0108    0.0007    0.0988 ^ u_apb/init_word[8][22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       1    6.2698    0.0193    0.0160    0.1519 ^ u_snapshot/_1041_/Y (AO21x2_ASAP7_75t_SL)
                                          0.1532   data arrival time
       1   36.6107    0.0072    0.0125    0.1592 ^ sram_clkbuf_4/Y (BUFx12f_ASAP7_75t_L)
                      0.0874    0.0384    0.1976 ^ u_snap_hi/u_macro/clk (fakeram7_64x256)
                                0.0500    0.2556   library hold time
                                         -0.1023   slack (VIOLATED)

Setup in func at SS: ``desc_valid`` to ``u_desc/beat[27]``, 1,135.9 ps of arrival against 1,162.7 ps required, +26.8 ps.

Static IR drop
~~~~~~~~~~~~~~

VDD drop in percent of 0.7 V, the largest in each tile of a 6 x 8 grid over the die (x to the right, y upwards), from the run's
``ir/VDD.voltage.csv`` (M1 pins):

::

  0.2  0.5  0.6  0.1  0.6  0.1
  1.3  0.7  0.7  0.2  0.2  0.3
  0.0  0.4  0.4  0.3  0.2  0.3
  0.6  0.4  2.5  5.5  3.0  0.3
  0.0  0.3  0.3  0.0  0.3  0.2
  0.6  0.2  2.3  5.1  3.2  0.2
  0.0  0.2  0.4  0.3  0.3  0.2
  0.6  0.3  0.4  0.2  0.2  0.0

The drop sits on the rails along the keep-out's north edge (y = 111.78 um) and south edge (y = 64.26 um): all 118 pins over 3%
stand on those two rails, between x = 89.2 and 117.7 um. The keep-out bars M1 to M4, so the rail segments along its edges keep no via to the M5 and M6
straps over its 47.5 um width and are fed from their ends, and the core clock's root buffer stands on one of them. VSS drops
0.73%. The fix belongs to the floorplan and grid (vias for the edge rails outside the blockage, or the blockage held off the edge
rows), which needs a new placement.

Congestion
~~~~~~~~~~

Global routing (grt-4) used 24.9% of the resources, M2 38.1% and M3 39.6% the busiest, with no overflow (runs/route.rst).

Own scripts
~~~~~~~~~~~

``make signoff`` then ran the project's own scripts: ``make xprop`` (XPROP PASS), ``make probe`` (decision to first bin in 4
cycles over 135 groups, PROBE PASS), ``make scan_sim`` on the final netlist, ``make check_floorplan`` and ``make check_layout``
with the run's SPEF files; their results are in the README's table.

The file runs/signoff.csv is written by ``signoff run ... --record`` from this run's figures, for the check ``record``.

signoff-2 and signoff-3
-----------------------

signoff-2 is ``make signoff`` in a fresh clone of the project with an empty build folder (clone at commit fb9143d; its flow
files are those of commit c6b56a0). The make rebuilt every stage (synth-2, place-9, cts-9, grt-9, route-3, eco-5, final; the
make was stopped once, during the ECO stage, for the stage's slew repair, and started again on the same build folder; the stages
before it kept their results by their content keys, runs/route.rst), ran ``signoff run signoff/batken_rdo.toml -j 8`` and then the own scripts. The pending list
had no sign-off row left. Verdict:

::

  FAIL  record       17 of 19 items passed, 0 s
          fail hold_slack_ns: 0.004395, recorded as -0.1029 (within 0.0182)
          fail synth_cells: 72795, recorded as 74587 (within 1.49e+03)
  SIGNOFF FAIL batken_rdo (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passes on its own items; ``record`` failed because runs/signoff.csv held signoff-1's figures. ``lock``
has nothing to compare in a clone outside the project's folder. signoff-3, the same command with ``--record`` on the same
database (started with signoff-2, ``-j 6``), gave ``SIGNOFF PASS batken_rdo: 27 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record`` and wrote runs/signoff.csv. The own scripts of signoff-2's make: XPROP PASS, PROBE PASS (4 cycles
from decision to first bin over 135 groups), SCAN SHIFT PASS (flush and pattern through 8 chains of 1,261 or 1,262 flops on the
final netlist), FLOORPLAN PASS, LAYOUT PASS.

Figures of note: setup +15.4 ps at SS (func), +4.84 ns in shift; hold +5.0 ps at SS, +6.0 at TT, +4.4 at FF in both modes;
slew 276.8 ps at worst against 320 ps; port-register skew of ``core_clk`` 30.1 ps at SS against 45.45 ps; IR drop VDD 1.45%
(10.2 mV), VSS 0.58%; power 63.5 mW at TT (42.6 mW in the macros, an estimate); 83,639 placed cells, 11,501 um² of cells; 648,444
um of wire, 0 router violations, 0 DRC violations in the 258 rules of the deck; LVS with no open or short; ``rtl``: 618 of 618
outputs and 10,266 of 10,266 registers proved equal to the RTL; ``equiv``: 10,089 of 10,089 registers equal to the synthesised
netlist; coverage 99.2% of lines and 98.4% of branches; mutants 28 of 30 and 19 of 20; goals 88 and 87 cycles against 96.

Worst paths
~~~~~~~~~~~

Setup in func at SS, the reset pin's path to the APB reset synchronizer. Its input delay counts from the APB register nearest
the APB registers' mean arrival, behind the 12 buffers of the APB clock delay (runs/cts.rst):

::

  Startpoint: apb_presetn (input port clocked by apb_pclk)
  Endpoint: u_apb_rst_sync/meta$_DFF_P_
       1    2.3427    0.0121    0.0302    0.0695 ^ apb_clkdelay_08655/Y (BUFx12f_ASAP7_75t_L)
       1    2.6573    0.0085    0.0169    0.2571 ^ apb_clkdelay_118666/Y (BUFx12f_ASAP7_75t_L)
                      0.0235    0.0026    0.3925 ^ u_apb/init_data[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                0.3200    0.7125 v input external delay
       4   21.8322    0.0175    0.0559    0.8066 v rebuffer8667/Y (BUFx16f_ASAP7_75t_SL)
       1    0.6829    0.0336    0.0581    0.8647 ^ u_apb_rst_sync/_6_/Y (INVx3_ASAP7_75t_SL)
                                0.9090    0.9090   max_delay
                               -0.0288    0.8802   library setup time
                                          0.0154   slack (MET)

Hold at FF, in both modes the same path, from the bit estimator's header rate into a decision header register behind its clock
gate:

::

  Startpoint: u_bit_est/hr_rate[9]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_decide/g_header[7].rate[9]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
                      0.0109    0.0012    0.1690 ^ u_bit_est/hr_rate[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      17   22.2872    0.0611    0.0202    0.2286 v place7260/Y (BUFx2_ASAP7_75t_L)
                      0.0903    0.0223    0.2509 v u_decide/g_header[7].rate[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                          0.0044   slack (MET)

Setup in shift at SS: +4.84 ns, ``scan_lockup/Q`` to ``u_apb/init_data[197]$_DFFE_PP_/SI``. Every hold path in shift, the crossings
between the clocks included (-103 ps in signoff-1), has at least the +4.4 ps of the path above.

Static IR drop
~~~~~~~~~~~~~~

VDD drop in percent of 0.7 V, the largest in each tile of a 6 x 8 grid over the die (x to the right, y upwards), from signoff-2's
``ir/VDD.voltage.csv`` (M1 pins):

::

  0.3  0.4  0.6  0.1  0.6  0.1
  1.5  0.8  0.5  0.1  0.1  0.5
  0.0  0.4  0.3  0.2  0.2  0.4
  0.6  0.4  0.3  0.3  0.3  0.2
  0.0  0.3  0.3  0.0  0.5  0.3
  0.6  0.2  0.3  0.3  0.4  0.2
  0.0  0.3  0.4  0.4  0.2  0.2
  0.6  0.3  0.4  0.4  0.2  0.0

The rails along the keep-out's edges, 5.5% in signoff-1, are under 0.5% now; the worst pin (1.45%) is a hold buffer in the
north-west corner (1.4, 190.1 um).

Congestion
~~~~~~~~~~

Global routing (grt-9) used 25.3% of the resources, M2 39.3% and M3 39.5% the busiest, with no overflow (runs/route.rst).

signoff-4
---------

The whole command again, ``signoff run signoff/batken_rdo.toml -j 8 --out build/signoff/signoff4``, from the project's own
folder on commit 4a1d50d, whose runs/signoff.csv is signoff-3's record, on signoff-2's database. Here the lock is compared and
the record judged. 27 minutes:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 228 s
  PASS  ir           2 of 2 items passed, 806 s
  PASS  drc          3 of 3 items passed, 1361 s
  PASS  rtl          6 of 6 items passed, 1493 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS batken_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff-5
---------

``make signoff`` in a fresh clone at commit 253cc08 with an empty build folder, uninterrupted: every stage from synthesis
(cts-12, grt-12, route-5, eco-9 in runs/route.rst), then ``signoff run signoff/batken_rdo.toml -j 8`` and the own scripts. The
flow took 4 hours 20 minutes to GDS (global route 42 minutes, detailed routing 101, the ECO 73) and the sign-off run 27 minutes.
The clone's parent has no locked copy, so the lock was not compared there (N/A). One check failed:

::

  FAIL  clocks       14 of 16 items passed, 1605 s
          fail slew/func/TT: 71.612 ps (at most 60), u_bit_est/cost_state[19]$_DFF_P_/CLK; 1 of 10105 pins over
          fail slew/shift/TT: 71.612 ps (at most 60), u_bit_est/cost_state[19]$_DFF_P_/CLK; 1 of 10105 pins over
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL batken_rdo (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own scripts all passed on that database (``make -k xprop probe scan_sim check_floorplan check_layout``: XPROP, PROBE, SCAN,
FLOORPLAN and LAYOUT PASS), but the target failed with the sign-off run. The clone's bench was that of commit 253cc08, so its
mutant check still had the three earlier survivors.

The clock tree builder hung the bit estimator's register ``u_bit_est/cost_state[19]``, inside the context fence at (112.3,
135.3) um, on the leaf ``clknet_leaf_106_core_clk_regs`` whose driver and nine other registers (``u_decide``) stand at about
(160, 186) um. The register was never moved after placement (same spot in 3_place.odb, 4_1_cts.odb and 6_final.odb), so the
builder itself clustered it 68 um across and 47 um up from its leaf driver. Its clock wire gives 71.6 ps of slew at TT, against
sign-off's 60 ps, while every other clock pin is under the limit. The ECO does not touch clock nets, so this came through the
flow unseen: the flow's own reports check slew on signal pins only.

The fix is in the flow for the next layout (commit after this record): after the tree, every register or lockup-latch clock
pin more than 40 um (Manhattan) from its leaf's driver gets a BUFx12f of its own at its position, fed from that leaf
(flow/post_cts.tcl, ``STRAY_SINK_UM``), ahead of the repair, which then sees the new latency.

Other figures of note: setup +19.8 ps (func SS, ``u_ctx_file/base[257]``); hold +3.3 ps at FF in both modes (``desc_data[41]`` into
``u_desc/beat[41]``), +9.9 ps at SS and +10.1 ps at TT; port-register skew of ``core_clk`` 41.1 ps at SS against 45.45 ps;
IR drop VDD 1.42%, VSS 0.59%; DRC 0 violations on 80 of 396 windows; LVS clean; power 64.4 mW at TT (42.8 mW in the macros, an
estimate); 86,520 placed cells, 11,727 um² of cells; die 38,346 um² against the goal of 38,347 um².

Hold at FF in sign-off's figures is 3.3 ps, short of the 5 ps that the block should keep for the SoC's flat timing. The ECO
repaired to its 5 ps margin by the flow's extraction (5.07 ps on the same path), and sign-off read that path 1.8 ps worse, not 4
ps better as on signoff-2's database. The ECO's hold margin is now 9 ps (flow/eco.tcl).

signoff-6
---------

``signoff run signoff/batken_rdo.toml -j 7 --record --out build/signoff/signoff5`` from the project's own folder at commit
d14682e with later bench commits (``build`` linked to signoff-5's build folder), on the same database, started while signoff-5's
own sign-off run was still going. 30 minutes. The lock was compared and passed, and the bench with the scan-mode resets caught
all but one mutant:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1618 s
          note: survivor 14 (all): rtl/rdo_status.sv:100: bit 0 of a constant inverted in 'if (error_rst) begin', in the logic of u_status.hold_count (Yosys's $mux, pin B, bit 0 of 4)
  FAIL  clocks       14 of 16 items passed, 1790 s
          fail slew/func/TT: 71.612 ps (at most 60), u_bit_est/cost_state[19]$_DFF_P_/CLK; 1 of 10105 pins over
          fail slew/shift/TT: 71.612 ps (at most 60), u_bit_est/cost_state[19]$_DFF_P_/CLK; 1 of 10105 pins over
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL batken_rdo (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants 29 of 30 and 20 of 20, coverage 99.2% of lines and 98.8% of branches, RTL against the final netlist 618 of 618 outputs
and 10,389 of 10,408 registers proved (19 compare points on 20,000 random cycles, no difference), gatesim 24 of 24. Since the
database is not signed off, the record it wrote was not kept: runs/signoff.csv stays signoff-3's, which signoff-5 judged
and passed (19 of 19).

signoff-7
---------

``make signoff`` in a fresh clone at commit d5d5a91 with an empty build folder, uninterrupted, on eco-10's database
(runs/route.rst). The flow took 3 hours 58 minutes and the sign-off run 35 minutes (``-j 8``). The design itself passed every
check, and every own script passed (xprop, probe, scan_sim through all 8 chains of 1,263 flops, check_floorplan,
check_layout). The verdict was FAIL on two files of the commit, not on the layout:

::

  FAIL  clocks       16 of 17 items passed, 1834 s
          fail pending/*: nothing fails under the pending row batken_rdo:clocks: remove the row
  FAIL  record       18 of 19 items passed, 0 s
          fail cell_area_um2: 11747, recorded as 11501 (within 230)
  SIGNOFF FAIL batken_rdo (not signed off): 26 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The stray-sink buffers closed the clock-slew item: the worst clock pin at TT now has 26.4 ps (signoff-5: 71.6 ps), so the
pending row that commit still carried had nothing under it. The record was signoff-3's, from the earlier RTL, and the cell area
had grown 2.1% since. The clone has no lock to compare against, so ``lock`` was not applicable there, and the bench of that
commit still let the ``hold_count`` mutant survive (29 of 30). Since the verdict was FAIL, this run does not sign off the
design, although the database is the one that signoff-8 and signoff-9 judge.

signoff-8
---------

A whole run from the project folder at commit f2de83d, ``-j 7 --record``, on signoff-7's database, with the pending row removed
and the current bench, which catches the ``hold_count`` mutant. It took 32 minutes and ran beside the end of signoff-7 on the
same files:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1731 s
  PASS  clocks       16 of 16 items passed, 1919 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS batken_rdo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is its record. Mutants 30 of 30 and 20 of 20, coverage 99.2% of lines and 98.8% of branches, RTL against the
final netlist 618 of 618 outputs and 10,390 of 10,408 registers proved (18 compare points on 20,000 random cycles, no
difference), gatesim 24 of 24.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-6 (eco-9)
     - signoff-8 (eco-10)
   * - Worst setup, func SS
     - +19.8 ps
     - +20.2 ps
   * - Worst hold, FF
     - +3.3 ps
     - +9.6 ps (``resid2_data[22]`` into ``u_intake/g_holding[2].block[22]``)
   * - Clock-pin slew at TT
     - 71.6 ps (fails)
     - 26.4 ps
   * - Port-register skew of core_clk at SS
     - 41.1 ps
     - 43.0 ps (limit 45.45)
   * - Static drop, VDD and VSS
     - 1.42%, 0.59%
     - 1.46%, 0.59%
   * - Power at TT (estimate)
     - 64.4 mW
     - 64.4 mW
   * - Standard cells, cell area
     - 86,520, 11,727 um²
     - 86,779, 11,747 um²

signoff-9
---------

The release run, ``signoff run signoff/batken_rdo.toml -j 8 --release``, from the project folder at commit f2de83d on
eco-10's database, with signoff-8's record and the lock compared. It took 27 minutes:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1206 s
  PASS  clocks       16 of 16 items passed, 1620 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS batken_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal signoff-8's. The database passes the release bars with nothing open. Release 1.0 is still not made, because
the ``make signoff`` that built the database (signoff-7) ended FAIL on its commit's stale files, and a release needs one that
passes on its own.

signoff-10
----------

The ``make signoff`` of release 1.0: one uninterrupted run in a fresh clone at commit 70f156c with an empty build folder, from
16:43 to 21:09. The flow took until 20:47 and rebuilt eco-10's final database to the byte (route-7 and eco-11 in
runs/route.rst). The whole sign-off run then took 19 minutes and the own scripts 3:

::

  PASS  mutants      2 of 2 items passed, 983 s
  PASS  clocks       16 of 16 items passed, 1042 s
  PASS  rtl          7 of 7 items passed, 1114 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS batken_rdo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  XPROP PASS
  PROBE PASS
  chain 7: scan_in[7] to scan_out[7], length 1263, parity odd, core_clk to apb_pclk after flop 720 through a lockup latch, flush PASS, pattern PASS
  SCAN SHIFT PASS
  FLOORPLAN PASS
  LAYOUT PASS
  MAKE_RC=0

The clone has no lock to compare against, so ``lock`` was not applicable there; signoff-11 and signoff-12 compare it from the
project folder. The record check compared the run with signoff-8's runs/signoff.csv and found all 19 figures within 2%. Its
figures equal signoff-8's: mutants 30 of 30 and 20 of 20, coverage 99.2% of lines and 98.8% of branches, RTL against the final
netlist 618 of 618 outputs and 10,390 of 10,408 registers proved (18 compare points on 20,000 random cycles, no difference),
setup +20.2 ps at func SS, hold +9.6 ps at FF, clock-pin slew 26.4 ps at TT, port-register skew of ``core_clk`` 43.0 ps at SS,
static drop 1.46% on VDD, power 64.4 mW at TT (estimate), 86,779 cells and 11,747 um².

signoff-11
----------

A whole run from the project folder at commit 70f156c, ``-j 7 --record``, on signoff-10's database, beside the end of
signoff-10 (20:48 to 21:08):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1102 s
  PASS  clocks       16 of 16 items passed, 1173 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS batken_rdo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote runs/signoff.csv again, and the file came out the same to the byte as signoff-8's record, since the database is the same.

signoff-12
----------

The release run of release 1.0, ``signoff run signoff/batken_rdo.toml -j 8 --release``, from the project folder at commit
70f156c on signoff-10's database, with signoff-11's record and the lock compared (21:15 to 21:35):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 886 s
  PASS  clocks       16 of 16 items passed, 1170 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS batken_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

report.json gives ``release: true`` and nothing not run. Of its 100 figures, all but the RTL simulation's run time equal
signoff-10's and signoff-11's.

signoff-13
----------

A release run, ``signoff run signoff/batken_rdo.toml -j 8 --release``, from the project folder at commit c02da06, on the final
database that ``make final`` wrote again at that commit (eco-12 in runs/route.rst, the same bytes as signoff-10's), with the
lock and signoff-11's record compared (23:01 to 23:17, 10.8 GB for its largest process):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 155 s
  PASS  mutants      2 of 2 items passed, 876 s
  PASS  rtl          7 of 7 items passed, 954 s
  PASS  clocks       16 of 16 items passed, 960 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS batken_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

report.json gives ``release: true`` and nothing not run. Of its 100 figures, all but the RTL simulation's run time equal
signoff-12's.

signoff-14
----------

A release run, ``signoff run signoff/batken_rdo.toml -j 8 --release``, from the project folder at commit f7500ce, on the final
database that ``make final`` wrote again at 4e405ef with the ECO route step's check (eco-14 in runs/route.rst, the same bytes
as signoff-10's), with the lock and signoff-11's record compared (01:45 to 02:02):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 132 s
  PASS  mutants      2 of 2 items passed, 830 s
  PASS  rtl          7 of 7 items passed, 902 s
  PASS  clocks       16 of 16 items passed, 953 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS batken_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

report.json gives ``release: true`` and nothing not run. Of its 100 figures, all but the RTL simulation's run time equal
signoff-12's.

signoff-15
----------

The whole run with ``--record`` from this project folder, at commit 3f10144 with the run records of route-9 and eco-16 not yet
committed, on the final database of the record build (route-9, eco-16 in runs/tree.rst; SHA-1 ``bceab9f6…``), from 20:57 to
21:42 at ``-j 8``. It is not release 1.1's run: the build was not one uninterrupted ``make signoff``.

::

  FAIL  electrical   11 of 13 items passed, 306 s
          fail slew/func/SS: 2 pins over; worst place7333/A 0.3536 ns (at most 0.32), u_apb/_2822_/Y 0.3418 ns (at most 0.32)
          fail slew/shift/SS: 2 pins over; worst place7333/A 0.3536 ns (at most 0.32), u_apb/_2822_/Y 0.3418 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 313 s
  PASS  clocks       16 of 16 items passed, 2453 s
  PASS  drc          3 of 3 items passed, 1987 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL batken_rdo (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (report.json), with release 1.0's (signoff-12) beside them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - signoff-15
   * - Port-register skew of ``core_clk`` at SS
     - 43.0 ps
     - 25.7 ps
   * - Standard-cell area
     - 11,747.4 um²
     - 11,164.4 um²
   * - Setup, func SS
     - +20.2 ps
     - +22.6 ps
   * - Hold at FF
     - +9.6 ps
     - +7.5 ps
   * - Power at TT (estimate)
     - 64.39 mW
     - 64.41 mW
   * - of it clock, sequential, combinational
     - 7.6, 8.7, 5.2 mW
     - 7.97, 8.72, 4.89 mW
   * - of it macros, leakage
     - 42.8, 1.0 mW
     - 42.83, 1.00 mW
   * - Wire length
     - 655,573 um
     - 644,618 um
   * - Clock-pin slew at TT
     - 26.4 ps
     - 24.7 ps

The slew failure is one net, 115 um long from ``u_apb/_2822_`` (INVx1 at 108.8, 179.3 um) down to ``place7333`` (BUFx3 at 108.8,
63.7 um), which passes the keep-out. Read in OpenROAD on the final database: 25.9 fF of wire with sign-off's SS parasitics
(slew 353.6 ps at the load), and 17.9 fF (241.5 ps) with the ECO's extraction before its repair. The ECO's slew repair, with
its 10% margin, judged the earlier wire; its incremental route then laid the net again longer, and the ECO reads only setup and
hold after its route. Power is 0.02 mW above release 1.0's: the clock part rose by 0.37 mW and the combinational part
fell by 0.31 mW. The clock part's rise has not been broken down by cell; the tree's pads (BUFx12f at the leaves,
flow/clock_balance.tcl) are the first suspect. The final database holds 1,684 BUFx12f cells (the tree's buffer and the
pads' cell, counted by master in OpenROAD); release 1.0's count has not been read, so the pads' share is not known yet. runs/signoff.csv now holds this run's figures.

signoff-16
----------

A whole run without ``--record``, from 02:53 to 03:26 at ``-j 12``, on eco-17's final database: the record build's database
with the ECO's second round (runs/tree.rst), finished by the flow's final stage. It ran in the clone at ed037dc that holds that
build folder, with ``signoff/pending`` emptied (as committed with this record). From that folder the locked copy that ``lock``
compares with is out of reach, so ``lock`` is not applicable there; ``signoff lock`` in the project folder passes. It is not release 1.1's run: the database was
not built by one uninterrupted ``make signoff``. An earlier run of ``electrical``, ``slack`` and ``clocks`` alone on the same
database with signoff-15's pending rows failed only on those rows ("nothing fails under the pending row ... remove the row"), and
was stopped in ``clocks`` when this one started.

::

  PASS  electrical   13 of 13 items passed, 284 s
  PASS  slack        36 of 36 items passed, 289 s
  PASS  clocks       16 of 16 items passed, 2010 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS batken_rdo: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its items and figures (report.json), with signoff-15's beside them:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-15
     - signoff-16
   * - Slew at SS, worst pin
     - 353.6 ps (``place7333/A``), 2 pins over 320
     - 286.3 ps (``output1868/Y``), none over
   * - Port-register skew of ``core_clk`` at SS
     - 25.7 ps
     - 25.6 ps (``u_intake/g_holding[1].block[145]``)
   * - Standard-cell area
     - 11,164.4 um²
     - 11,164.6 um² (78,513 cells)
   * - Setup, func SS
     - +22.6 ps
     - +24.7 ps
   * - Hold at FF
     - +7.5 ps
     - +7.1 ps
   * - Power at TT (estimate)
     - 64.41 mW
     - 64.41 mW: clock 7.97, sequential 8.72, combinational 4.89, macros 42.83, leakage 1.00
   * - Wire length
     - 644,618 um
     - 644,619 um

The record check compares these with runs/signoff.csv (signoff-15) and passes. Power stays 0.02 mW above release 1.0's.

The own scripts on the same database after it, with its parasitics (``make -k xprop probe scan_sim check_floorplan check_layout
SPEF_DIR=build/signoff/r2all/parasitics`` in that clone), all passed: XPROP PASS, PROBE PASS (4 cycles from decision to first
bin over 141 groups), SCAN SHIFT PASS, FLOORPLAN PASS and LAYOUT PASS (SLVT 13.71% of 78,513 cells, keep-out free of cells,
fence holding 18,018 of 18,018 cells).

signoff-17 and signoff-18
-------------------------

Both on the final database of rel-13 (release 1.1's build, ``make signoff`` at 057f080, runs/tree.rst), from 09:36, side by
side. signoff-17 is the Makefile's sign-off command with ``--record`` at ``-j 8``, in the clone that holds the build folder
(beside the project folder, so ``lock`` was judged), and the own scripts after it; signoff-18 is the release run, ``--release``
at ``-j 7`` from this project folder with ``build`` linked to that build folder. signoff-18 compared its figures with the record
committed before it (signoff-15's), since signoff-17 had not written its own yet.

::

  signoff-17  PASS  clocks  16 of 16 items passed, 2177 s
              N/A   record  17 figures were written to runs/signoff.csv, not compared
              SIGNOFF PASS batken_rdo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff-18  PASS  lock    3 of 3 items passed, 0 s
              PASS  record  19 of 19 items passed, 0 s
              SIGNOFF PASS batken_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures (report.json of signoff-17; signoff-18's are the same): setup +24.7 ps at func SS (``desc_valid`` into
``u_desc/beat[56]``), hold +7.1 ps at FF (``resid1_data[111]`` into ``u_intake/g_holding[1].block[111]``), +14.1 ps at TT,
+17.8 ps at SS; port-register skew of ``core_clk`` 25.6 ps at SS (``u_intake/g_holding[1].block[145]`` at 298.9 ps against a
mean of 324.5 ps); clock-pin slew 24.7 ps at TT; worst slew 286.3 ps at SS (``output1868/Y``); standard-cell area 11,164.6 um²
(78,513 cells); power 64.41 mW at TT (estimate): clock 7.97, sequential 8.72, combinational 4.89, macros 42.83, leakage
1.00 mW; IR drop 1.47% on VDD, 0.59% on VSS; 0 router and 0 DRC violations, no open or short. These equal signoff-16's on
eco-17's database. runs/signoff.csv now holds signoff-17's figures.

The own scripts after signoff-17, with its parasitics (``make -k xprop probe scan_sim check_floorplan check_layout
SPEF_DIR=build/signoff/batken_rdo/parasitics`` in the clone at 057f080), all passed: XPROP PASS, PROBE PASS (4 cycles from
decision to first bin over 141 groups), SCAN SHIFT PASS (8 chains of 1,263 flops), FLOORPLAN PASS, LAYOUT PASS (SLVT 13.71% of
78,513 cells, keep-out free of cells and of M1 to M4 shapes, fence holding 18,018 of 18,018 cells).

signoff-19, signoff-20 and signoff-21
-------------------------------------

On the database of rel-14 (release 1.2's build, runs/tree.rst), from the project folder with ``build`` linked to that build
folder. signoff-19 and signoff-20 are ``make signoff`` with ``SIGNOFF="signoff run signoff/batken_rdo.toml -j 12 --record"``,
each followed by the own scripts; signoff-21 is the release run, ``--release`` at ``-j 11``, after signoff-20 had written the
record.

signoff-19 (commit 8327c27, on the ECO's result as the final stage first wrote it) failed one item of 28 checks:

::

  FAIL  clocks       15 of 16 items passed, 1349 s
          fail port_skew/func/FF/core_clk: 0.045788 ns (at most 0.04545), u_lane0/row_coef[103]$_DFF_P_/CLK at 0.2525,
          mean 0.2067; 1 of 1793 port registers over
  SIGNOFF FAIL batken_rdo (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own scripts all passed. The port register skew trim (commit f39c340, runs/tree.rst) moved that register's leaf and one
other to SLVT, and ``make final`` ran the final stage again. signoff-20 (commit f39c340) on the result:

::

  PASS  clocks       16 of 16 items passed, 1313 s
          port_skew/func/FF/core_clk: 0.041185 ns (at most 0.04545), u_lane0/row_coef[103]$_DFF_P_/CLK at 0.2479, mean 0.2067
          port_skew/func/SS/core_clk: 0.037886 ns (at most 0.04545), u_intake/g_holding[1].block[50]$_DFF_P_/CLK at 0.2876, mean 0.3255
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS batken_rdo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (report.json of signoff-20): setup +23.1 ps at func SS (``result_ready`` into ``u_decide/spare_data[17]``), hold
+4.9 ps at FF (``u_ctx_file/store_data[400]`` into the SI pin of ``u_ctx_file/store_data[404]``), +9.7 ps at TT, +9.5 ps at
SS; clock-pin slew 27.4 ps at TT; worst slew 287.8 ps at SS (``place7297/A``); standard-cell area 11,280 um² (79,750 cells);
power 65.01 mW at TT (estimate): clock 8.66, sequential 8.70, combinational 4.82, macros 42.83, leakage 0.99 mW; IR drop 0.99%
on VDD, 0.72% on VSS; 0 router and 0 DRC violations, no open or short; 10,305 of 10,306 registers proved equal to the RTL, the
last (``u_lane1.negative_count[1]``) over 20,000 random cycles. runs/signoff.csv now holds signoff-20's figures.

The own scripts after signoff-20, with its parasitics, all passed: XPROP PASS, PROBE PASS in all four runs (4 cycles from
decision to first bin over 141 groups, and 16 and 1 core resets that met the Gray count with two or more bits set, with no
step of several bits), SCAN SHIFT PASS (8 chains of 1,266 flops), FLOORPLAN PASS, LAYOUT PASS (SLVT 12.06% of 79,750 cells,
keep-out free of cells and of M1 to M4 shapes, fence holding 18,038 of 18,038 cells).

signoff-21 is the release run, from 22:42 at commit 50ae04f (the same design, flow and bench as f39c340) on the same database,
with the record that signoff-20 had written:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS batken_rdo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
