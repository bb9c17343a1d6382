Clock tree on place-2
=====================

Two clock-tree runs were made on the place-2 database, both with the stock tree builder and the flow's post-tree repair
(``flow/post_cts.tcl``: the SDC read again with the tree built, then ``repair_timing_helper``).

The builder put the six SRAMs and the 105 clock gates on one macro tree (111 sinks, 28 leaf buffers, 216 um of average sink wire)
and the 4,960 ungated flops on the register tree (251 leaf buffers, 151 um). Each gated branch got its own tree, the largest being
the read-out's three 512-bit stages with about 540 sinks each.

Setup repair after the tree started at -308 ps and moved slowly, always on the context file's store register and working plane:

::

       Iter | Removed | Resized | Inserted | Cloned | Pin  |   Area |      WNS |     StTNS |    EnTNS | Viol | Worst
        20* |       0 |      17 |        0 |      0 |    2 |  +0.0% | -307.623 | -100684.5 | -197829.0 | 1080 | u_ctx_file/store_data[22]
       220* |       0 |     196 |       15 |      4 |   12 |  +0.0% | -200.144 |  -84466.1 | -117455.6 | 1080 | u_ctx_file/store_data[244]

cts-1 ran with the scan flops still barred from sizing and was stopped at -185 ps after 270 iterations. cts-2 allowed them and
followed the same course, which showed that the flop sizes were not what held it. It was stopped at -200 ps after 220 iterations
because the fault is the loop's structure: every entry of the working plane and the store register hangs on one broadcast of
four new values behind the 64-to-1 read muxes, and sizing cannot shorten that. The RTL was then changed so that each entry applies
the transition to its own value (runs/placement.rst), and the flow restarts from synthesis.

Neither run reached hold repair, so clock skew, insertion delay and hold were not measured.

cts-3 on place-4
================

cts-3 is the first tree on the committed RTL. The tree is built of BUFx12f with the clock wire estimated on M5
(``flow/pre_cts.tcl``), and the SRAM clock pins are held out of the builder. Two trials on a copy of the place-4 database came
first, timed at the fast corner with placement parasitics and ``scan_en`` free so that the scan hops count:

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - Worst hold
     - Hold misses at SRAM pins
     - Other hold misses
   * - on the nearest leaf of the register tree
     - -131.5 ps
     - 1,487
     - 3,006
   * - own buffer on the writers' branch, one delay buffer taken out of the register chain
     - -71.6 ps
     - 192
     - 1,145

On the nearest leaf the SRAM was clocked about 100 ps after the intake registers that write it, because those sit on gated
branches, which the builder had made about 60 ps earlier than the ungated registers, and the leaf was 59 um from the SRAM's clock
pin. ``flow/post_cts.tcl`` now gives each SRAM its own buffer, fed from the writers' branch at the level whose arrival comes
closest to 70 ps ahead of them, and trims the ungated registers' delay chain. Hanging the SRAMs straight on an upper branch
without a buffer was tried once and slowed the intake's gated branch by 130 ps through the added wire, so the buffer stays.

::

  SRAM u_resid_bank0/u_macro clocked from ...g_holding[0].u_holding_gate/delaynet_5_core_clk at 258.6 ps, the writers at 332.9 ps
  SRAM u_snap_hi/u_macro clocked from clknet_leaf_7_core_clk (4 above its writers' leaf) at 379.2 ps, the writers at 455.4 ps
  worst slack max -149.79
  worst slack min -101.75
  [INFO RSZ-0094] Found 86 endpoints with setup violations.
  [INFO RSZ-0046] Found 4073 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 8360 hold buffers.
  worst slack max 0.48
  worst slack min 9.38

The repair took 200 s and legalization moved no cell more than 36 um. Most of the 8,360 hold buffers sit on scan hops between
gated branches that the builder left up to 130 ps apart at the fast corner (the worst was a hop from the read-out's winner
register to an intake holding register), and on the remaining SRAM inputs. Core-clock latency spans 146 ps (an SRAM, early by
design) to 506 ps (a context entry behind its own clock gate) at the slow corner, and the APB tree 114 to 215 ps.

cts-4 and cts-5 on place-5
==========================

cts-4 ran the same hooks on place-5. Setup repair took the tree from -237.5 ps to +0.3 ps in 1,258 iterations (331 resized cells,
55 buffers, 3 clones), and hold repair put in 7,512 buffers. Legalization then failed on one of them:

::

  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  hold12016
  [ERROR DPL-0036] Detailed placement failed.

Repair buffers join no group. A hold buffer that repair puts inside the exclusive fence on a path leaving it has to be moved out,
and next to the fence's packed corners the legalizer found no site within its reach. ``flow/fence_strays.tcl`` now joins every
cell standing inside the fence to the fence group before legalization (655 cells in cts-5), and a failed legalization is tried once
more with a 60 um reach. cts-5 then legalized every cell (largest move 45 um):

::

  worst slack max -0.21
  worst slack min 8.23

cts-6 and cts-7 on place-7
==========================

cts-6 ran the committed hooks on place-7. The flow legalizes the new tree buffers right after building the tree, before
``flow/post_cts.tcl``, and with the exclusive fence restored after placement that legalization failed:

::

  [INFO DPL-0034] Detailed placement failed on the following 3 instances:
  [INFO DPL-0035]  delaybuf_22_core_clk
  [INFO DPL-0035]  clkbuf_leaf_7_core_clk
  [INFO DPL-0035]  place6456
  [ERROR DPL-0036] Detailed placement failed.

``flow/pre_cts.tcl`` now lifts the fence for the whole tree step, and ``flow/post_cts.tcl`` puts it back first, on the legal
placement the flow leaves. The second attempt built and repaired the tree, legalized every cell, and then failed the placement
check: 12 cells of other units (in ``u_snapshot``, ``u_desc``, ``u_decide``, ``u_intake``) stood across the fence's edge, and
``flow/fence_strays.tcl`` had joined cells by their origin alone, so a cell across the north or east edge could join the group:

::

  Context fence: 1600 cells inside it joined the group
  [WARNING DPL-0008] Region placement check failed (12).
  [ERROR DPL-0033] detailed placement checks failed.

Two changes followed. ``flow/fence_strays.tcl`` joins only cells that lie wholly inside the fence. And from the end of the tree
step the fence is inclusive: its members must stay inside, while cells of other units may stand inside it or across its edge.
An exclusive fence would otherwise have to push each buffer that the router's repair adds on a net leaving the fence out of its
middle, which is beyond the legalizer's reach (cts-4). cts-7 then passed (commit of this record):

::

  Context fence: 0 members brought inside
  Context fence restored with 16999 members
  worst slack max -22.65
  worst slack min -40.05
  [INFO RSZ-0032] Inserted 7036 hold buffers.
  Context fence: 635 cells added, 17634 in all
  Context fence: 4 members brought inside
  Context fence restored with 17634 members
  Context fence: 1588 cells inside it joined the group
  Context fence: inclusive from here on
  worst slack max 0.50
  worst slack min 9.62

With estimated parasitics, setup at SS is +0.5 ps and hold at FF +9.6 ps against its 10 ps margin. 83,243 standard cells
(11,483 um2), 11.85% SLVT. ``make check_layout`` on the tree's database (estimated parasitics) gives LAYOUT PASS; the core
registers' clock arrivals span 89.6 ps at SS (297.5 to 387.1 ps) and 47.8 ps at FF, against 121 and 70 ps in cts-5, and the SRAM
clock pins sit 52 ps (SS) and 12 ps (FF) ahead of the registers' mean.

cts-8 on place-8
================

cts-8 ran the hooks of cts-7 on place-8, unchanged, and passed:

::

  Context fence lifted: 17006 members, 0 pulled onto its edge
  Context fence: 0 members brought inside
  Context fence restored with 17006 members
  Ungated registers 8.8 ps after gated ones (slow corner), 4 delay buffers in their chain
  SRAM u_snap_hi/u_macro clocked from clknet_leaf_9_core_clk (4 above its writers' leaf) at 337.6 ps, the writers at 374.3 ps
  worst slack max -20.72
  worst slack min -66.05
  [INFO RSZ-0032] Inserted 5767 hold buffers.
  Context fence: 1374 cells inside it joined the group
  Context fence: inclusive from here on
  worst slack max 2.83
  worst slack min 9.40

Setup at SS +2.8 ps and hold at FF +9.4 ps (10 ps margin) with estimated parasitics, with 5,767 hold buffers against 7,036 in
cts-7. The SRAMs are clocked 37 to 69 ps ahead of their writers.

cts-9 on place-9
================

cts-9 added the APB clock delay (``flow/post_cts.tcl``): the flow reads the shift SDC without the functional SDC's hold
exceptions between the clocks and puts BUFx12f at the APB tree's root, one at a time, until the worst hold from ``apb_pclk`` to
``core_clk`` at the common edge reaches 15 ps with placement parasitics. Repair then ran on the functional SDC without those
exceptions (``flow/cross_hold.tcl``):

::

  APB clock delay of 0 buffers: worst hold -92.0 ps from apb_pclk to core_clk, 75.8 ps back
  APB clock delay of 6 buffers: worst hold -36.1 ps from apb_pclk to core_clk, 12.4 ps back
  APB clock delay of 12 buffers: worst hold 17.9 ps from apb_pclk to core_clk, -48.8 ps back
  worst slack max -105.69
  worst slack min -63.34
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0032] Inserted 8092 hold buffers.
  Context fence: 641 cells added, 17522 in all
  Context fence: inclusive from here on
  worst slack max -20.94
  worst slack min 8.86

Each delay buffer adds about 17 ps at SS and 9 ps at FF. Hold after repair is +8.9 ps against the 10 ps margin, with 8,092 hold
buffers (cts-8: 5,767). Setup misses on one path only, from the reset pin ``apb_presetn`` to the APB reset synchronizer:

::

  Startpoint: apb_presetn (input port clocked by apb_pclk)
  Endpoint: u_apb_rst_sync/meta$_DFF_P_
       1   17.5   17.9   18.2  293.7 ^ wire8654/Y (BUFx12f_ASAP7_75t_SL)
      21   13.9   21.6   39.3  416.4 ^ clkbuf_leaf_18_apb_pclk/Y (BUFx12f_ASAP7_75t_L)
                  21.6    0.4  416.8 ^ u_apb/init_data[316]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                        320.0  736.8 v input external delay
       4   25.7   20.2   59.3  841.7 v rebuffer8667/Y (BUFx16f_ASAP7_75t_SL)
       1    0.7   34.4   59.2  900.9 ^ u_apb_rst_sync/_6_/Y (INVx3_ASAP7_75t_SL)
                        909.0  909.0   max_delay
                        -29.0  880.0   library setup time
                               -20.9   slack (VIOLATED)

The pin's input delay counts from the APB register nearest the APB registers' mean clock arrival, which the delay chain moved
later by about 200 ps at SS, while the path is bounded by ``set_max_delay 909 -ignore_clock_latency``. The synchronizer stands
with the APB unit in the north-east (155, 173 um), the pin on the south edge (91, 0 um), so the path holds about 255 um of wire.
The trade between this path and the hold into the core is made again on the routed parasitics in the ECO stage (runs/route.rst).

cts-10 on place-10: the reset pin's budget
==========================================

place-10 and cts-10 are the first stages of a ``make signoff`` in a fresh clone of commit 4529747, whose RTL frames the
residual ports by the unclamped count (doc/design_review.rst, DR-10). Synthesis gave 73,165 cells and 10,522 um² at placement
against 73,022 and 10,492 in place-9, so the outline derived at 53% grew to a core of 172.96 x 216.27 um (die 175.122 x 218.970
um). place-10 met setup at SS with ideal clocks (+52.3 ps, against -28.8 ps in place-9). cts-10 put 11 buffers into the APB
clock delay and ended with the flow's worst setup at -40.8 ps, on the two paths from ``apb_presetn`` to its synchronizers.

Timed the way sign-off times it (the SDC read afresh with propagated clocks on 4_cts.odb), the miss is 130 ps:

::

  Startpoint: apb_presetn (input port clocked by apb_pclk)
  Endpoint: u_apb_rst_sync/meta$_DFF_P_
    92.52  305.39 ^ wire8679/Y (BUFx12f_ASAP7_75t_SL)
    85.21  390.60 ^ clkbuf_0_apb_pclk/Y (BUFx12f_ASAP7_75t_L)
    87.04  505.21 ^ clkbuf_leaf_6_apb_pclk/Y (BUFx12f_ASAP7_75t_L)
   320.00  826.28 v input external delay
    70.35 1008.14 ^ u_apb_rst_sync/_6_/Y (INVx2_ASAP7_75t_SL)
   909.00  909.00   max_delay
  -30.63  878.37   library setup time
          -129.80   slack (VIOLATED)

cts-9's database, timed the same way, gave -70.7 ps here, and the ECO stage brought that to +15.4 ps. The cause is in the
constraint, not in the placement. The pin's input delay counted from the APB register nearest the registers' mean clock
arrival, 505 ps at SS, while ``set_max_delay 909 -ignore_clock_latency`` drops the synchronizer's own clock latency. The launch
side thus carried the whole APB insertion delay (the 11-buffer delay, the wire from the south-edge pin to the tree's root in
the north-east and the tree) and the capture side none of it, which left about 50 ps for the pin's wire. Even a synchronizer
next to the pin would not have met that bound with margin. We stopped the run during detailed routing.

The functional SDC now gives the reset pins their 320 ps from the clock's edge, with no reference pin, so the bound is what its
comment says: the path from the pin's driver to the synchronizer, 320 ps outside included, within one core period. Sign-off's
``slack`` check on signoff-2's database with this SDC (run sdc-1, 36 of 36 items passed) put the path from ``apb_presetn`` to
``u_apb_rst_sync`` at +408 ps, and the worst bounded path at +293 ps (``u_core_rst_sync`` to the APB side's copy of the core
reset). The worst setup slack of that database became +22.9 ps, on a path of the core clock, against +15.4 ps on the reset
pin before. The same run's ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` checks passed. The input budgets of every
other port still count from the mean arrival.

cts-13: a clock buffer for stray leaf sinks
-------------------------------------------

signoff-5 failed on one clock pin's slew at TT (71.6 ps against 60 ps), at ``u_bit_est/cost_state[19]``, which the tree
builder had hung on a leaf of ``u_decide`` registers whose driver stands 68 um across and 47 um up (runs/signoff.rst). The
register had not moved since placement, so the clustering itself put it there. flow/post_cts.tcl now gives every register or
lockup-latch clock pin that stands more than 40 um (Manhattan, ``STRAY_SINK_UM``) from its leaf's driver a BUFx12f of its own
at its position, fed from that leaf, ahead of the repair. A buffer for sinks inside the context fence joins the fence.

cts-13 ran the tree step alone on place-12's database (the clean run's placement at commit 253cc08), through
OpenROAD-flow-scripts' ``do-cts`` in a scratch copy of the build folder, with this commit's flow/post_cts.tcl and flow/config.mk.
It found the failing register and two more in the read-out, each now 0.3 to 0.8 um from its own buffer:

::

  Stray leaf sinks of clknet_leaf_106_core_clk_regs: u_bit_est/cost_state\[19\]$_DFF_P_
  Stray leaf sinks of clknet_leaf_31_u_readout\/skid_clk: u_readout/skid_data\[32\]$_DFF_P_
  Stray leaf sinks of clknet_leaf_38_u_readout\/select_clk: u_readout/select_data\[253\]$_DFF_P_
  Stray leaf sinks: 3 leaves given a buffer at their far sinks
  stray_clkbuf_0 at 112.32 135.0 group context_fence fed by clkbuf_leaf_106_core_clk_regs at 156.546 181.98
  stray_clkbuf_1 at 140.67 45.63 group - fed by clkbuf_leaf_31_u_readout\/skid_clk at 132.3 9.72
  stray_clkbuf_2 at 108.27 42.12 group - fed by clkbuf_leaf_38_u_readout\/select_clk at 61.992 13.5

.. list-table::
   :header-rows: 1

   * - Tree step (placement parasitics)
     - cts-12
     - cts-13
   * - Worst setup after repair
     - +23.3 ps
     - +23.3 ps
   * - Worst hold after repair
     - +7.9 ps
     - +7.9 ps
   * - Hold buffers
     - 7,698
     - 7,703

The clock slew at these pins was not measured here, since the flow's corners are SS and FF and sign-off judges it at TT. Whether
the fix holds through routing is for the next clean ``make signoff``, which has not yet run.
