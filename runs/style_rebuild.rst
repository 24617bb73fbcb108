Rebuild after the comment changes
=================================

The flow scripts, constraints and checks were cut down to short comments (commit 2f7771d), and the run
figures that the old comments carried moved to the run records of the lane and the top. Only comment
and blank lines changed. Each of the 55 changed files was compared with its version at commit 2291d1f
with comments and blank lines removed (whole comment lines and trailing ``;#`` comments in Tcl and SDC,
comment lines outside recipes and ``define`` blocks in make files, and the token stream without
comments in Python). No file showed a code difference. The same comparison failed, as it must, on a
copy of ``flow/kvs_top/pre_grt.tcl`` with one number changed and on a copy of
``scripts/flat_timing_check.py`` with one message changed.

The lane and the top were then built again from an empty build folder, first ``make THREADS=8
final-lane`` and then ``make THREADS=8 LANE_VIEW_SOURCE=final place-top``. The top reads the routed
lane's abstract and timing views, as ``make signoff`` builds it. Without ``LANE_VIEW_SOURCE=final`` the
lane's views would come from its placement instead. The lane took 33 minutes to GDS, and the second
run, which also wrote the lane's views and synthesized the top, 9 minutes. The runs went one at a time,
each started at a one-minute load below 7 (3.7 and 0.8), with other 8-thread jobs on the machine. The reference is the build of the layout of record (``make
signoff`` from a clean checkout of commit fbc045c, top route 14), whose flow for these stages is that
of commit 2291d1f.

Every database of both builds is the same byte for byte: the lane from its floorplan to
``final.odb``, its final DEF, netlist and SDC, its abstract and its three timing views, and the top from
its floorplan to ``5_place.odb``. A DEF written from each top's ``5_place.odb`` by a short OpenROAD
session (``read_db``, ``write_def``) is the same too. The placement reports are the same, with the lane
at +67.7 ps and the top at +30.8 ps on ``core_clk`` and +205.4 ps on ``dma_clk``, and no negative slack.

Three files differ, none of them through the flow:

* Both synthesized netlists carry Yosys ``src`` attributes with the checkout's path
  (``../../../work/release/rtl/...`` against ``../../../work/wt-style/rtl/...``). Those are the only
  differing lines (4,405 in the lane, 1,623 in the top), and with the path replaced the netlists are
  the same, and every database read from them is identical.
* ``final.spef`` differs only in its ``*DATE`` line.
* ``final.gds`` differs only in the dates of its 197 BGNLIB and BGNSTR records, and is the same with
  those fields set to zero.

.. list-table::
   :header-rows: 1

   * - File
     - Build of record, sha256 (first 16 digits)
     - This build, sha256 (first 16 digits)
     - Identical
   * - ``kvs_lane/synth.v``
     - 1796cb5628b51679
     - 3cb35ff06c989d01
     - no (checkout path only; c1117a1bae47e150 for both with the path replaced)
   * - ``kvs_lane/5_place.odb``
     - cd3dd9dcc784ec4f
     - cd3dd9dcc784ec4f
     - yes
   * - ``kvs_lane/8_route.odb``
     - eff78f33b0a3a703
     - eff78f33b0a3a703
     - yes
   * - ``kvs_lane/final.odb``
     - 4018d88e31fb2efe
     - 4018d88e31fb2efe
     - yes
   * - ``kvs_lane/final.def``
     - c58bb9552638e089
     - c58bb9552638e089
     - yes
   * - ``kvs_lane/final.v``
     - 70de1cb3ea5efaee
     - 70de1cb3ea5efaee
     - yes
   * - ``kvs_lane/final.sdc``
     - 581784d99e33a3c1
     - 581784d99e33a3c1
     - yes
   * - ``kvs_lane/final.spef``
     - 47c50d7cb3002d35
     - 313306f7d5650f3f
     - no (``*DATE`` only; f462c1e2b2b28863 for both without it)
   * - ``kvs_lane/final.gds``
     - 05ebc98d05ab4b3b
     - 5364abd43907efea
     - no (record dates only; 9d9696992906ef91 for both with the dates set to zero)
   * - ``kvs_lane/kvs_lane.lef``
     - 2779cecea2159c56
     - 2779cecea2159c56
     - yes
   * - ``kvs_lane/kvs_lane_slow.lib``
     - 79eaf59a24d827e2
     - 79eaf59a24d827e2
     - yes
   * - ``kvs_lane/kvs_lane_fast.lib``
     - 7b42939cb14e7be3
     - 7b42939cb14e7be3
     - yes
   * - ``kvs_lane/kvs_lane_typical.lib``
     - 6a3863e2e2d80e5d
     - 6a3863e2e2d80e5d
     - yes
   * - ``kvs_top/synth.v``
     - e81a46af77edf478
     - 23b5258cb6458094
     - no (checkout path only; 9a6308ab2e29304b for both with the path replaced)
   * - ``kvs_top/4_scan.odb``
     - 0eb5511f460af910
     - 0eb5511f460af910
     - yes
   * - ``kvs_top/5_place.odb``
     - 97f73b4405fa3f22
     - 97f73b4405fa3f22
     - yes
   * - DEF written from ``kvs_top/5_place.odb``
     - 4036312b5b3a208e
     - 4036312b5b3a208e
     - yes

The top was not taken past placement, and no sign-off run was made on this build. The comment changes
in the top's later stages (the clock trunk, the hooks after the tree, global and detailed routing, the
ECO, rail, grid and bump scripts), in the view and flat-timing scripts and in the simulation and
sign-off make files therefore rest on the file comparison alone.
