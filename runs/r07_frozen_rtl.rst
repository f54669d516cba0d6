====================================================================
r07: the RTL of commit 7143c95 from synthesis to GDS and sign-off
====================================================================

This run took the RTL of commit 7143c95 (registered copies of three
high-fanout controls that r06 showed) through ``make final`` and the
sign-off command, with the flow of commit 4865032. It is the run on which the
RTL is frozen. What changed in the flow since r06:

* synthesis keeps unpacked register arrays as registers
  (``--no-implicit-memories``) and the RTL's state encoding
  (``flow/synth_canonicalize.tcl``), so that the comparison with the RTL pairs
  the registers;
* placement density: ``PLACE_DENSITY_LB_ADDON`` 0.08 in place of 0.20;
* power grid: M5 straps over the macros, slotted bump pads, strap pairs moved
  up to 1.5 um clear of the pads, and stacks to M8 every 3.5 um in the rows
  under a pad (design review findings 16 to 18);
* clock tree: a BUFx12 of their own for sinks more than 35 um from their
  leaf driver;
* constraints: ``scan_in`` also timed against ``ring_clk``, with false paths
  between the two clocks through it;
* route repair: setup as well as slew, capacitance and hold, on extracted
  parasitics;
* detailed routing stops after its first iteration, and so does the
  repair's router (see below).

Every stage ran from ``make final`` at the committed thread counts (7, and 14
for the router and the repair).

Floorplan and placement
=======================

.. code-block:: text

   die 241.76 x 187.92 um, core 237.44 x 183.60 um, 14 macros of 12299 um2
   ok    utilization 51.6% (15957 um2 of scan netlist in 30905 um2; target 51 to 53)
   ok    22907 scan flops, 0 flops without scan []
   ok    aspect 1.293 (target 1.2 to 1.4)

Synthesis gave 102,256 cells (the 14 macros among them).

Cell padding was tried and left out. With one site on each side in global
and detailed placement, detailed placement failed (DPL-0036): a cell that
drives a luma macro's input found no room in the 8 um channels between the
macros. With padding in global placement only, global routing read the same
as without (0 overflow on both; WNS -94.1 against -96.6 ps at SS, TNS -8.5
against -6.3 ns, wire 1,116,302 against 1,107,907 um), and detailed
placement packed the cells again: 40.9% of neighbouring cells abut with the
padding and 41.7% without. The run went on without padding.

Clock tree
==========

.. code-block:: text

   pre cts: 19 SRAM clock pins disconnected
   clock trim: 72 buffers added, 28 delay buffers skipped
   clock trim: 209 leaf buffers, target 458.7 ps
   clock trim: 61 buffers for far sinks
   stage report: 4_cts slow setup wns 0.0 ps tns 0.0 ns hold wns -0.2 ps tns -0.0 ns
   stage report: 4_cts fast setup wns 0.0 ps tns 0.0 ns hold wns -0.5 ps tns -0.0 ns
   stage report: 4_cts instances 118049 hold_buffers 8350 clock_buffers 4915 fill 5706

Global routing
==============

.. code-block:: text

   Total          5252999       1548328           29.48%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1107907 um
   stage report: 5_1_grt slow setup wns -96.6 ps tns -6.3 ns hold wns -35.9 ps tns -0.9 ns
   stage report: 5_1_grt fast setup wns 0.0 ps tns 0.0 ns hold wns -28.8 ps tns -5.2 ns
   stage report: 5_1_grt setup endpoints failing in u_dbf: 110, worst -96.6 ps
   stage report: 5_1_grt setup endpoints failing in u_dbk_out: 41, worst -84.9 ps
   stage report: 5_1_grt setup endpoints failing in u_decision: 7, worst -13.6 ps
   stage report: 5_1_grt setup endpoints failing in u_ingress: 46, worst -51.8 ps
   stage report: 5_1_grt setup endpoints failing in u_stats: 130, worst -56.6 ps

The copies of commit 7143c95 took ``u_decision`` from -95.2 ps (r06) to
-13.6 ps. The worst paths now end in the luma line registers of ``u_dbf``
and in the ``dbk_data`` output registers. A setup repair on this database's
global-route parasitics, run as a probe on a copy, met setup at SS with 43
new cells and 197 resized in four minutes, so the route repair stage now
repairs setup too.

Detailed routing
================

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    589      0    477      0     27      0     15      0
   EOL                  0      0   2017      0    394      0    375      0     66      0     47      0      1
   Metal Spacing      129      0    871      0   1858      0    997      0    448      0   5510      0     13
   Recheck             38      0   7718      0   5037      0   1201      0    157      0     32      0      4
   Short                0      2   2744    104   1999     14    838     55    282     69    303     68     71
   eolKeepOut           0      0  12483      0   1205      0   1675      0    332      0    455      0    147
   [INFO DRT-0199]   Number of violations = 50867.
   Total wire length = 897544 um.
   Total number of vias = 1332549.
   Elapsed time: 1:30:16[h:]min:sec. CPU time: user 66165.26 sys 601.56 (1232%). Peak memory: 40543524KB.

A first try with four router iterations was stopped in its second: the
first iteration took 75 minutes at 14 threads (r06's took 35) and left
50,867 markers, the same count as above, and the second was on course for
about 100 minutes more. The flow now stops the router after its first
iteration (``ROUTE_ITERATIONS``), so this database carries the first
iteration's markers, most of them end-of-line keep-out and shorts on M2 and
M3 and spacing on M6. More iterations are the first step of the next run.

Route repair, stopped
=====================

The route repair stage ran on this database with extracted parasitics:

.. code-block:: text

   route repair: slow worst setup slack -152.1 ps, hold slack -33.0 ps
   route repair: fast worst setup slack 142.6 ps, hold slack -33.8 ps
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0036] Found 5 capacitance violations.
   [INFO RSZ-0038] Inserted 52 buffers in 36 nets.
       final |       0 |     136 |        1 |      1 |    10 |    +0.0% |    0.008 |    -3172.0 |        0.0 |      0 | u_ingress/u_left_cols/u_macro/wdata_in[9]
   [INFO RSZ-0046] Found 1877 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2067 hold buffers.
   route repair: 6981 nets to route again

The repair met setup (+8 ps at SS on its own estimate) and hold with 52
slew buffers, 136 resized cells and 2,067 hold buffers. Its router then went
over the whole die again in its first iteration, at about ten minutes for
each tenth (two pins of untouched flops had no access point, DRT-1231), and
was stopped, because it would have left no time for the GDS and the
sign-off run. The sign-off run below is therefore on the detailed route
without the repair, as in r06; fill, the final database and the GDS followed
from it with the ORFS targets ``do-5_3_fillcell`` to ``do-gds``. Why the
repair's router, which had only the 6,981 touched nets to route, took as long
per tenth of the die as the first routing was not looked into; the 50,867
markers left all over the die are the likely cause.

.. image:: r07_routed.png
   :width: 600

The picture is ``scripts/layout_picture.py`` on the final database written
as DEF, with the cells' outlines, Vt layers, M1, V1 and the M8 and M9 grid
hidden.

Sign-off run
============

``signoff run signoff/ilf.toml -D flow=FLOW -j 7 --record`` ran on this
database, with the project at commit 0777683 and the pending list of r06
(updated after the run), in 67 minutes. The own checks of
``make signoff`` ran beside it. The layout was built with the constraints of
commit 4865032; the run read those of commit 0777683, which differ only in
the clock that each scan input is timed against (the ring chain's input
against ``ring_clk``).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 106 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  design       14 of 14 items passed, 125 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  bench        14 of 14 items passed, 155 s
   PASS  grid         7 of 7 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  crossings    10 of 10 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 699 s
   OPEN  lvs          6 of 7 items passed, 982 s
           fail shorts: 1722 shorts: clknet_0_u_org_fetch/g_entry[3].entry_clock to clknet_0_u_org_fetch/g_entry[6].entry_clock to clknet_3_7__leaf_u_org_fetch/g_entry[6].entry_clock to net16047, VDD to VSS to above_luma_data[132] to above_luma_data[172], clock_l ...
   OPEN  electrical   1 of 13 items passed, 1070 s
           fail slew/func/SS: 622 pins over; worst u_ingress/_15908_/A 1.374 ns (at most 0.32), u_ingress/_15909_/A1 1.374 ns (at most 0.32)
           fail capacitance/func/SS: 3 pins over; worst u_dbf/_35130_/Y 28.96 fF (at most 23.04), u_dbf/_30448_/Y 25.11 fF (at most 23.04)
   PASS  parasitics   3 of 3 items passed, 1078 s
   FAIL  slack        29 of 37 items passed, 1088 s
           fail pending/setup/shift/*: nothing fails under the pending row ilf:slack:setup/shift/*: remove the row
           fail setup/func/SS: -0.1521 ns (at least 0), u_dbf/output_rows[0]$_SDFFE_PP0P_/QN to u_dbk_out/dbk_data[40]$_DFF_P_/D; 278 of 47851 endpoints miss, by 10.59 ns in all
           fail hold/func/SS: -0.033032 ns (at least 0), u_ingress/u_left_cols/u_macro/rdata_out[22] to u_dbf/g_chroma_stage[1].g_row[0].g_group[0].value[2]$_DFF_P_/D; 26 of 47848 endpoints miss, by 0.1562 ns in all
           fail hold/func/FF: -0.033846 ns (at least 0), u_dbf/luma_in_line0[45]$_DFF_P_/QN to u_dbf/luma_window[41]$_DFF_P_/SI; 1869 of 47848 endpoints miss, by 7.291 ns in all
   PASS  corners      11 of 11 items passed, 1088 s
   PASS  power        4 of 4 items passed, 1262 s
   PASS  macros       19 of 19 items passed, 1678 s
   PASS  gatesim      20 of 20 items passed, 1870 s
   OPEN  ir           0 of 2 items passed, 2405 s
           fail drop/VDD: 3.0061 % (at most 2.4), 21 mV at sram_clock_buffer_12 (155.52, 33.75)
           fail drop/VSS: 3.739 % (at most 2.4), 26.2 mV at u_stats/u_band_stats_1/u_regfile/u_macro (140.396, 18.72)
   PASS  exceptions   3 of 3 items passed, 2665 s
   PASS  constrained  19 of 19 items passed, 2666 s
   OPEN  clocks       14 of 16 items passed, 2666 s
           fail slew/func/TT: 73.412 ps (at most 60), u_dbf/g_chroma_stage[0].g_row[6].g_group[3].value[23]$_DFF_P_/CLK; 12 of 22908 pins over
   PASS  sdc          23 of 23 items passed, 2667 s
   OPEN  drc          3 of 23 items passed, 3498 s
           fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (207.50, 119.01) in ilf, (67.60, 36.31) in ilf; stock blocks have none
           fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (59.86, 78.09) in ilf, (83.76, 77.09) in ilf, (83.80, 77.09) in ilf and 2 more; stock blocks have none
           fail rule/M4.AUX.3: 117 of 'M4 may not bend' at (145.82, 81.00) in ilf, (145.98, 81.00) in ilf, (145.82, 85.87) in ilf and 114 more; stock blocks have none
           fail rule/M4.S.1: 92 of 'Min. vertical spacing between M4 : 24nm' at (62.60, 71.27) in ilf, (62.60, 71.26) in ilf, (148.42, 96.94) in ilf and 89 more; stock blocks have none
           fail rule/M4.S.2: 240 of 'Min. horizontal spacing between M4 : 40nm' at (148.28, 84.06) in ilf, (148.31, 84.06) in ilf, (151.66, 84.06) in ilf and 237 more; stock blocks have none
           fail rule/M5.AUX.3: 6 of 'M5 may not bend' at (145.87, 91.77) in ilf, (145.90, 91.77) in ilf, (155.62, 112.83) in ilf and 3 more; stock blocks have none
           fail rule/M5.S.1: 4 of 'Min. horizontal spacing between M5 : 24nm' at (187.47, 39.69) in ilf, (187.49, 39.69) in ilf, (187.49, 88.28) in ilf and 1 more; stock blocks have none
           fail rule/M5.S.2: 32 of 'Min. vertical spacing between M5 : 40nm' at (65.53, 76.93) in ilf, (65.53, 76.97) in ilf, (149.00, 91.76) in ilf and 29 more; stock blocks have none
           fail rule/M6.AUX.3: 56 of 'M6 may not bend' at (145.82, 70.18) in ilf, (145.98, 70.18) in ilf, (145.82, 75.04) in ilf and 53 more; stock blocks have none
           fail rule/M6.S.1: 154 of 'Min. vertical spacing between M6 : 32nm' at (148.50, 86.72) in ilf, (148.50, 86.70) in ilf, (145.90, 78.33) in ilf and 151 more; stock blocks have none
           fail rule/M6.S.2: 24 of 'Min. horizontal spacing between M6 : 40nm' at (75.90, 67.22) in ilf, (75.88, 66.13) in ilf, (75.88, 68.30) in ilf and 21 more; stock blocks have none
           fail rule/M7.AUX.3: 4 of 'M7 may not bend' at (155.58, 112.83) in ilf, (155.62, 112.83) in ilf, (155.58, 112.89) in ilf and 1 more; stock blocks have none
   PASS  mutants      2 of 2 items passed, 3632 s
   OPEN  routing      4 of 44 items passed, 3984 s
   OPEN  rtl          5 of 6 items passed, 4041 s
           fail registers: 8 of 23013 registers' next states differ from the RTL: u_stats.group_hit[16], u_stats.group_hit[17], u_stats.group_hit[18], u_stats.group_hit[19], u_stats.group_hit[32] and 3 more
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_ctu_interval_cycles=2022 bench_decision_cycles=1018 synth_cells=1.0224e+05 die_area_um2=45431 core_area_um2=43594 cell_area_um2=17543 wire_length_um=8.9754e+05 power_mw=124.26 period_ns=0.83333 setup_slack_ns=-0.1521 hold_slack_ns=-0.033846 timed_endpoints=96215 exceptions=13 excepted ...
   SIGNOFF FAIL ilf (not signed off): 20 passed; failed: slack; open: rtl, routing, ir, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict reads FAIL rather than OPEN for one reason: the pending row for
r06's shift-mode setup miss still stood, and nothing failed under it. That
row is removed after the run, and every other miss is on the pending list
with this run's figure.

Each failure by class, with its cause as far as it is known:

=============  ===============================================  ======================================================
Class          Figure                                           Cause and next step
=============  ===============================================  ======================================================
Setup          -152 ps at SS in ``func``, 278 endpoints,        no route repair in the signed database; the worst
               TNS -10.59 ns                                    paths fan out from ``u_dbf/output_rows[0]`` into the
                                                                ``dbk_data`` registers. The repair's own estimate met
                                                                setup (+8 ps)
Hold           -33.0 ps SS (26), -24.2 ps TT (314),             the repair's 2,067 hold buffers are not in this
               -33.8 ps FF (1,869 endpoints, TNS -7.29 ns)      database
Electrical     622 pins over slew at SS (1.37 ns), 3 over       the repair's 52 buffers are not in this database
               capacitance (29.0 fF against 23.0)
Clocks         clock slew 73.4 ps at TT at 12 flop pins         long leaf wires in ``u_dbf``'s chroma groups
               against 60
IR drop        3.01% VDD (21 mV), 3.74% VSS (26.2 mV)           at the band regfile row on the south edge; down from
               against 2.4%                                     8.26% and 8.10% in r06 with the grid of findings 16
                                                                to 18
LVS            1,722 shorts, VDD to VSS among them              detailed routing stopped after its first iteration
Routing        34,484 router markers at sign-off: end-of-line   detailed routing stopped after its first iteration;
               keep-out 12,351 on M2, shorts 4,899, M6          more iterations are the next step
               spacing 5,481
DRC            1,348 markers in 20 rules on the 95 windows      routing residue on M2 to M7 and V3 to V6; M8.S.5 (484)
               drawn                                            and M9.L.1 (4) not yet traced; M9.W.5 at the 12 pads,
                                                                whose pins keep the 16 um footprint on M9
RTL match      8 of 23,013 registers differ:                    not yet traced; r06 had 4,357, which the kept state
               ``u_stats.group_hit[16:19]`` and ``[32:35]``     encoding and unpacked arrays removed
=============  ===============================================  ======================================================

Passed: lock, size, placement, design, structure, bench, grid, coverage, crossings, equiv, parasitics, corners, power, macros, gatesim, mutants, exceptions, constrained, sdc and goals. The shift-mode setup miss of r06 (``scan_in[5]``) is
gone, and so is the port-register skew miss. The bench passes on the
synthesized and the final netlist (gatesim, 20 of 20), and the final netlist
is proved equal to the synthesized one (equiv).

Own checks
==========

.. code-block:: text

   scan shift: 112343 instances, 22907 scan flops, 8 chains, 3064 cycles in 2 runs; compile 14.5 s, run 338.1 s
   chain  length latches sense    result
   0        2863       0 inverted pass
   1        2864       0 true     pass
   2        2864       1 true     pass
   3        2864       0 true     pass
   4        2863       0 inverted pass
   5        2863       0 inverted pass
   6        2863       0 inverted pass
   7        2863       0 inverted pass
   8 passed, 0 failed
   reset sim: reset released at cycle 20, judged from cycle 4 to 619
   6 passed, 0 failed
   vt mix: pass: SLVT 13.57% of 112329 instances (at most 25%), 0 fill, tap and decap cells left out
   ok    utilization 51.6% (15957 um2 of scan netlist in 30905 um2; target 51 to 53)
   floorplan checks passed
   clock tree: earliest flip-flop 390.2 ps at u_decision/counter[1]$_SDFFE_PP0P_/CLK
   clock tree: latest flip-flop 479.0 ps at u_dbf/luma_window[545]$_DFF_P_/CLK
   clock tree: SRAM clock pins from 130.7 to 395.9 ps
   clock tree: FAIL: insertion 479.0 ps at SS (at most 300)
   clock tree: FAIL: skew 88.9 ps at SS (at most 30)
   VDD: worst 26.30 mV (3.76%) at (155.5, 33.8) at 1.25 times, limit 21.0 mV: FAIL; map build/signoff/ir_maps/ir_VDD.png
     bump             pins  worst mV  worst %  result
     (25, 25)        44787     15.10     2.16  pass
     (25, 125)       11405     15.28     2.18  pass
     (75, 75)        50998     17.73     2.53  pass
     (75, 175)        3135     12.51     1.79  pass
     (125, 25)       38010     26.30     3.76  FAIL
     (125, 125)      21380     10.14     1.45  pass
     (175, 75)       52203     19.10     2.73  pass
     (175, 175)      33135     11.99     1.71  pass
     (225, 25)       39195     18.63     2.66  pass
     (225, 125)      36152     10.49     1.50  pass
   VSS: worst 32.72 mV (4.67%) at (140.4, 18.7) at 1.25 times, limit 21.0 mV: FAIL; map build/signoff/ir_maps/ir_VSS.png
     bump             pins  worst mV  worst %  result
     (25, 75)        45346     13.31     1.90  pass
     (25, 175)        1617      7.84     1.12  pass
     (75, 25)        56294     30.05     4.29  FAIL
     (75, 125)       12424      9.29     1.33  pass
     (125, 75)       47976     22.99     3.28  FAIL
     (125, 175)       6039      9.59     1.37  pass
     (175, 25)       42591     32.72     4.67  FAIL
     (175, 125)      47210      7.41     1.06  pass
     (225, 75)       42247      8.17     1.17  pass
     (225, 175)      28656      9.95     1.42  pass
   ir maps: colour from 0 (blue) to 3% of 0.7 V (red), magenta above, grey without pins
   0 passed, 2 failed

Power at the workload's activity is 124.3 mW at TT (macros at the
estimates of the specification). The drop maps at 1.25 times that power:

.. image:: r07_ir_vdd.png
   :width: 450

.. image:: r07_ir_vss.png
   :width: 450

The worst drop is along the band regfile row on the south edge, under the
bumps at (75, 25), (125, 25) and (175, 25). The clock-tree check and the IR
maps fail, as the pending list records;
the scan-shift, reset, Vt and floorplan checks pass. The SRAM clock pins
spread from 130.7 ps (``u_left_cols``, hung on a delay-net leaf 12 um away)
to 395.9 ps, so one macro is clocked far ahead of its flops.
