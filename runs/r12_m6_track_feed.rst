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

The SE pin's net (scan enable) was not among the touched nets: the pin
lost the access point that its routed wire used, most likely to a cell
placed or moved beside it by the repair's detailed placement. Commit
d346c22 routes again the nets of every cell in the same row within
0.5 um of a changed cell (on r12's route, 916 changed cells would bring
1,902 neighbours and 8,279 nets in 2 seconds), and, should the router
still stop with DRT-1231, drops the wires of that pin's cell and runs it
again, at most five times (tried with a stand-in router that always
fails: it gives up after the fifth). The repair, started again with
them, found 1,784 changed cells and 2,564 beside them, took 9,319 nets
to route again, and passed the point of the first attempt's stop (a fifth
of its router's first iteration, 5.7 minutes) with no error; it had not
ended when this was written.

What failed or went unchecked
=============================

* The route repair stopped with DRT-1231, and its rerun with the fix of
  commit d346c22 had not ended when this record was written, so r12 has
  no repaired database, final database, GDS or sign-off run, and drop,
  DRC, LVS and routed timing have no sign-off figure from it.
* The clock arrivals are the project's probe at placement and global
  route, not the routed tree.
