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
order each cycle and closes a batch before a bin whose context is already in it. In the update cycle each bin of the batch reads its
context from the working plane through a 64-to-1 mux, applies the transition and writes the new value back, so the next batch sees it.
This loop is the block's hardest path. Write decode comes from registered context indices, so it runs beside the read, and costs come
from the table one stage later, off the loop. On the edge that ends a candidate's last batch, the working plane is restored from the
base and the 448-bit store register takes the candidate's end state, which goes to the snapshot macros in the next cycle. A candidate
therefore costs only its batches.

After the decision, u_seq makes one snapshot read that loads the base plane (the next header's ``LOAD_SLOT``, else the winner's slot),
the working plane is restored from the base in the next cycle, and the next group's first batch runs in the cycle after.
