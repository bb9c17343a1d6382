First synthesis
===============

The first synthesis took the whole RTL at full size through Yosys with the flow's settings for 909 ps (empty adder map, ``-noabc``
in the generic pass, hierarchical synthesis so that cells keep their unit's name, LVT first and SLVT allowed). It gave 70,530
cells, the six macros included, and 9,360 um² of standard cells against 7,200 um² in the plan's estimate.

.. list-table:: Cells by unit after placement of run place-2
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um²)
   * - ``u_lane0`` to ``u_lane3``
     - 33,379
     - 4,741
   * - ``u_ctx_file``
     - 9,169
     - 1,286
   * - ``u_readout``
     - 4,840
     - 820
   * - ``u_decide``
     - 3,751
     - 608
   * - ``u_accum``
     - 3,162
     - 538
   * - ``u_apb``
     - 3,142
     - 431
   * - ``u_desc``
     - 2,602
     - 388
   * - ``u_intake``
     - 2,553
     - 496
   * - ``u_bit_est``
     - 2,308
     - 324
   * - ``u_snapshot``, ``u_seq``, ``u_status``, reset synchronizers
     - 1,758
     - 201
   * - top level (placement buffers) and bank wrappers
     - 3,983
     - 452
   * - Total
     - 70,647
     - 10,286

The lanes and the context file are over the plan's estimate. In the lanes the adder trees map to many small cells because the
stock adder map is off (it gives ripple chains that miss 909 ps by up to 213 ps in stage L6). In the context file about a
thousand inverters come from the scan flops, which have only an inverted output.

``NUM_LANES`` stays at 4. Three lanes would save about 8,300 cells but take a 16x16 group to about 110 cycles, which misses the
96-cycle target, so the cell count is left above the estimate instead. The specification's size
limit (1.5 times 100,000 planned cells) is not at risk.

synth-2: register arrays kept as registers
------------------------------------------

Sign-off's ``rtl`` check on signoff-1 failed on one output (``desc_ready``) and 1,342 registers' next states, while ``equiv``
proved the final netlist equal to the synthesised one. Its ``points.txt`` named the cause. Yosys had inferred the unpacked
register arrays as memories, and its memory passes had merged the context file's base plane, 64 words of 7 bits, into 4 words
of 112 bits: the netlist's ``u_ctx_file.base[1][0]`` is the RTL's ``base[16][0]``. The check, which pairs registers by name
first, paired ``base[1][0]`` with ``base[1][0]`` and found their next states different, and everything that reads the base
plane (the bit estimator's bins, the descriptor FIFO's count behind ``desc_ready``) followed. The lanes' partial products and
row sums were merged the same way.

The fix is in synthesis, not in the RTL: ``SYNTH_SLANG_ARGS = --no-implicit-memories`` (flow/config.mk) keeps every array a set
of registers. Yosys then names each array after the signal it drives, so the context file's base plane is ``base[0]`` to
``base[447]`` and the APB staging registers (``init_word`` in the RTL) take the name of the APB unit's ``init_data`` output.
The crossing entries in signoff/batken_rdo.toml and the floorplan's channel sizing (flow/floorplan.py) follow that name.

.. list-table:: Synthesis with and without inferred memories (commit 27aa8bd against 4a5fbf3)
   :header-rows: 1

   * - Run
     - Cells in the netlist
     - Flops
     - Standard-cell area after scan swap (um²)
   * - synth-1 (arrays as memories)
     - 74,587
     - 10,153
     - 10,471
   * - synth-2 (arrays as registers)
     - 72,795
     - 10,089
     - 10,319

Which 64 flops went was not traced bit by bit; Yosys removes constant and duplicate bits from registers but not from mapped
memory words, and sign-off's ``rtl`` and ``equiv`` checks judge the result. The outline follows the netlist at 53% starting utilization, so it shrank with it (doc/spec.rst).

Sign-off's ``rtl`` check on synth-2's placed netlist (place-9's ``3_place.odb`` in a scratch copy of the project, ``signoff run
--only rtl``, 314 s) then paired every register but 39 of the RTL, and found 2 of 10,385 next states different:
``u_intake.bank_hold`` and ``u_intake.intake_open``, which read the last-beat index. The 39 unpaired registers are bits that
synthesis removes: the two low bits of ``last_beat`` and ``pending_last_beat``, which are always loaded with 3, and the low seven
bits of the first partial sum in each lane's product and in the decision's cost, which have no load because only the sum from
bit 8 (lanes) or bit 16 (cost) up is read. From arbitrary matching start states the RTL's copies of the first two can hold
other values, which is why the two intake registers' next states differed. They are listed under ``[[retimed]]`` in
signoff/batken_rdo.toml, so what they feed rests on the check's random runs. With that list the same run passed: 18 of 32,969
compare points rest on 20,000 random cycles (the two intake registers and the lanes' ``negative_count``), every other point is
proved (476 s).

synth-3: residual framing by the unclamped count
------------------------------------------------

Commit 4529747 carries a 32x32 header's unclamped count to the intake, which then passes the beats of candidates past the
fourth through its holding registers without a bank write, and lets the descriptor parser end a group at an early header
(doc/design_review.rst, DR-10). Synthesis of that RTL (the first stage of place-10) grew by 35 um² in all:

.. list-table:: Area before scan swap from synth_stat.txt (um²)
   :header-rows: 1

   * - Unit
     - synth-2
     - synth-3
   * - ``u_intake``
     - 464.2
     - 472.2
   * - ``u_desc``
     - 362.8
     - 364.2
   * - ``u_seq``
     - 60.6
     - 64.2
   * - whole block with macros
     - 18,687.6
     - 18,722.7

The beat index of the intake went from 6 to 8 bits, and the two low bits of the new last-stored-beat index are constant like
those of the last-beat index, so they join ``[[retimed]]``. The outline derived at 53% grew from a core of 172.80 x 216.00 um to
172.96 x 216.27 um (doc/spec.rst).
