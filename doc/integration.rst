Integration notes
=================

Batken-RDO is delivered as a hard macro, ``batken_rdo``, with its GDS, abstract LEF, Liberty timing models for the SS, TT and FF
corners, the gate-level netlist and the constraints of both modes. The SoC places one instance per encoder core.

Clocks and resets
-----------------

``core_clk`` runs at 1.1 GHz in functional mode and at 100 MHz in scan shift. ``apb_pclk`` runs at 100 MHz and is asynchronous to
the core clock in functional mode. In shift both clocks come from the tester in phase. Every crossing between the two domains is
inside the block, so the SoC needs no timing relation between them.

Both resets are asynchronous at the pin and synchronized inside. The core-domain neighbours (prediction engine, CTU controller and
transform stage) must share ``core_rst_n`` and restart at a group boundary after it, because the block drops the group in flight
and expects a header as the next descriptor beat and the first beat of a group on each residual port. The residual ports carry
no group marker, so the prediction engine must send the beats of every candidate that a header announces, even when the block
clamps the count (doc/interface.rst, Groups). A core reset alone keeps
the snapshot slots and the APB registers, so firmware need not reprogram them. An APB reset alone clears CTRL.ENABLE, and
firmware must set it again before new groups are taken.

Port budgets
------------

The block's timing assumes the budgets below outside its pins, counted from the mean clock arrival at its port registers. The
SoC must meet them at every corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay
     - Output delay
     - Driver, load
   * - Residual intake
     - ``resid*``
     - 320 ps
     - 320 ps
     - BUFx2, 5 fF
   * - Descriptors
     - ``desc_*``
     - 450 ps
     - 450 ps
     - BUFx2, 10 fF
   * - Winner residual
     - ``winres_*``
     - 360 ps
     - 360 ps
     - BUFx2, 5 fF
   * - Results
     - ``result_*``
     - 410 ps
     - 410 ps
     - BUFx2, 10 fF
   * - APB
     - ``apb_*``
     - 4 ns
     - 4 ns
     - BUFx2, 10 fF
   * - Scan, in shift
     - ``scan_*``
     - 4 ns
     - 4 ns
     - BUFx2, 10 fF

Every ready output comes from a register through at most a few gates and never from an input, so handshakes do not chain
combinationally across the block's edge.

The reset pins ``core_rst_n`` and ``apb_presetn`` feed only the block's synchronizers, so the SoC needs no timing relation between
them and a clock. The block holds the path from each pin to its synchronizer within one core period, with 320 ps allowed outside
the pin, counted from the clock's edge at the pin.

Power
-----

The block's supply pins are on M9. The static drop limit of 3% of the supply is shared between the SoC grid and the block, so the
SoC must budget its own drop to the block's pins on top of the block's figure in the README.
