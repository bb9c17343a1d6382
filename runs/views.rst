Hand-off views
==============

views-5
-------

The views of release 1.2. ``make views`` on rel-14's final database from the project folder (22:13 to 22:23, beside
signoff-20), then ``make check_views`` and ``make view_sums``. Both of these targets write the default folder's views again
before their own step, so the checksums in the README are of a third writing from the same database. ``make check_views
VIEWS=<the same folder by its full path>`` then checked exactly those files without writing them. All 52 items passed, none
failed:

::

  PASS liberty core_clk clock to output: worst over the ports: SS 755.26 ps, TT 548.18 ps, FF 432.92 ps (FF < TT < SS)
  VIEWS PASS
  PASS func slow worst setup: project SDC 23.0711 ps, delivered SDC 23.0712 ps
  PASS func slow worst hold: project SDC 9.5120 ps, delivered SDC 9.5120 ps
  VIEW SDC PASS

The insertion delays printed by ``make views`` are in doc/integration.rst, and the sizes and checksums are in the README's
release section.

views-4
-------

The views of release 1.1. ``make write_views`` on rel-13's final database (the clone at 057f080 holding that build folder,
``VIEWS`` set to the build folder's own ``views``), from 09:37 to 09:55 beside signoff-17 and signoff-18, then ``make
check_views`` (10:29 to about 10:40) and ``make view_sums``. All 52 items passed, none failed:

::

  PASS liberty core_clk clock to output: worst over the ports: SS 743.21 ps, TT 556.84 ps, FF 452.60 ps (FF < TT < SS)
  VIEWS PASS
  PASS func slow worst setup: project SDC 24.7224 ps, delivered SDC 24.7224 ps
  PASS func fast worst hold: project SDC 7.1308 ps, delivered SDC 7.1309 ps
  VIEW SDC PASS

Eleven of the thirteen views have the same checksums as those written the same way from eco-17's database; the GDS and the
SPEF differ, as they carry the time of writing (not compared record by record this time). The insertion delays printed by
``make write_views`` are in doc/integration.rst; the sizes and checksums are in the README's release section.

views-3
-------

The views of release 1.0. ``make write_views`` on the final database of signoff-10's ``make signoff`` at commit 70f156c (the
release build, runs/route.rst), from the project folder, then ``make check_views`` and ``make view_sums`` with ``VIEWS`` set to
that folder. Writing took about 10 minutes and the checks about 8, beside the release run signoff-12. All 52 items passed, and
the output equals views-2's line for line:

::

  PASS liberty core_clk clock to output: worst over the ports: SS 741.53 ps, TT 557.98 ps, FF 453.76 ps (FF < TT < SS)
  PASS abstract M4 free in the keep-out: 0.000 um2 of obstruction inside
  PASS abstract pins: 1878 pin shapes in the LEF, 1878 in the database, 0 differ []
  VIEWS PASS
  PASS func slow worst setup: project SDC 20.1698 ps, delivered SDC 20.1698 ps
  PASS func fast worst hold: project SDC 9.6173 ps, delivered SDC 9.6173 ps
  PASS shift fast worst hold: project SDC 9.1801 ps, delivered SDC 9.1800 ps
  VIEW SDC PASS

The database is eco-10's to the byte, and eleven of the thirteen views have views-2's checksums. The GDS and the SPEF differ
only in the time that they carry: a record-by-record comparison of the two GDS files finds differences in the library's
header (BGNLIB) and the 177 structure headers (BGNSTR) only, which hold the time of writing, and ``diff`` finds one line apart
between the two SPEF files, ``*DATE``. The README's release section gives the sizes and checksums.

views-2
-------

``make write_views`` on eco-10's final database (signoff-7's build folder, from the project folder at commit f2de83d), then
``make check_views`` and ``make view_sums`` with ``VIEWS`` set to that folder. This database passes sign-off (signoff-8 and
signoff-9), so these are the views of the release candidate (README, Release). Writing took about 10 minutes for the six sessions,
and the checks 8. Every item passed:

::

  PASS liberty core_clk clock to output: worst over the ports: SS 741.53 ps, TT 557.98 ps, FF 453.76 ps (FF < TT < SS)
  PASS liberty core_clk setup: worst over the ports: SS 143.67 ps, TT 87.85 ps, FF 71.56 ps (FF < TT < SS)
  PASS liberty core_clk hold: worst over the ports: SS 236.40 ps, TT 172.01 ps, FF 144.12 ps (each corner its own figure)
  PASS lef and gds size: LEF 175.122 x 218.97 um, GDS 175.122 x 218.97 um
  PASS abstract M4 free in the keep-out: 0.000 um2 of obstruction inside
  PASS abstract M5 covers the block's shapes in the keep-out: 158 merged wire, via and strap shapes of the database inside, 0.0000 um2 of them not obstructed
  PASS abstract pins: 1878 pin shapes in the LEF, 1878 in the database, 0 differ []
  VIEWS PASS
  PASS func slow worst setup: project SDC 20.1698 ps, delivered SDC 20.1698 ps
  PASS func fast worst hold: project SDC 9.6173 ps, delivered SDC 9.6173 ps
  PASS shift fast worst hold: project SDC 9.1801 ps, delivered SDC 9.1800 ps
  VIEW SDC PASS

The delivered SDC gives the same worst setup and hold as the project SDC in every mode and corner, within 0.1 fs, and no port
slack differs by more than 1 fs. In functional mode these equal sign-off's figures (+20.2 ps setup at SS, +9.6 ps hold at FF).
In shift mode OpenSTA again reports 7,761 unconstrained endpoints with either SDC, and its worst hold at FF (+9.2 ps) is not
sign-off's (+9.6 ps), which times those endpoints too. The sizes and checksums are in the README's release section.

views-1
-------

``make write_views`` on eco-9's final database (signoff-5's build folder, commit 21aca11), one OpenROAD session per mode and
corner, then ``make check_views`` and ``make view_sums``. The database is not signed off (signoff-5 failed ``clocks`` on one
clock pin), so these views are not a release. They show that the scripts and their checks work on the current layout.

``make check_views`` opened each view with a reader other than its writer: OpenSTA linked the netlist, read the SPEF and each
Liberty model and SDC, and KLayout read the LEF and the GDS. Excerpt:

::

  PASS parasitics: sta read batken_rdo.spef: Found 725 unannotated drivers., all on nets without loads (clock-tree dummy loads, unused SRAM outputs and inputs)
  PASS liberty slow pins: 1848 pins against 1848 netlist ports, 0 differ []
  PASS liberty core_clk clock to output: worst over the ports: SS 742.64 ps, TT 557.19 ps, FF 452.20 ps (FF < TT < SS)
  PASS liberty core_clk setup: worst over the ports: SS 152.74 ps, TT 99.64 ps, FF 82.51 ps (FF < TT < SS)
  PASS sdc batken_rdo_func_slow.sdc: sta read it: clocks apb_pclk 10000 ps, core_clk 909 ps, check_setup clean, 0 warnings []
  PASS lef and gds size: LEF 175.122 x 218.97 um, GDS 175.122 x 218.97 um
  PASS abstract M4 free in the keep-out: 0.000 um2 of obstruction inside
  PASS abstract M5 covers the block's shapes in the keep-out: 143 merged wire, via and strap shapes of the database inside, 0.0000 um2 of them not obstructed
  PASS abstract pins: 1878 pin shapes in the LEF, 1878 in the database, 0 differ []
  VIEWS PASS
  PASS func fast worst hold: project SDC 3.3352 ps, delivered SDC 3.3352 ps
  PASS func slow port slacks: 1844 ports, 0 setup or hold slacks apart by more than 0.1 ps, 1 listed above, largest other difference 0.0001 ps
  PASS shift fast worst hold: project SDC 3.1863 ps, delivered SDC 3.1863 ps
  VIEW SDC PASS

The one listed port is ``scan_out[7]`` in functional mode, whose only check is the bound between the clocks (doc/integration.rst,
Constraints). In shift mode OpenSTA reports 7,761 unconstrained endpoints with the project SDC and the delivered one alike. This
was not looked into. The sign-off command's own ``constrained`` check passes in both modes.

Each check was seen to fail on a bad input on signoff-2's database (the earlier RTL): the functional SS SDC with one input delay
5 ps lower (129 port slacks apart), the bloated abstract (2,260.658 um² of M1 to M4 obstruction in the keep-out on each layer),
the slow model given as the fast one, a pin moved by one track, and M5 opened in the keep-out.

.. list-table:: Views of eco-9's database (``make view_sums``)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - batken_rdo.gds
     - 116,539,986
     - dd5312cda8a6c093d87ea33f40831e9edcdae7b00ae7f4962c7c80187718aa08
   * - batken_rdo.lef
     - 308,863
     - 50d4c546a7b904620e48694378e5966c1c91be5cb3fd70c958b26b07c652b1e1
   * - batken_rdo.v
     - 13,195,152
     - db02b9839b0c184069333a0d181a3de745ce7bf676f8bd16cc8c258d623b75ee
   * - batken_rdo.spef
     - 135,730,980
     - d518cc029876bf963377a6d6f75bd7f61be9be7c837af4209892abe9ada9afe6
   * - batken_rdo_slow.lib
     - 1,378,980
     - 774187f583860a09481cfac96720627e3c9cb916d50f1aa6fc39be1132ac83cb
   * - batken_rdo_typical.lib
     - 1,377,214
     - cec86fe64f8477193bc4f07df25afee160766d59a04ad49bda7c0d861ff6639a
   * - batken_rdo_fast.lib
     - 1,375,464
     - 18eec78cb5e31acb3cbba0f3f890002ed977124012f3e4a437d1616a9eb322a8
