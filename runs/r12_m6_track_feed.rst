=====================================================================
r12: macro feed on the M6 tracks
=====================================================================

r12 takes the frozen RTL (commit 7143c95) through the flow of commit
416c150, which differs from r11's only in the macro feed: each column of
stacks stands on the M6 track nearest its pin's centre, with a one-track
M6 patch of 0.070 x 0.032 um in place of a 0.054 um square at the pin's
centre (run record r11, design review finding 28). Synthesis and the
floorplan were kept from r10, whose keys they share. The grid, placement
and clock tree ran from a working copy holding the new feed before its
commit; at commit 416c150 every one of those stages reads "inputs
unchanged, kept", so the run is the committed flow's. Every stage ran at
the committed thread counts.

Grid and clock tree
===================

.. code-block:: text

   macro feed: 6688 VDD stacks on 1066 pins, 5744 with V7 moved onto the strap
   macro feed: 6716 VSS stacks on 1073 pins, 5736 with V7 moved onto the strap
   clock trim: 251 leaf buffers, target 459.3 ps
   clock trim: 65 buffers for far sinks
   stage report: 4_cts slow setup wns 0.0 ps tns 0.0 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 4_cts fast setup wns 0.0 ps tns 0.0 ns hold wns -3.4 ps tns -0.0 ns
   stage report: 4_cts instances 117224 hold_buffers 7097 clock_buffers 4883 fill 6121

The stacks are those of r10 and r11, moved by up to 0.032 um onto the
tracks. Moving them changed the shapes that the placer sees, so r12's
placement and tree are its own: the flops' clock arrivals at SS on
placement parasitics (the project's probe of all 22,778 ``clk`` flops) run
from 441.0 to 520.5 ps (median 463.4), against r10's 441.2 to 521.6.

Global routing and its repair
=============================

.. code-block:: text

   M2   57.40%   M3   52.23%   M4   44.63%   M5   24.02%   M6   25.49%   M7    5.59%   overflow 0
   repair_design: 23 slew, 2 capacitance violations; 42 buffers in 24 nets
   repair_timing -setup: 393 endpoints from WNS -80.0 ps to +0.2 ps, 35 buffers, 113 resized
   repair_timing -hold: 1,722 endpoints from -25.7 ps, RSZ-0066 (not all repaired), 13.5 minutes
   stage report: 5_1_grt slow setup wns -6.2 ps tns -0.0 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 5_1_grt fast setup wns 0.0 ps tns 0.0 ns hold wns -5.6 ps tns -0.0 ns
   stage report: 5_1_grt instances 119084 hold_buffers 8536 clock_buffers 4883 fill 6121

==============================  ===============  ===============  ===============
After the global-route repair   r10              r11              r12
==============================  ===============  ===============  ===============
Setup at SS, before repair      -124.1 ps        -122.0 ps        -80.0 ps
Setup at SS, after              -135.9 ps (268)  -21.1 ps (16)    -6.2 ps
Hold at FF, after               -20.2 ps         -0.4 ps          -5.6 ps
Hold endpoints found            3,281            2,439            1,722
Hold buffers in all             10,939           9,997            8,536
Instances                       122,829          121,105          119,084
==============================  ===============  ===============  ===============

The hold repair left ``u_dbf/luma_window[490]``'s scan input at -5.6 ps at
FF, for the route repair. On global-route parasitics the flops' clock
arrivals at SS run from 459.7 to 550.4 ps (1st to 99th percentile 465.4
to 516.0, median 485.1), against r11's 466.7 to 539.8.

Detailed routing
================

The router runs at 14 threads. Its first iteration took 29.7 minutes,
peaked at 41.8 GB and left 39,374 markers:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      2      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    638      0    479      0     98      0     40      0
   EOL                  0   1363      0    198      0    375      0     59      0     51      0     12
   Metal Spacing      145    650      0   1171      0   1004      0    545      0    815      0     35
   Recheck             38   7107      0   4899      0   1395      0    273      0     96      0      2
   Short                0   1713     56   1283      9    767     44    360      5    135      2      8
   eolKeepOut           0  10284      0    774      0   1738      0    436      0    186      0     84

=======================  ========  ========  ========
First iteration          r10       r11       r12
=======================  ========  ========  ========
Markers                  41,816    41,563    39,374
Minutes                  39.2      31.8      29.7
M6 metal spacing         2,934     2,437     815
All M6 markers           3,651     2,974     1,283
=======================  ========  ========  ========

M6 spacing fell to a third with the patches on the tracks; the other
layers are where r11 left them. The second iteration took 40.0 minutes,
peaked at 46.2 GB of the machine's 47 and left 6,201 markers, with M6
spacing at 103 against r11's 1,319:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      3      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    181      0    101      0     13      0      9      0
   EOL                  0    339      0     34      0    122      0     14      0      4      0      0
   Metal Spacing       58     98      0    460      0    174      0     51      0    103      0      2
   Recheck             20    561      0    373      0     36      0      0      0      0      0      0
   Short                0    174      3    579      1     82      1     13      0      8      0      1
   eolKeepOut           0   1782      0    147      0    551      0     78      0     25      0      0

=========  ==============  ==============
Iteration  r11             r12
=========  ==============  ==============
1          41,563, 31.8    39,374, 29.7
2          7,847, 48.4     6,201, 40.0
3          6,233, 34.8     5,180, 33.0
4          1,414, 22.0     191, 22.0
5          1,186, 9.3      4, 8.6
6          1,174, 6.9      3, 3.8
7          1,155, 2.0      3, 1.8
8          1,014, 1.9      0, 9.4
=========  ==============  ==============

Markers, then minutes at 14 threads. From its sixth iteration the router
works only on the tiles around the markers (its "guides tiles" and then
"stubborn tiles" iterations). After the fourth no M6 marker was left, and
the three left after the sixth, all on M3 at supply shapes of the rail
stacks, went in the eighth. The router converged on its own, with no
marker, in 2 hours 34 minutes from start to end (pin access and track
assignment included). Its peak was 46,171 MB by its own count, of the
machine's 48,330 MB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 895888 um.
   Total number of vias = 1298441.
   Elapsed time: 2:33:49[h:]min:sec. CPU time: user 111989.30 sys 734.47 (1221%). Peak memory: 47279160KB.

The three markers of the sixth iteration (the router's report):

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:net15161 net:VSS
           bbox = (117.0710, 31.3360) - (117.0720, 31.3370) on Layer M3
   violation type: Metal Spacing
           srcs: net:net15091 net:VSS
           bbox = (234.5760, 78.8090) - (234.5940, 78.8230) on Layer M3
   violation type: Short
           srcs: net:VDD net:u_sao_window/g_chroma_line\[1\].g_column\[3\].line_clock
           bbox = (164.5920, 84.4930) - (164.6100, 84.5270) on Layer M3

.. image:: r12_placed.png
   :width: 600

r12's placement at global routing, M9 hidden: macros light green, cells
dark green.

Route repair
============

The route repair extracts the routed database and repairs on its
parasitics (``flow/route_repair.tcl``):

.. code-block:: text

   route repair: slow worst setup slack -75.6 ps, hold slack -8.5 ps
   route repair: fast worst setup slack 117.6 ps, hold slack -13.5 ps
   repair_design: 25 slew, 1 capacitance violations; 33 buffers in 25 nets
   repair_timing -setup: 90 endpoints from WNS -49.6 ps to +0.6 ps, 1 buffer, 50 resized
   repair_timing -hold: 819 endpoints, 823 buffers, to +0.002 ps
   route repair: 3178 nets to route again

Routed setup at SS read -75.6 ps against -6.2 ps on global-route
parasitics, the reverse of the gain that other blocks on this kit have
shown once extracted; the cause is not yet looked into. The repair's own
router then took the 3,178 nets. Its first iteration went over the whole
die at about the pace of the first route's (a fifth of it in 5.3 minutes,
at 33.8 GB), since the touched nets lie everywhere, and then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sao_window/luma_odd\[165\]$_DFF_P_/SE does not have access point
   Error: route_repair.tcl, 80 DRT-1231
   stage route_repair: failed

The SE pin's net (scan enable) was not among the touched nets. The pin
had lost the access point that its routed wire used, most likely to a cell
placed or moved beside it by the repair's detailed placement. Commit
d346c22 routes again the nets of every cell in the same row within 0.5 um
of a changed cell and, should the router still stop with DRT-1231, drops
the wires of that pin's cell and runs it again, at most five times. With
it the repair changed 1,784 cells, found 2,564 beside them and routed
9,319 nets again. Its router passed two iterations and then stopped in the
third, at two scan inputs outside the changed cells' row:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29581.     (37.8 min)
   [INFO DRT-0199]   Number of violations = 4269.      (37.6 min)
   [ERROR DRT-1231] Pin u_dbf/win_data\[617\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_sao_window/luma_even\[195\]$_DFF_P_/SI does not have access point
   route repair: attempt 1 stopped at u_sao_window/luma_even\[195\]$_DFF_P_/SI; its cell's nets are routed again

The retry took only the last pin named, so the first would have stopped
the second attempt at the same place after another 75 minutes, and the
attempt was stopped. Of the 1,784 changed cells, about 900 were routed
cells that the legalizer had moved to make room for 857 new ones. Commit
fbca70b locks every cell that the repair neither added nor resized while
it legalizes, takes the cells beside a changed one in the rows above and
below as well, and drops the nets of every pin that an attempt names. On
r12's route the repair then changed 901 cells, moved none of the others
(6.5 um at most for a new cell) and took 13,624 nets to route again, with
5,589 cells beside the changed ones.

The router's first two iterations went as in the attempt before, with
more nets, and it stopped again in the third, now at a data input:

.. code-block:: text

   route repair: 901 cells changed, 5589 more beside them
   route repair: 13624 nets to route again
   [INFO DRT-0199]   Number of violations = 36506.     (38.0 min)
   [INFO DRT-0199]   Number of violations = 5040.      (48.1 min)
   [ERROR DRT-1231] Pin u_ingress/fill_component$_SDFFE_PP0P_/D does not have access point

Each of the three stops came at a pin whose net had not been touched, the
last two in the router's third iteration, which also rips up wires of
untouched nets next to the markers left by the second. A probe that runs
the repair of commit fbca70b on r12's router database as far as its
legalization (at 7 threads, not the stage's 14, with the same slack
before the repair) finds ``u_ingress/fill_component`` unchanged, and no new,
resized or moved cell beside it in its own row or the rows next to it. The
nearest new cells are two hold buffers two and three rows away, over the
same x span. A neighbour's shapes are therefore unlikely to have taken the
pin's access (reasoned, not traced in the router), and the cause of the
lost access point is still open. The retry would have dropped that cell's
nets and started over, which costs the whole die's first two iterations
again (86 minutes), and it was stopped to leave the machine to r12n's
sign-off run below. M1 spacing stays at about 1,180 markers after both
iterations of every attempt, against 145 after the first route's first
iteration, which points at the new cells' M1 pins against their
neighbours' (not yet looked at). The machine was given 16 GB of swap for
these attempts, since the repair's router peaked at 47.7 GB of 48.3 GB.

Sign-off run on the router's database
=====================================

Run r12n finishes r12's converged router database without the route
repair (fill, final report and GDS run by hand from the ORFS targets of
``make final``), so that the grid, DRC, LVS and the tree could be judged
while the repair ran. Its timing is the router's: -75.6 ps of setup at SS
on 96 endpoints in ``u_dbf``, and hold -8.5 ps at SS and -13.5 ps at FF.
The worst path leaves ``u_dbf/u_luma_filter/out_tag[1]`` at 484.8 ps and
is captured at 389.8 ps, so 95 ps of the tree's skew fall against it, and
an AND3x1 on it drives 22.3 fF with a slew of 346 ps after detailed
routing (``u_dbf/_27594_``). The route repair takes both the slew and the
setup (to +0.6 ps on its own estimate).

``signoff run signoff/ilf.toml -D flow=build/r12n -j 7 --record`` ran on
r12n in 49 minutes, with a ``--release`` run beside it, and the project's
own checks of ``make signoff`` after it (script of that target's recipe,
since make would have rerun the repair first). Its first run read the
pending list of r07's run, on which the routing, LVS and clock rows no
longer had anything to hold:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed       fail pending/shorts: nothing fails under the pending row
   OPEN  electrical   5 of 13 items passed      slew/func/SS: 90 pins over; worst u_dbf/place13651/A 0.3902 ns
   FAIL  slack        28 of 36 items passed     output_setup/func/SS: -0.008778 ns, u_reset_sync/stage2 to sao_valid
                                                setup/func/SS: -0.075625 ns, 100 of 47851 endpoints
                                                hold/func/FF: -0.013537 ns, 819 of 47848 endpoints
   OPEN  ir           0 of 2 items passed       drop/VDD: 2.5611 %, drop/VSS: 3.0603 % (at most 2.4)
   FAIL  clocks       16 of 17 items passed     fail pending/*: nothing fails under the pending row
   FAIL  routing      6 of 7 items passed       fail pending/*: nothing fails under the pending row
   OPEN  drc          3 of 4 items passed       rule/M9.W.5: 13 of 'Max. width of M9 : 2000nm'
   PASS  rtl          7 of 7 items passed
   SIGNOFF FAIL ilf (not signed off): 21 passed; failed: routing, lvs, slack, clocks; open: ir, drc, electrical

The converged route takes away every class that r07's stopped route left:

=====================================  ==========================  ==========================
Class                                  r07                         r12n
=====================================  ==========================  ==========================
Router markers at sign-off             34,484                      none, routing passes
LVS                                    1,722 shorts                passes
DRC (rules judged)                     1,348 markers in 20 rules   13 M9.W.5 at the pads
Clock slew at TT                       73.4 ps at 12 pins          clocks passes
Drop VDD / VSS, workload               3.01% / 3.74%               2.56% / 3.06%
Drop VDD / VSS, 1.25 times             3.76% / 4.67%               3.20% / 3.83%
Setup at SS                            -152 ps, 278 endpoints      -75.6 ps, 100 endpoints
Hold at SS / TT / FF                   -33.0 / -24.2 / -33.8 ps    -8.5 / -10.3 / -13.5 ps
Pins over slew at SS                   622                         90
Insertion / skew at SS (own check)     479.0 / 88.9 ps             509.9 / 99.6 ps
=====================================  ==========================  ==========================

The route repair would take the rest of setup, hold, slew and the one port
budget, but it is not in this database. The drop is left in the south row
(maps below), in the channel between the two band regfile pairs and the
narrow strips of cells beside the regfiles, where the SRAM clock buffers
stand; on VSS that channel lies under the VDD bump (125, 25), 50 um from
the VSS bumps on either side. Its cause below the maps is not yet traced.
The M9.W.5 markers are the bumps' block pins, each one 16 um square on M9
over the pad's slotted straps.

.. image:: r12n_ir_vdd.png
   :width: 360

.. image:: r12n_ir_vss.png
   :width: 360

Drop at 1.25 times the workload's power on VDD and VSS (``scripts/ir_maps.py``),
from blue (0) to red (3% of 0.7 V), magenta above.

The own checks: the floorplan check, the Vt mix (SLVT 13.55% of 112,949
instances), the four-state reset simulation (6 of 6 outputs known) and the
scan shift simulation pass. The clock-tree check fails (509.9 ps insertion
and 99.6 ps skew at SS, SRAM clock pins 324.9 to 416.0 ps) and the IR maps
fail at three bumps. ``make handoff``'s recipe on r12n wrote every view,
and the abstract check and the models' check pass (port timing within
1.62 ps of flat timing at every corner, 5 ps allowed).

.. image:: r12n_routed.png
   :width: 600

r12n's final layout, with M1, V1, the M8 and M9 grid and the cells'
outlines hidden.

With the pending list of commit 47a308a, which drops the routing, LVS and
clock rows and adds the port budget's, the same command ran again on r12n
(48 minutes), with ``--release`` beside it:

.. code-block:: text

   SIGNOFF OPEN ilf (not signed off): 24 passed; open: ir, drc, slack, electrical
   SIGNOFF FAIL ilf (not signed off): 25 passed; failed: ir, drc, slack, electrical      (--release)

Under the release bars every open item fails, so the release run fails on
the four classes that the pending list holds, and on nothing else. Its
``record`` check passes (17 of 17 figures equal to ``runs/signoff.csv``).
The first release run, beside the first record run, had compared against
r07's recorded figures and failed ``record`` on setup and hold slack and
the exception counts. No release is marked, since r12n's final database
was not built by ``make final`` on its own.

What failed or went unchecked
=============================

* No route repair has finished on r12, so neither r12n nor any other
  database of the flow as committed has the repair, and ``make final``
  does not yet run unattended to a final database.
* r12n's fill, final report and GDS were run from the ORFS targets of
  ``make final`` by hand, and its sign-off and hand-off from scripts of
  those targets' recipes.
* The cause of the M1 spacing markers in the repair's router is not looked
  at, and that of the lost access points is not found: the probe only
  rules out a changed cell beside the last pin.
* The drop's cause in the south row is read from the maps only.
