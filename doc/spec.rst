Batken-RDO design specification
===============================

Batken-RDO is the rate-distortion mode-cost engine of an HEVC Main 10 encoder. It scores each candidate mode of a coding unit as
J = D + λR and returns the winner, where D is the sum of the 4x4 Hadamard SATDs of the candidate's residual and R is its estimated
rate in 1/256-bit units. It is one flat hard macro, ``batken_rdo``, on ASAP7 at 1.1 GHz (909 ps), with about 50,000 cells and six
``fakeram7_64x256`` macros. What the block does at its ports and registers is given in the interface specification
(interface.rst). This page describes how it is built.

Block diagram
-------------

.. code-block:: text

   resid0..3 --> u_intake --> u_resid_bank0..3 ------------------> u_readout --> winres
                    |                                                  ^
                    +--> u_lane0..3 --> u_accum --> u_decide ----------+--> result
                                                       ^   |
   desc -----> u_desc --> u_seq --> u_bit_est <--> u_ctx_file
                            ^           header rate    |  |
                            +------ decision ----------+  +--> u_snapshot <--> u_snap_lo, u_snap_hi
   apb ------> u_apb (registers, status, crossings) --------------^

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Work
   * - ``u_desc``
     - ``rdo_desc``
     - descriptor parser (framing, range checks) and a four-entry descriptor buffer
   * - ``u_seq``
     - ``rdo_seq``
     - group sequencer of the context side: takes headers, broadcasts group parameters, loads the starting state, rollback
   * - ``u_bit_est``
     - ``rdo_bit_est``
     - bin batcher, bin costs and header rate per candidate
   * - ``u_ctx_file``
     - ``rdo_ctx_file``
     - working and base context planes, four read and four write ports, one-cycle update, restore, 448-bit store register
   * - ``u_snapshot``
     - ``rdo_snapshot``
     - snapshot port: candidate stores, base reloads, slot initializations from APB
   * - ``u_snap_lo``, ``u_snap_hi``
     - ``rdo_sram_64x256``
     - snapshot slots, bits 255:0 and 511:256
   * - ``u_intake``
     - ``rdo_intake``
     - four port holding registers in lock step, ``intake_open``, bank write and read control
   * - ``u_resid_bank0`` to ``u_resid_bank3``
     - ``rdo_sram_64x256``
     - residual banks, one per port
   * - ``u_lane0`` to ``u_lane3``
     - ``rdo_satd_lane``
     - Hadamard, SATD, all-zero test and block rate, six stages
   * - ``u_accum``
     - ``rdo_accum``
     - cross-lane sums and per-candidate D and residual rate
   * - ``u_decide``
     - ``rdo_decide``
     - R, J, winner and the result port
   * - ``u_readout``
     - ``rdo_readout``
     - winner read sequencing and the 512-bit output stages
   * - ``u_apb``
     - ``rdo_apb_regs``
     - APB registers and the APB side of every crossing
   * - ``u_status``
     - ``rdo_status``
     - core side of the status crossings: error toggles, Gray group count, active flag

SRAMs sit behind ``rdo_sram_64x256``, clock gates behind ``rdo_clock_gate`` and synchronizers behind ``rdo_sync_bit`` and
``rdo_reset_sync``. Internal resets are synchronous and active high (``core_rst`` and ``apb_rst``).

Signals between units
---------------------

All are in the core clock domain unless stated. Pulses are one cycle wide.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Meaning
   * - ``grp_valid``
     - u_seq to u_intake, u_decide, u_status
     - pulse: a header has been taken; the ``grp_*`` fields are valid with it
   * - ``grp_size``, ``grp_count[4:0]``, ``grp_tag[7:0]``, ``grp_lambda[15:0]``, ``grp_kappa[15:0]``,
       ``grp_threshold[14:0]``, ``grp_cbf[15:0]``, ``grp_count_clamped``, ``grp_slot_refused``
     - u_seq to the residual side
     - group parameters; ``grp_count`` is 1 to 16 after clamping
   * - ``hr_valid``, ``hr_index[3:0]``, ``hr_rate[15:0]``, ``hr_format``
     - u_bit_est to u_decide
     - pulse: header rate of one candidate, in candidate order; ``hr_format`` flags a malformed candidate beat
   * - ``dec_valid``, ``dec_winner[3:0]``
     - u_decide to u_seq
     - pulse: the group is decided
   * - ``result_sent``
     - u_decide to u_status
     - pulse: a result beat has left
   * - ``err_count_clamped``, ``err_slot_refused``, ``err_format``
     - u_desc to u_status
     - pulses at each detected fault
   * - ``core_enable``
     - u_apb (synchronized) to u_seq
     - CTRL.ENABLE in the core domain
   * - ``init_req``, ``init_slot[5:0]``, ``init_data[447:0]``
     - u_apb to u_snapshot, APB domain
     - four-phase request; slot and data held stable while ``init_req`` or its acknowledge is high
   * - ``init_ack``
     - u_snapshot to u_apb
     - four-phase acknowledge, core domain, set once the slot is written, cleared after ``init_req`` falls
   * - ``bank_ce``, ``bank_we``, ``bank_addr[5:0]``, ``bank_wdata[1023:0]``
     - u_intake to the four banks
     - one shared address, bank N takes ``bank_wdata[256N+255:256N]``
   * - ``bank_rdata[1023:0]``
     - banks to u_readout
     - held between reads
   * - ``snap_ce``, ``snap_we``, ``snap_addr[5:0]``, ``snap_wdata[511:0]``, ``snap_rdata[511:0]``
     - u_snapshot to u_snap_lo and u_snap_hi
     - slot port, 448 bits used

Pipeline
--------

Residual side
~~~~~~~~~~~~~

Each port has one 256-bit holding register. ``residN_ready = intake_open & (!fullN | all_full)`` is a function of five flops, so a
port takes one block a cycle in steady state. When all four holding registers are full, the four blocks go in the same cycle to lanes
0 to 3 and to banks 0 to 3 at one address, the group's beat index. ``intake_open`` is set once the group's header is taken and the
banks are free after the previous winner's last read, and is cleared by the group's last beat and by reset. Without it the next
group's first beats would overwrite the winner's words before they are read.

.. list-table:: SATD lane
   :header-rows: 1

   * - Stage
     - Work
     - Width
   * - L1
     - row Hadamard, two butterfly levels
     - 11 to 13 bits
   * - L2
     - column Hadamard, two butterfly levels
     - to 15 bits signed
   * - L3
     - magnitudes, compare with the threshold, first 4:2 compression
     - 15 bits
   * - L4
     - compression tree and adder, SATD = (sum + 1) >> 1, all-zero flag
     - 19-bit sum, 18-bit SATD
   * - L5, L6
     - block rate, (κ × SATD) >> 8 over two stages, or the cbf cost
     - 26 bits, saturated to 20

After L6 a cross-lane adder sums the four SATDs and the four block rates, and per-candidate accumulators collect D and the residual
rate. The decision unit forms R and J for each candidate in index order once both its header rate and its residual sums are in,
keeps the lowest J (replacing only on a strictly lower one), and on the last candidate queues the result beat and tells u_seq and
u_readout.

Context side
~~~~~~~~~~~~

The context file holds 64 contexts of 7 bits in a working plane and a base plane, both flops. The batcher takes up to four bins in
order each cycle and closes a batch before a bin whose context is already in it. In the update cycle each entry that a regular bin of the batch names
applies the transition to its own value, selected by a hit decoded from the registered context indices, so the next batch sees it.
This loop is the block's hardest path, and keeping the transition inside each entry keeps the 64-to-1 read muxes and any broadcast
of new values out of it. The read muxes give the batch's old states to the cost stage, which looks up the table one cycle later.
Both tables are decoded from a registered state rather than indexed, because Yosys otherwise turns them into ROMs and merges the
registers into them. On the edge that ends a candidate's last batch, the working plane is restored from the
base and the 448-bit store register takes the candidate's end state, which goes to the snapshot macros in the next cycle. A candidate
therefore costs only its batches.

After the decision, u_seq makes one snapshot read that loads the base plane (the next header's ``LOAD_SLOT``, else the winner's slot),
the working plane is restored from the base in the next cycle, and the next group's first batch runs in the cycle after.

Schedule of a sustained group
-----------------------------

Counting from a 16x16 group's first accepted residual beat with every input valid and every output ready, the RTL gives:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - residual beats accepted
     - 0 to 63
   * - lane stages L1 to L6 of the last blocks
     - 65 to 70
   * - candidate 15's sums complete
     - 72
   * - decision (``dec_valid``)
     - 77
   * - bank reads of the winner
     - 78, 80, 82, 84
   * - winner beats
     - 81 to 88
   * - next group's intake opens (last word taken from the banks)
     - 87

The header bins of the next group start 4 cycles after the decision (one snapshot read, base load, restore, first batch) and need
48 to 64 cycles at three to four batches a candidate, so the residual path, not the bins, sets the period. The bench measures 88
cycles a group and 87 between groups against the limit of 96. A candidate with more than four batches adds its extra batches to
the bin side, which becomes the longer path once a group has more than about 20 extra batches.

Clocks and resets
-----------------

``core_clk`` clocks everything but the APB registers, which run on ``apb_pclk``. The two are asynchronous in functional mode, and
every signal between them crosses through a two-flop synchronizer (CTRL.ENABLE, the initialization request and acknowledge, the
status flags, the error toggles and each bit of the Gray-coded group count) or is staging held stable by the four-phase handshake
(the 448-bit initialization data and slot). The SDC bounds every path between the clocks to one core period and drops its hold
check. In shift mode both clocks come from the tester at 100 MHz in phase, and in scan mode each reset synchronizer passes its pin
straight through so that the tester controls reset in capture cycles.

The clock trees are built of BUFx12f on M4 and above, where the wire has 19 to 20 ohm/um against the 51 ohm/um that the
platform assumes for clocks, so the builder spaces its buffers for M5's figures. The builder balances the ungated registers
against the gated branches with chains of delay buffers sized by its own estimate, which left the gated branches up to 50 ps
apart in release 1.0. After the tree the flow balances it again from the timer's arrivals at the slow corner with placement
parasitics (``flow/clock_balance.tcl``). A branch whose flops arrive on average more than 10 ps after the target (the 90th
percentile of all core flops) is moved up past the delay buffer that feeds it. Then every branch whose leaves are all early
gets a chain of BUFx12f pads (about 20 ps each) at its root, at the highest node that serves only early leaves. The residual
ports' holding registers, which capture straight from an input, are balanced to 25 ps ahead of the others: their inputs' hold
counts from the reference register's early edge to their own late one, with no shared part of the tree to take back, and each
picosecond ahead saves hold delay on 1,024 inputs (runs/tree.rst).

The SRAMs are held out of the builder, which would clock them on a macro tree of their own ahead of everything else. Each SRAM
gets its own BUFx12f, fed from the branch that clocks the registers writing it, at the level whose arrival comes closest to 70 ps
(slow corner) before those registers. The write side then meets the SRAMs' 50 ps hold with few buffers, and the read data and
write inputs keep several hundred ps of setup slack (runs/cts.rst).

In shift both clocks come in phase, so every path between them is timed for hold at the common edge. The APB tree is short
(about 150 ps at SS) and the snapshot SRAMs' clocks late (about 300 ps), so the APB staging missed the SRAMs' hold by up to 103 ps
at 438 data pins in signoff-1. After the tree the flow delays the whole APB tree at its root with BUFx12f, one at a time, until
the worst hold from ``apb_pclk`` to ``core_clk`` at the common edge reaches 15 ps with placement parasitics (about 9 ps a buffer,
``flow/post_cts.tcl``). The two dozen paths the other way, into the APB side's synchronizers, then lose that margin, and every
repair of the flow holds them: the flow's repairs read the functional SDC without its two hold exceptions between the clocks
(``flow/cross_hold.tcl``), so they hold each crossing at the common edge as shift needs. In functional mode the delay changes
nothing that is checked: the APB ports' budgets count from the APB registers' mean arrival, and the paths between the clocks are
bounded by ``set_max_delay -ignore_clock_latency`` only.

Both resets are synchronous inside the block, because ASAP7's scan flops have no asynchronous reset and so that the macros' control
pins change only at clock edges. The block is flat, so the sign-off timing of the block is already flat timing and no script
joins levels.

Floorplan
---------

The outline was derived from the synthesized netlist at 53% starting utilization and is now frozen with the RTL. The RTL was
first frozen at commit 3a7da81 and changed once since, at commit 4529747, to frame the residual ports by a header's unclamped
count (doc/design_review.rst, DR-10). Synthesis keeps register arrays as registers (runs/synthesis.rst, synth-2). With that,
synth-3 of the current RTL gives 10,355 um² of standard cells (scan flops included). Those, an allowance for the taps, and 9,337
um² of macros need 37,406 um² of core, which at a height of 1.25 times the width is 172.962 x 216.27 um. With the 1.08 um and
1.35 um margins to the rows, the die is 175.122 x 218.970 um (die_area_um2 38,346, against the goal of 38,347).

That core size is a setting of the flow (``CORE_SIZE`` in flow/config.mk), so a new synthesis no longer moves the outline.
flow/floorplan.py still derives the outline from each netlist and reports the utilization of the netlist inside the frozen
core, and it stops the floorplan step when that is more than 2 points from 53%. The outline of synth-2's netlist was 174.96 x
218.70 um, and before synth-2 it was 175.61 x 219.51 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Size and place
     - Reason
   * - keep-out
     - 47.30 x 47.79 um (6.06% of the core) at x 81.1 to 128.4 um and y 63.855 to 111.645 um, centred at (0.6 W, 0.4 H); its
       north and south edges lie half a row beyond the rails nearest them, and the half rows inside are cut with the rest
     - the SoC's monitor; hard placement blockage and routing blockages on M1 to M4. With its edges on the rails (signoff-1),
       the blockage kept pdngen's via stacks off those two rails over its width, and they dropped 5.5% (runs/signoff.rst)
   * - residual banks
     - one column on the west edge, mirrored so the pins face east, bank N beside port N's pins
     - 4 x 46.8 = 187.2 um fits the 214.9 um core, so no second column is needed
   * - snapshot pair
     - north edge, pins facing each other across a 20.6 um channel
     - the 448-bit store and reload paths stay short
   * - context file and bit estimator
     - fence of 91.0 x 53.9 um (13.2% of the core) between the keep-out and the snapshot pair, sized for 45% density, exclusive
       through placement and inclusive from the clock tree on
     - the update loop stays compact and its read muxes can be routed (runs/route.rst); the limit is 16%
   * - lanes, intake and first read-out stage
     - between the bank column and the keep-out, spilling into the south band
     - the 1,024-bit intake and the bank outputs stay short
   * - cost and decision
     - east of the keep-out, beside the result pins
     - the north band is taken by the fence
   * - pins
     - residual and descriptor ports on the west on M6 (descriptors north), winner residual and results on the east (winner
       residual in the lower half, results at the fence's height beside the decision unit), APB, scan, clocks and resets on the
       south
     - the banks block M4 along the west edge

Global placement keeps the fence's members inside it, but the legalizer, given the region, piles them into its corners, so
legalization runs with the fence lifted and the few members that end outside are brought back in alone (runs/placement.rst).
The clock-tree step lifts it the same way. After the tree the fence becomes inclusive: its members stay inside, while the buffers
that the tree, timing repair and the router's repair add on nets leaving it may stand inside or across its edge (runs/cts.rst).

The power grid has M1 and M2 rails, M5 and M6 straps, narrow M7 straps (pdngen would not stack vias from M6 to M8 without them),
and M8 and M9 straps with the supply pins on M9. Signals route on M2 to M7.

Timing budget
-------------

At 909 ps on the SS corner, the setup uncertainty (27 ps), clock to output (about 55 ps for a strong flop, 140 ps for SDFHx1),
setup (about 25 ps), skew and 5% OCV leave about 700 ps of logic a stage. Port paths keep 909 ps less the budget less 27 ps inside
the block: 562 ps from a residual pin, 432 ps from a descriptor pin, 522 ps to a winner-residual pin and 472 ps to a result pin.
The context-update loop is the tightest path. At placement it needed nearly all of its cells in SLVT to meet, so each entry now
applies the transition to its own value (runs/placement.rst).

Routing and closure
-------------------

Global routing runs on M2 to M7 with the flow's layer adjustment of 0.25, the clock nets on M4 and above. With global-route
parasitics the flow repairs slew, setup at SS and hold at FF (10 ps margin) and legalizes the new cells with the inclusive fence.
Macro pins are short M4 stubs inside the macros' M4 obstruction, so every macro stands where its pin centres lie on M4 tracks
and no M5 track crosses a stub; the router could not reach the snapshot pins when their track ran along the stubs' edge
(runs/route.rst). After detailed routing and fill, the ECO stage (``flow/eco.tcl``, ``make eco``) extracts the routed wires with
the platform's rules, reads the SPEF for each corner, and repairs what is left of slew and capacitance (10% margins), setup
(5 ps margin) and hold (9 ps margin); only new and resized cells move, their nets are routed again, and the fillers are put back. Before
the repair it takes buffers out of the APB clock delay while the reset pin's path to its synchronizer misses setup, down to 25 ps of
hold into the core below the margin (none were taken out in eco-5, where that path met by 16 ps). Extraction drops the router's patches from its
session's database, so measuring and repair run in separate sessions, the second reading the first one's SPEF. The final stage
reads the stage's result. eco-3 routed a repair of 210 cells to no violation this way (runs/route.rst). Cells that a repair
adds in the context file's hierarchy join the fence before each legalization, in the global-route step
(``flow/pre_global_route.tcl``) and in the ECO stage, so that they stand inside it.

``scan_en`` and ``scan_mode`` are constant under the functional case analysis, and repair leaves a constant net alone, so both
are freed for the placement step's electrical repair (``flow/scan_enable_tree.tcl``) and get their buffer trees there. In
signoff-1 ``scan_mode``, unbuffered from its port to the three reset synchronizers' bypass muxes, had 370 ps of slew at SS.

Size
----

The first synthesis gave 70,530 cells against the plan's estimate of about 50,000. The four lanes take 33,400 and the context file
9,200 (runs/synthesis.rst). ``NUM_LANES`` stays at 4 because three lanes would take a 16x16 group to about 110 cycles.
