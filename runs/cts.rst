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
