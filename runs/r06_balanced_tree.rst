=========================================================
r06: balanced clock tree, first routed database and GDS
=========================================================

This run took r05's placement (RTL of commit ae54606) through the clock tree
of commit 33feca4, which adds ``flow/clock_balance.tcl`` ahead of the
post-tree repair:

* a BUFx12 beside the ``clk`` port, so the board driver of the port
  constraints no longer drives the 128 um to the root;
* each gated group whose mean arrival misses the median register by more
  than half a buffer delay gets buffers ahead of its clock gate, or moves its
  gate ahead of the builder's delay buffers (80 added, 34 skipped, in two
  passes);
* leaf nets whose registers arrive that much early get a buffer of their own
  (194).

The stages after the tree ran with the ORFS targets directly, at 4 threads
to global routing and 14 for detailed routing, with two changes from
``make final`` to reach a GDS in the session: detailed routing stopped after
two iterations (``DETAILED_ROUTE_END_ITERATION=2``), and the route repair
stage was left out.

Clock tree
==========

.. code-block:: text

   clock trim: 80 buffers added, 34 delay buffers skipped
   clock trim: 194 leaf buffers, target 448.5 ps
   clock tree: earliest flip-flop 407.2 ps at u_dbf/g_chroma_stage[0].g_row[5].g_group[3].value[19]$_DFF_P_/CLK
   clock tree: latest flip-flop 467.6 ps at u_dbf/g_chroma_stage[0].g_row[1].g_group[3].value[10]$_DFFE_PP_/CLK
   clock tree: SRAM clock pins from 328.2 to 402.6 ps
   clock tree: FAIL: insertion 467.6 ps at SS (at most 300)
   clock tree: FAIL: skew 60.4 ps at SS (at most 30)
   stage report: 4_cts slow setup wns -29.5 ps tns -0.2 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 4_cts fast setup wns 0.0 ps tns 0.0 ns hold wns -3.1 ps tns -0.0 ns

=============================  ===============  ===============
Figure, at the tree            r05              r06
=============================  ===============  ===============
Flip-flop latency at SS        423.2-524.1 ps   407.2-467.6 ps
Skew                           100.9 ps         60.4 ps
SS setup WNS / TNS             -80.1 / -0.6 ns  -29.5 / -0.2 ns
FF hold WNS                    -16.0 ps         -3.1 ps
Hold buffers (RSZ-0032)        10,176           8,372
=============================  ===============  ===============

The r05 latencies are read with the platform's wire RC, as the check now
does. The skew left is the spread inside the wide ``u_sao_window`` groups
and the ungated tree. Insertion is set by the tree's depth above those
groups, with the clock port on the west edge 116 um from the root.

Global routing
==============

.. code-block:: text

   Total          5322621       1436677           26.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1038454 um
   stage report: 5_1_grt slow setup wns -95.2 ps tns -9.6 ns hold wns -10.7 ps tns -0.0 ns
   stage report: 5_1_grt fast setup wns 0.0 ps tns 0.0 ns hold wns -21.2 ps tns -4.0 ns
   stage report: 5_1_grt setup endpoints failing in u_decision: 72, worst -95.2 ps
   stage report: 5_1_grt setup endpoints failing in u_dbf: 42, worst -64.3 ps
   stage report: 5_1_grt setup endpoints failing in u_stats: 448, worst -61.6 ps

The tree's gain did not carry to global routing for setup. The three worst
paths each start at one flip-flop with a fanout of 90 to 170 spread across
its unit, whose buffer tree costs 190 to 480 ps once wires are counted:

* ``u_decision/window_final`` (SDFHx1 QN, then INVx6 to 60 loads and BUFx10
  to 93) into ``pending_cost[35]``, -95.2 ps, with the launch clock 68 ps
  after the capture;
* ``u_stats/u_eo_bank/take_cr`` through four placement buffers to about 170
  loads into ``g_bin[9].cr_sum``, -61.6 ps;
* ``u_dbf/luma_entry[9]`` into a select in ``u_ingress`` with 93 loads, into
  ``u_dbf/luma_records[8]``, -64.3 ps.

These call for registered copies of the three controls in the RTL, each
serving a local part of the loads.
