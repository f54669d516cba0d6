==================================================
r05: clock tree and global routing on the new RTL
==================================================

The whole flow was started from an empty build folder on the RTL of commit
ae54606 and the flow of commit 037ac44, with ``make final NUM_CORES=8``.
Synthesis, the floorplan and placement repeated r03. The run was stopped in
the second iteration of detailed routing, for the reasons below.

Clock tree
==========

The tree builder gave each of the 269 clock gates its own subtree and put the
gates on a macro tree of five levels. The own clock-tree check, run on the
tree with placement parasitics, read:

.. code-block:: text

   clock tree: 22771 clock pins of clk, 14 of them SRAMs
   clock tree: earliest flip-flop 218.3 ps at u_ingress/g_line_luma[1].right[13]$_DFF_P_/CLK
   clock tree: latest flip-flop 332.6 ps at u_dbf/g_chroma_stage[0].g_row[2].g_group[1].value[9]$_DFFE_PP_/CLK
   clock tree: FAIL: insertion 332.6 ps at SS (at most 300)
   clock tree: FAIL: skew 114.3 ps at SS (at most 30)

This check left out the wire RC at that stage (EST-0018 in its log), so it
read about 200 ps short. With the platform's RC the same tree spans 423.2 to
524.1 ps, a skew of 100.9 ps. The check now sources the platform's RC.

Three causes stand out in the tree:

* The board driver of the port constraints (BUFx2) drives 128 um of wire to
  the root buffer, with a 193 ps slew, so about 140 ps pass before the first
  level.
* Twenty gated groups of ``u_sao_window`` (6,020 flip-flops) each spread over
  about 140 x 90 um and need four levels below their gate.
* The builder balances each group's mean arrival in whole buffer delays,
  rounding down, which leaves about 95 ps between groups.

Post-tree repair and the stage reports:

.. code-block:: text

   [INFO RSZ-0046] Found 9493 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10176 hold buffers.
   stage report: 4_cts slow setup wns -80.1 ps tns -0.6 ns hold wns -3.3 ps tns -0.0 ns
   stage report: 4_cts fast setup wns 0.0 ps tns 0.0 ns hold wns -16.0 ps tns -0.4 ns

The worst setup endpoint, ``u_ring_reset_sync/stage1`` at -80.1 ps, is the
scan input from ``scan_in``. The flow leaves ``scan_en`` free, so this path
is timed there against the ``func`` port budget, while both sign-off modes
hold ``scan_en`` constant and never see it. The worst functional endpoints
were in ``u_stats`` at -33.9 ps.

Global routing
==============

.. code-block:: text

   Total          5322621       1460447           27.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1053521 um
   stage report: 5_1_grt slow setup wns -118.0 ps tns -11.5 ns hold wns -31.3 ps tns -0.6 ns
   stage report: 5_1_grt fast setup wns 0.0 ps tns 0.0 ns hold wns -34.3 ps tns -3.7 ns
   stage report: 5_1_grt setup endpoints failing in u_decision: 118, worst -91.3 ps
   stage report: 5_1_grt setup endpoints failing in u_dbf: 64, worst -75.6 ps
   stage report: 5_1_grt setup endpoints failing in u_stats: 432, worst -59.8 ps
   stage report: 5_1_grt setup endpoints failing in u_ingress: 42, worst -46.2 ps

No layer overflowed. With global-route parasitics the worst functional
endpoints are ``u_decision/pending_cost[35:30]`` (-91.3 ps), then
``u_dbf/luma_records`` and a clock-gate enable in ``u_dbf``. The scan path
above reads -118.0 ps.

Detailed routing
================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43381.
   [INFO DRT-0267] cpu time = 07:35:23, elapsed time = 00:58:34, memory = 35037.73 (MB), peak = 36187.75 (MB)
       Completing 40% with 32493 violations.
       elapsed time = 00:31:13, memory = 38466.59 (MB).

The first iteration took 59 minutes on 8 threads and left 43,381 markers,
and the second was heading for about 80 minutes at 38 GB. No marker report
is written before the fifth iteration, so their rules are not known. The run
was stopped there, because a routed database by this route would have come
too late for a sign-off run in the same session, and because the next run
(r06) already had a better tree at global routing.

Not reached: detailed routing to the end, route repair, fill, GDS and the
sign-off run.
