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

Detailed routing and GDS
========================

.. image:: r06_routed.png
   :width: 600

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43412.        (first iteration, 35 minutes)
   [INFO DRT-0199]   Number of violations = 6330.         (third and last, 2 h 05 in all, 42 GB peak)
   Total wire length = 828280 um.
   Total number of vias = 1260759.

``DETAILED_ROUTE_END_ITERATION=2`` stopped the router after its third
iteration, with 6,330 markers. Most are on M2 and M3 (end-of-line keep-out
1,884 on M2, shorts 727 on M3 and 227 on M2, spacing 527 on M3). Two thirds
lie in the band from y = 60 to 100 um between x = 60 and 160 um, where the
picture shows the densest M3 to M7 wiring, under the window and statistics
registers. Fill, the final database and the GDS followed without error.

Own checks on the final database
================================

.. code-block:: text

   chain  length latches sense    result
   0        2861       0 inverted pass
   3        2860       0 true     pass
   5        2861       1 inverted pass
   8 passed, 0 failed
   reset sim: reset released at cycle 20, judged from cycle 4 to 619
   6 passed, 0 failed
   vt mix: pass: SLVT 15.13% of 109994 instances (at most 25%), 0 fill, tap and decap cells left out
   ok    utilization 51.4% (15803 um2 of scan netlist in 30756 um2; target 51 to 53)
   clock tree: earliest flip-flop 381.5 ps at u_ingress/g_line_luma[1].left[32]$_DFF_P_/CLK
   clock tree: latest flip-flop 465.6 ps at u_dbf/luma_in_line0[76]$_DFF_P_/CLK
   clock tree: SRAM clock pins from 325.8 to 397.6 ps
   clock tree: FAIL: insertion 465.6 ps at SS (at most 300)
   clock tree: FAIL: skew 84.1 ps at SS (at most 30)

The eight chains (2,860 or 2,861 flip-flops, one lockup latch) shift a
pattern in the final netlist, and no control output is unknown from the
fourth cycle of reset on. With extracted wires the skew grew from 60.4 ps at
the tree to 84.1 ps. The floorplan check passed when run at the flow's
four threads. Run at two, it failed only on that setting, as it should.

Sign-off run
============

``signoff run signoff/ilf.toml -D flow=... -j 8 --record`` ran on this
database, from a copy of the project at the commits above, in 39 minutes:

.. code-block:: text

   FAIL  slack        26 of 36 items passed
           fail setup/func/SS: -0.103 ns (at least 0), u_dbf/u_luma_filter/out_tag[3]$_DFF_P_/QN to u_dbf/g_output_column[4].u_clock_gate/u_icg/ENA; 369 of 47809 endpoints miss, by 6.839 ns in all
           fail hold/func/FF: -0.032071 ns (at least 0), u_dbf/luma_in_line0[62]$_DFF_P_/QN to u_dbf/luma_in_line0[76]$_DFF_P_/SI; 1347 of 47805 endpoints miss, by 4.226 ns in all
           fail setup/shift/SS: -1.6893 ns (at least 0), scan_in[5] to u_ring_reset_sync/stage1$_DFF_P_/SI; 1 of 47788 endpoints miss, by 1.689 ns in all
   FAIL  electrical   1 of 13 items passed
           fail slew/func/SS: 423 pins over; worst u_ingress/_17357_/A1 1.104 ns (at most 0.32), u_ingress/_17351_/A1 1.104 ns (at most 0.32)
   FAIL  clocks       12 of 16 items passed
           fail port_skew/func/SS/clk: 0.045923 ns (at most 0.041667), u_stats/band_data[47]$_DFF_P_/CLK at 0.4642, mean 0.4182; 1 of 1110 port registers over
           fail slew/func/TT: 87.408 ps (at most 60), u_ingress/g_line_luma[0].middle[46]$_DFF_P_/CLK; 128 of 22887 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.2646 % (at most 2.4), 57.9 mV at u_ingress/u_left_cols/u_macro (30.34, 77.088)
           fail drop/VSS: 8.1011 % (at most 2.4), 56.7 mV at u_stats/u_band_stats_0/u_regfile/u_macro (123.556, 18.72)
   FAIL  lvs          6 of 7 items passed
           fail shorts: 190 shorts: VDD to VSS to above_luma_data[171] to above_luma_data[317], ...
   FAIL  drc          3 of 15 items passed
           fail rule/M9.W.5: 12 of 'Max. width of M9 : 2000nm' at (75.00, 75.00) in ilf, (125.00, 75.00) in ilf, ...
   FAIL  rtl          4 of 6 items passed
           fail registers: 4357 of 22452 registers' next states differ from the RTL: u_dbf.chroma_enables[0], ...
           note: 583 registers of the RTL have no partner: u_decision.chroma_twelve[2], u_sao_window.g_chroma_hold[0].hold[4][68], ...
   FAIL  structure    6 of 7 items passed
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": side_data[60], side_data[61], side_data[62], side_data[63]
   PASS  gatesim      20 of 20 items passed
   PASS  power        4 of 4 items passed
   figures: ... die_area_um2=45279 core_area_um2=43445 cell_area_um2=17275 wire_length_um=8.2828e+05 power_mw=123.22 ...
   SIGNOFF FAIL ilf (not signed off): 18 passed; failed: rtl, structure, routing, ir, drc, lvs, slack, clocks, electrical

Passed: size, placement, bench, design, grid, crossings, coverage, equiv,
parasitics, corners, power, gatesim, macros, exceptions, constrained, sdc,
mutants and goals. The bench passes on the synthesized and the final netlist
from three random starts and from all ones, and the final netlist is proved
equal to the synthesized one.

Each failure by class, with its cause as far as it is known:

=============  ===============================================  ======================================================
Class          Figure                                           Cause and next step
=============  ===============================================  ======================================================
Setup          -103 ps at SS in ``func``, 369 endpoints,        high-fanout controls and skew; the RTL copies of
               TNS -6.84 ns                                     commit 7143c95 are not in this database
Hold           -19.8 ps SS, -26.4 ps TT, -32.1 ps FF            scan-shift paths after extraction; route repair was
               (1,347 endpoints at FF)                          left out of this run
Shift setup    -1.69 ns on ``scan_in[5]``                       chain 5 starts in the ``ring_clk`` flops, but its
                                                                input is constrained against ``clk``, so the crossing
                                                                bound of 833 ps meets a 2 ns input delay
Electrical     423 pins over slew (1.10 ns), 3 over             no post-route repair
               capacitance
Clocks         clock slew 87.4 ps at 128 pins, one port         long leaf wires in the wide gated groups
               register 45.9 ps from the mean
IR drop        8.26% VDD, 8.10% VSS (limit 2.4%)                rails beside the macros and the pads far from a
                                                                stack; the grid needs stacks at each macro edge
Routing, LVS   5,212 markers, 190 shorts                        routing stopped after three iterations
DRC            routing residue, and M9.W.5 on 12 pads           a 16 um pad breaks the 2 um maximum width of M9; the
                                                                pads must be slotted
RTL match      583 RTL registers unmatched by name              synthesis renames them, so the comparison downstream
                                                                is incomplete; the bench passes on both netlists
Structure      ``side_data[63:60]`` unread                      unused bits; listed under ``[[allow]]`` after the run
=============  ===============================================  ======================================================

Power at the workload's activity is 123.2 mW at TT (macros at the
estimates of the specification), so the drop maps at 1.25 times
(scripts/ir_maps.py) read 72.3 mV on VDD and 70.9 mV on VSS, against 21 mV:

.. image:: r06_ir_vdd.png
   :width: 450

.. image:: r06_ir_vss.png
   :width: 450

At every bump the worst drop is over the budget except three VSS bumps
(1.6 to 2.9%). The worst areas are the rails west of ``u_left_cols`` and
east of the band regfile row, where rows end at a macro.

The clock-tree check and the IR maps fail, as the pending list records. The
scan-shift, reset, Vt and floorplan checks pass.
