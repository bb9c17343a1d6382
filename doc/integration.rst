Integration notes
=================

Batken-RDO is delivered as a hard macro, ``batken_rdo``, with its GDS, abstract LEF, Liberty timing models for the SS, TT and FF
corners, the gate-level netlist, its parasitics and the constraints of both modes. The SoC places one instance per encoder core.

The figures below come from the final database of release 1.2 (rel-14, runs/tree.rst). ``make final`` built its stages up to
the ECO at commit 6a43412 in a fresh clone with an empty build folder, and its final stage, with the port register skew trim, at
commit f39c340. Its sign-off run, signoff-20 with ``--record``, passes (runs/signoff.rst). Where a figure changed from release
1.1 (commit 057f080, rel-13 and signoff-17), the text gives 1.1's beside it. Each figure names the command that prints it.

Views
-----

``make views`` writes the views under ``build/views`` from the final database, with one OpenROAD session for each corner and
mode (``flow/views.tcl``). A session with several corners loaded would give the fast model the slow clock-to-output, and the
project SDC of one mode can't be read over the other's.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``batken_rdo.gds``
     - final layout, as streamed by the final stage
   * - ``batken_rdo.lef``
     - abstract with pins and obstructions, the keep-out open on M1 to M4 (see Keep-out)
   * - ``batken_rdo_slow.lib``, ``batken_rdo_typical.lib``, ``batken_rdo_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``batken_rdo.v``
     - gate-level netlist without the physical-only cells
   * - ``batken_rdo.spef``
     - parasitics of the final stage's extraction; ASAP7 has one set of rules for every corner
   * - ``batken_rdo_func_slow.sdc`` and the other five
     - constraints of each mode (``func``, ``shift``) and corner (``slow``, ``typical``, ``fast``)

The Liberty models are written with ideal drivers at the ports and no source latency, because the SoC adds its own driver and
its own clock latency. Their clock-to-output and setup figures include the block's clock tree.

``make check_views`` opens every view in a reader other than the tool that wrote it and prints what it read. OpenSTA links the
netlist and reads the SPEF onto it, times each Liberty model in a harness that instantiates the block, and reads each SDC on the
netlist. KLayout reads the LEF and the GDS. The check fails when a view is missing or unreadable, when a model's pins differ
from the netlist's ports, when the clock-to-output and setup figures do not fall from SS to TT to FF, or when the abstract breaks
one of the keep-out rules below. It then runs ``make check_view_sdc`` (see Constraints). ``make view_sums`` prints the size and
SHA-256 of each view for the release notes. The table gives those of release 1.2 (views-5, runs/views.rst),
with the checksums cut to 16 digits (the README gives them whole, and release 1.1's too).

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - ``batken_rdo.gds``
     - 113,513,258
     - ``63996d483bc01e54...``
   * - ``batken_rdo.lef``
     - 309,031
     - ``9fcd457dbc7f567c...``
   * - ``batken_rdo.spef``
     - 131,179,722
     - ``082ffaaef5ca3c30...``
   * - ``batken_rdo.v``
     - 12,756,842
     - ``2ff5fb033b75a450...``
   * - ``batken_rdo_fast.lib``
     - 1,377,019
     - ``6aed5b02135d06e0...``
   * - ``batken_rdo_func_fast.sdc``
     - 6,132
     - ``8b9c2dc9a54be633...``
   * - ``batken_rdo_func_slow.sdc``
     - 6,125
     - ``d1edb12b41b45c23...``
   * - ``batken_rdo_func_typical.sdc``
     - 6,132
     - ``96ba6619e8314fb0...``
   * - ``batken_rdo_shift_fast.sdc``
     - 4,273
     - ``d6552a147fcada0e...``
   * - ``batken_rdo_shift_slow.sdc``
     - 4,275
     - ``0dde44184db88474...``
   * - ``batken_rdo_shift_typical.sdc``
     - 4,290
     - ``0582879e8417546a...``
   * - ``batken_rdo_slow.lib``
     - 1,379,218
     - ``05b74cbd45a66215...``
   * - ``batken_rdo_typical.lib``
     - 1,377,828
     - ``0d9b5e472106b649...``

Clocks and resets
-----------------

``core_clk`` runs at 1.1 GHz in functional mode and at 100 MHz in scan shift. ``apb_pclk`` runs at 100 MHz and is asynchronous to
the core clock in functional mode. In shift both clocks come from the tester in phase. Every crossing between the two domains is
inside the block, so the SoC needs no timing relation between them.

Both resets are asynchronous at the pin and synchronized inside. The core-domain neighbours (prediction engine, CTU controller and
transform stage) must share ``core_rst_n`` and restart at a group boundary after it, because the block drops the group in flight
and expects a header as the next descriptor beat and the first beat of a group on each residual port. The residual ports carry
no group marker, so the prediction engine must send the beats of every candidate that a header announces, even when the block
clamps the count (Batken-RDO interface, Groups). A core reset alone keeps the snapshot slots and the APB registers, so firmware
need not reprogram them. An APB reset alone clears CTRL.ENABLE, and firmware must set it again before new groups are taken.

The SoC balances its clock tree against the block's insertion delay. ``make views`` prints it at each corner and writes it to
``build/flow/reports/asap7/batken_rdo/base/clock_insertion_CORNER.txt`` (``scripts/clock_insertion.tcl``). Port registers are
those that capture from a data input or launch to a data output. Scan and reset pins are left out.
Each cell below gives the mean of the early and late arrival in ps, with the earliest and latest arrival in brackets, over
1,780 ``core_clk`` port registers, the six SRAMs and 495 ``apb_pclk`` port registers (``make views`` on release 1.2's
database at f39c340, views-5).

.. list-table:: Clock insertion delay of release 1.2, from the clock pin to the sinks, with 5% OCV
   :header-rows: 1

   * - Clock
     - Sinks
     - SS
     - TT
     - FF
   * - ``core_clk``
     - port registers
     - 312.2 [263.8, 387.8]
     - 236.1 [196.1, 296.5]
     - 194.4 [158.9, 247.2]
   * - ``core_clk``
     - SRAM clock pins (estimate)
     - 243.9 [214.6, 270.4]
     - 188.7 [165.1, 209.7]
     - 158.7 [138.1, 176.8]
   * - ``apb_pclk``
     - port registers
     - 373.8 [342.2, 415.7]
     - 284.8 [260.2, 319.1]
     - 235.3 [214.8, 265.6]

Release 1.2's tree is about 6 ps earlier at the ``core_clk`` port registers than release 1.1's (317.7 [274.9, 375.0] ps at SS,
242.2 at TT, 200.8 at FF), and the spread between the earliest and latest of them is 124 ps at SS against 100 ps. The SoC
balancing against 1.1's figures must take 1.2's.

Port budgets
------------

The block's timing assumes the budgets below outside its pins, counted from the mean clock arrival at its registers. The SoC
must meet them at every corner.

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
combinationally across the block's edge. Every minimum budget is 0 ps from the same reference, so an input must not change
before the clock's mean arrival at the block's registers.

The reset pins ``core_rst_n`` and ``apb_presetn`` feed only the block's synchronizers, so the SoC needs no timing relation between
them and a clock. The block holds the path from each pin to its synchronizer within one core period, with 320 ps allowed outside
the pin, counted from the clock's edge at the pin.

Constraints
-----------

The project SDC (``constraints/``) counts the port budgets from the registers' mean clock arrival through a helper of the sign-off
installation, which the SoC does not have. The delivered SDC files need no helper. They are written in the view session of each
corner, on the final layout with its SPEF, so there is one file per mode and corner, because the arrival and the register nearest
the mean differ from corner to corner. A file keeps the clocks, uncertainty, derates, case analysis, drivers, loads and exceptions
of the project SDC with their comments, sets the clocks propagated, and states in a comment, for each clock, the registers' mean
arrival and the register nearest it with its early and late arrival. Each input delay is its budget plus that arrival and each
output delay its budget less it, the early arrival for ``-min`` and the late one for ``-max``, because OpenSTA takes the arrival at
the reference register the same way. For example, on release 1.2's database at SS ``core_clk`` reaches that register
(``u_lane1/product_partial[25]``) at 299.50 ps early and 351.52 ps late, so the residual inputs get ``-max`` 671.52 ps and
``-min`` 299.50 ps (``batken_rdo_func_slow.sdc`` of views-5; release 1.1: ``u_accum/g_entry[11].distortion[6]``, 299.16 and
349.79 ps).

``make check_view_sdc`` reads the delivered netlist and SPEF in OpenROAD once with the project SDC and once with the delivered SDC
for each mode and corner, and compares the worst setup and hold slack and the setup and hold slack of every port, to 0.1 ps
(``scripts/check_view_sdc.py``). One difference is expected and listed by the check rather than failed. ``scan_out[7]`` is
launched by an APB flop at the end of chain 7, so in functional mode its only check is the one-period bound between the clocks
(``set_max_delay -ignore_clock_latency``). OpenSTA drops the reference register's latency there together with the clock latency,
so the project SDC holds the pin to its bare 320 ps, while the delivered file's number carries the arrival and its slack is
larger by exactly the late arrival. The port is idle in functional mode.

Pin map
-------

The pins stand in regions of their edge that the floorplan gives each interface (``flow/floorplan.py``), at least two routing
tracks apart. The spans and pitches come from the release layout (views-5).
``python3 scripts/pin_map.py build/views/batken_rdo.lef`` prints them from the abstract.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Side
     - Layer
     - Span and pitch
   * - Residual intake 0 to 3
     - ``residN_valid``, ``residN_data[255:0]``, ``residN_ready``
     - 4 x 258
     - west, port N beside bank N, port 0 southmost
     - M6
     - 7.824 to 45.328, 51.088 to 87.696, 98.064 to 139.280 and 145.040 to 186.256 um from the south edge, 0.128 um
   * - Descriptors
     - ``desc_valid``, ``desc_data[127:0]``, ``desc_ready``
     - 130
     - west, north end
     - M6
     - 198.288 to 217.872 um, 0.128 um
   * - Winner residual
     - ``winres_valid``, ``winres_last``, ``winres_data[511:0]``, ``winres_ready``
     - 515
     - east, lower half
     - M6
     - 1.680 to 109.456 um, 0.128 um
   * - Results
     - ``result_valid``, ``result_data[63:0]``, ``result_ready``
     - 66
     - east, beside the decision unit at the height of the context fence
     - M6
     - 131.856 to 147.600 um, 0.128 um
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``
     - 81
     - south, 0.55 to 0.90 of the core width
     - M5
     - 96.300 to 109.452 um from the west edge, 0.096 um
   * - Scan
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``scan_mode``
     - 18
     - south, 0.25 to 0.40 of the core width
     - M5
     - 44.364 to 70.188 um, 0.096 um
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``apb_pclk``, ``apb_presetn``
     - 4
     - south, 0.45 to 0.52 of the core width
     - M5
     - 78.924 to 90.924 um, 0.096 um

Scan
----

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]`` for k = 0 to 7. The flow stitches them twice. After the first
global placement it takes the scan flops in horizontal bands of alternating direction (``flow/scan_stitch.tcl``), so that
placement sees chains of neighbours. Once the clock tree stands it stitches them again in the tree's depth-first order
(``flow/scan_restitch.tcl``): a leaf's flops nearest first, then its sibling leaves nearest first, so that consecutive flops
share a leaf and a chain changes leaf only between siblings. Each hop is then timed for hold within one leaf, with little skew
and no derate on an unshared part of the tree. Stitching at placement by clock gate would not do this, because the builder cuts
each gate's branch into leaves of its own choosing, and the ungated flops (4,688 of them) are one group there. The order is cut
into eight runs whose lengths differ by at most one flop. The APB flops form the tail of chain 7 behind a lockup latch
(``scan_lockup``, DLLx1 on ``core_clk``), which moves to chain 7's last core flop and joins that flop's leaf, so chain 7 is the
one that crosses into ``apb_pclk``. No chain ends in the first stage of a synchronizer. ``make scan_sim`` traces every chain on
the final netlist, prints its length and shifts a flush and a pattern through it.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Length
   * - 0 to 6
     - ``scan_in[k]``, ``scan_out[k]``
     - 1,266 flops each
   * - 7 (ends with the APB flops)
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,266 flops and the lockup latch

``make scan_sim`` also writes each chain's order, flop by flop from ``scan_in`` to ``scan_out``, with the flops that hold the
complement of the shifted bit marked and the lockup latch's place named, to ``build/scan_sim/chain_order.txt``. That file is the
chain order for the SoC's pattern tools. In release 1.2's order (``make scan_sim`` at f39c340 after signoff-20, on rel-14's final
netlist) chains 0 to 3 run through leaves of the tree that mix units, and are given by count. Chains 4 to 7 run through whole
gated branches, and are given in order:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops by unit
   * - 0
     - ``u_lane0`` 603, ``u_lane1`` 509, ``u_lane2`` 154
   * - 1
     - ``u_lane2`` 359, ``u_lane1`` 220, ``u_accum`` 145, ``u_bit_est`` 127, ``u_lane0`` 126, ``u_lane3`` 124, ``u_intake`` 87
       and 78 in three other units
   * - 2
     - ``u_decide`` 445, ``u_desc`` 238, ``u_lane3`` 136, ``u_bit_est`` 128, ``u_lane2`` 122, ``u_seq`` 98, ``u_status`` 57,
       ``u_intake`` 34 and 8 in three other units
   * - 3
     - ``u_lane3`` 469, ``u_intake`` 382, ``u_desc`` 306, ``u_lane2`` 94, ``u_seq`` 11, ``u_bit_est`` 4
   * - 4
     - ``u_intake`` 136, ``u_ctx_file`` 196, ``u_intake`` 256, ``u_ctx_file`` 678
   * - 5
     - ``u_ctx_file`` 260, ``u_readout`` 512, ``u_intake`` 256, ``u_readout`` 238
   * - 6
     - ``u_readout`` 787, ``u_accum`` 360, ``u_decide`` 119
   * - 7
     - ``u_decide`` 137, ``u_ctx_file`` 126, ``u_accum`` 360, ``u_ctx_file`` 84, the lockup latch, then ``u_apb`` 526,
       ``u_apb_rst_sync`` 1, ``u_apb`` 9, ``u_apb_rst_sync`` 1 and ``u_apb`` 22

On release 1.2's final database 9,359 of the 10,128 hops (the first flop of each chain from its port counted) join flops
on one leaf, and none of them carries a hold buffer. Of the 769 hops between leaves, 132 carry 159 hold buffers at FF
(``scripts/tree_report.tcl`` with the ECO's extracted wires, on rel-14's final database). Release 1.1 had 772 hops between
leaves, 86 of them with 101 hold buffers.

Shift conditions (``constraints/batken_rdo_shift.sdc``):

- ``scan_en`` and ``scan_mode`` high for the whole shift, so every scan flop takes SI.
- ``core_clk`` and ``apb_pclk`` from the tester at 100 MHz, in phase, with a 50% duty cycle. Paths between the two clocks are timed
  at the common edge, setup and hold, as one clock's.
- ``scan_in`` and ``scan_out`` with 4 ns budgets from ``core_clk``'s mean arrival. The APB ports keep their 4 ns budgets and the
  other core-side ports get 320 ps.
- In scan mode the reset pins bypass their synchronizers and are driven like any other input, ``core_rst_n`` with 320 ps from
  ``core_clk`` and ``apb_presetn`` with 4 ns from ``apb_pclk``.

Keep-out
--------

The SoC's thermal and process monitor sits in a square of 6% of the core, centred at 60% of the core width and 40% of its height
from the core's lower left corner. Its north and south edges lie half a row from the nearest rails. ``make check_views``
prints its corners in the block's frame from the final database.

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Block's frame
   * - x, lower left to upper right
     - 81.162 to 128.520 um
   * - y, lower left to upper right
     - 64.125 to 111.645 um

Inside the keep-out the block has no cells, no rows and no shape on M1 to M4, and the abstract has no obstruction there on M1 to
M4, so the monitor's cells and their wiring on M1 to M4 can go anywhere inside. On M5 to M7 the block's signal wires and its
supply straps cross the keep-out, and the abstract obstructs exactly those shapes of the final GDS, each widened by the spacing that
the layer needs next to a wide wire (72 nm on M5 to M7). The gaps between them are free for the monitor's connections up to M7.
M8, M9 and the threshold-voltage layers stay obstructed over the keep-out as over the rest of the block. The LEF is written by
OpenROAD with every used layer obstructed over the whole block, and ``scripts/abstract_keepout.py`` then cuts the keep-out out of
M1 to M4 and puts the GDS shapes in its place on M5 to M7. ``make check_views`` reads the result with KLayout and checks that no
M1 to M4 obstruction overlaps the keep-out, that the M5 to M7 obstruction covers every wire, via and strap shape of the database
inside it, and that the pins are those of the database. The abstract is still one rectangle, so the monitor's cells are placed
inside it as fixed instances.

The block's power grid around the keep-out (``flow/pdn.tcl``, ``flow/post_floorplan.tcl``):

- The rows are cut at the keep-out's west and east edges, and the M1 and M2 rails stop there with them.
- The nearest rails outside its north and south edges lie half a row away, so the M1 to M4 blockage does not keep their via
  stacks off them over the keep-out's width.
- The M5 and M6 straps (5.4 um pitch), the M7 straps and the M8 and M9 straps (10.8 um pitch) run across it, with their vias
  from M5 up, but no via reaches below M5 there.

So nothing of the block's supply reaches M1 to M4 inside the keep-out. A monitor that takes its supply from the block's straps
needs its own via stacks down from M5, and its current is not in the block's IR analysis.

Power
-----

The block's supply pins ``VDD`` and ``VSS`` are straps on M9 across the full core height, 1.6 um wide at a 10.8 um pitch for each
net, with a ``VDD`` strap 1.2 um beside each ``VSS`` strap. M8 carries the same pattern across the width. The SoC connects to the
M9 pins. ``python3 scripts/pin_map.py build/views/batken_rdo.lef`` prints their number and positions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - straps of each net on M9
     - 16 for ``VDD`` and 16 for ``VSS``, 1.6 um wide at a 10.8 um pitch, across the full height
   * - static drop, VDD and VSS (estimate)
     - 0.99% (6.9 mV) on ``VDD`` and 0.72% (5.0 mV) on ``VSS`` (sign-off ``ir``, signoff-20; release 1.1: 1.47% and 0.59%)

The static drop limit of 3% of the supply is shared between the SoC grid and the block, so the SoC must budget its own drop to the
block's pins on top of the block's figure. The block's figure assumes 4 mW per SRAM macro.

Hold margin
-----------

The flow repairs hold at FF with margins over the 8 ps hold uncertainty: 10 ps after the clock tree and at global route, and
9 ps in the ECO stage on the extracted wires. Most scan hops stay within one leaf (Scan, above), so a 16 ps margin at global
route would only buffer hops whose skew routing hardly changes (runs/tree.rst, cts-16). On release 1.2's database the ECO
stage's repair stopped short of its own margin at FF (rel-14). Sign-off reads release 1.2's database (signoff-20):

.. list-table::
   :header-rows: 1

   * - Worst hold slack, sign-off
     - FF
     - TT
     - SS
   * - func
     - +4.9 ps (``u_ctx_file/store_data[400]`` to ``u_ctx_file/store_data[404]``, SI)
     - +9.7 ps (``resid1_data[252]`` into ``u_intake/g_holding[1].block[252]``)
     - +9.5 ps (``resid1_data[46]`` into ``u_intake/g_holding[1].block[46]``)
   * - shift
     - +4.9 ps, the same path
     - +9.7 ps, the same path
     - +9.5 ps, the same path
   * - release 1.1, func and shift
     - +7.1 ps (``resid1_data[111]`` into ``u_intake/g_holding[1].block[111]``)
     - +14.1 ps
     - +17.8 ps

Flat timing of an SoC can read hold inside a block 4 to 6 ps worse than the block alone, so the block is meant to keep 5 ps
at FF. Release 1.2's database falls 0.1 ps short of that, so the SoC's flat timing at FF must include the block's hold paths.
The worst of them is a scan hop in the context file's store register that crosses between two leaves of its gated branch
(chain 4, flops 841 and 842). At SS and TT the worst path is a residual input into its holding register. It counts from the
0 ps minimum budget at the registers' mean arrival, and the registers that capture straight from an input are clocked ahead of
the mean to keep their hold buffers few, so their margin is small (runs/tree.rst, cts-17). The tree step aims at 25 ps ahead
at SS. On release 1.2's database ``u_intake/g_holding[1].block[50]`` is 37.9 ps ahead, the port-register skew of ``core_clk``
at SS (signoff-20; release 1.1: ``u_intake/g_holding[1].block[145]``, 25.6 ps).

The ports are another matter. Their minimum budgets are 0 ps from the registers' mean clock arrival, so an input that
the SoC launches from a register clocked earlier than that mean, by the skew of its own tree, must carry that skew as hold delay
on the SoC side. The same holds for ``scan_in`` and ``scan_out`` in shift, where the block's chains join the SoC's.

Not checked, and estimates
--------------------------

- The SRAMs have only a typical Liberty view, which the SDC derates by 10% at every corner. Every figure that involves an SRAM
  (their clock insertion, the model arcs through them, the drop with 4 mW each) is an estimate.
- The Liberty models were not compared with flat timing of the netlist in an SoC context. ``make check_views`` checks their pins,
  their arcs and the order of their figures across the corners only. They list ``VDD`` and ``VSS`` as plain inputs without timing,
  as OpenROAD writes them.
- The abstract's obstruction inside the keep-out models the spacing to wide wires only. End-of-line and via rules there are left
  to the SoC's DRC on the merged layout.
- The GDS and the SPEF carry the time at which they were written, so a rebuild from a release's commit gives other checksums
  for these two files. views-3 shows for release 1.0 that they differ from an earlier build's only in those time stamps.
