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
