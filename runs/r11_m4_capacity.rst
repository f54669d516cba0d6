=====================================================================
r11: M4's global-route capacity back for the clock
=====================================================================

r11 is r10's clock-tree database (flow of commit 02f67a2, frozen RTL of
commit 7143c95) taken on from global routing by the flow of commit 622f078,
whose only change is M4's global-route adjustment, back from 0.35 to 0.20.
M2 (0.60), M3 (0.50) and M5 to M7 (0.15) keep r10's adjustments. Every
stage ran at the committed thread counts, and its keys match a clean
checkout of that commit.

Cause
=====

r10's global routing of the same tree spread the flops' clock arrivals by
a further 23 ps and nearly doubled the hold endpoints against r08's
adjustments (run record r10, A/B on r09's tree). The clock nets route on M4
to M7, and the larger adjustment on M4 lengthened their leaves. The hold
repair then added 3,099 buffers and took setup back to -135.9 ps.

Global routing and its repair
=============================

.. code-block:: text

   M2   57.63%   M3   52.71%   M4   45.25%   M5   24.75%   M6   25.26%   M7    5.69%   overflow 0
   repair_design: 40 slew, 3 capacitance violations; 69 buffers in 41 nets
   repair_timing -setup: 634 endpoints from WNS -122.0 ps to -17.2 ps, 85 buffers, 287 resized
   repair_timing -hold: 2,439 endpoints from -58.8 ps to +0.002 ps, 2,547 buffers, 25.3 minutes
   stage report: 5_1_grt slow setup wns -21.1 ps tns -0.1 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 5_1_grt fast setup wns 0.0 ps tns 0.0 ns hold wns -0.4 ps tns -0.0 ns
   stage report: 5_1_grt instances 121105 hold_buffers 9997 clock_buffers 4906 fill 6121

The flops' clock arrivals at SS on global-route parasitics (the project's
probe of every ``clk`` flop, 22,778 of them):

==========================  ====================  ====================
Arrival at SS               r10 (M4 0.35)         r11 (M4 0.20)
==========================  ====================  ====================
Minimum to maximum          473.1 to 571.5 ps     466.7 to 539.8 ps
1st to 99th percentile      479.6 to 543.8 ps     473.3 to 520.2 ps
Median                      501.3 ps              490.3 ps
==========================  ====================  ====================

==============================  ===============  ===============
After the global-route repair   r10              r11
==============================  ===============  ===============
Setup at SS                     -135.9 ps (268)  -21.1 ps (16)
Hold at FF                      -20.2 ps         -0.4 ps
Hold endpoints found            3,281            2,439
Hold buffers added              3,099            2,547
Hold buffers in all             10,939           9,997
Instances                       122,829          121,105
==============================  ===============  ===============

Setup endpoints in brackets. Of r11's 16, 13 are in ``u_dbf`` (worst
``win_data[71]``, -21.1 ps, and two clock-gate enables of the luma stages)
and 2 in ``u_stats``.

Detailed routing
================

The router ran at 14 threads from global routing and was stopped in its
ninth iteration (see below):

=========  ========  =======  ============
Iteration  Markers   Minutes  Peak memory
=========  ========  =======  ============
1          41,563    31.8     40.2 GB
2          7,847     48.4     45.8 GB
3          6,233     34.8     45.8 GB
4          1,414     22.0
5          1,186     9.3
6          1,174     6.9
7          1,155     2.0
8          1,014     1.9
=========  ========  =======  ============

r10's first three iterations left 41,816, 7,605 and 6,049 markers in
39.2, 44.6 and 41.6 minutes. After the fourth, nearly all markers were
on M6 and fell by a few per cent an iteration:

.. code-block:: text

   Viol/Layer          M3     M5     V5     M6     V6     M7
   CutSpcTbl            0      0     15      0      3      0
   EOL                  0      2      0      4      0      0
   Metal Spacing        1      6      0    983      0      0
   Short                1      4      0     62      0      1
   eolKeepOut           0     45      0     47      0      0

The router's report after the sixth iteration lists 1,174 markers. 979 are
M6 spacing between a signal wire and a supply shape, every one of them a
0.054 um wide box at the macro feed's 0.192 um column pitch, on 99 signal
nets that run along M6 beside a row of the feed's patches (``u_dbf/_01563_``
beside twelve patches of one pin, for one). Drawn over the global-route
database (red M1 and M2, orange V2 to M4, blue V4 to M8; M1 to M3 and the
grid above M7 hidden), they lie over the macros alone:

.. image:: r11_markers.png
   :width: 600

Cause
-----

M6 takes widths of 0.032 um, or 0.16 um and more (its width table), and a
shape wider than 0.032 um needs 0.072 um of spacing. The feed's M6 patch is
a 0.054 um square placed at the pin's centre, off the M6 track grid. A
wire whose track lies within 0.115 um of the patch's centre comes closer
than 0.072 um, which shuts three or four tracks along every pin's row; 581
of the 979 markers are wires 0.069 um from a patch. Over the macros M6 is the only
horizontal signal layer (M4 is the macros' own, M8 the grid's), and the
global route, with no overflow, still led wires along those rows. How much
of the shut tracks its capacity model saw was not looked into. The rail stacks under
the M9 straps carry 0.054 um M6 plates too (their via enclosures), but the
report has no marker at them.

Fix
---

Each column of the feed now stands on the M6 track nearest its pin's
centre (the track lies within 0.032 um, and VIA45 may move 0.036 um within
the 0.096 um pin), with a one-track M6 patch of 0.070 x 0.032 um, over M6's
minimum area of 0.0021875 um2 (commit 416c150). Run r12 takes it.

The router was stopped in its ninth iteration, 2 minutes an iteration and
1,014 markers, to route r12 in the hours left: at a few per cent an
iteration it might have converged within its 64 iterations, or stalled on
the patches, and this run gives no answer to which.

What failed or went unchecked
=============================

* The router was stopped in its ninth iteration with 1,014 markers, so r11
  has no routed database, route repair, final database or sign-off run,
  and drop, DRC, LVS and timing after routing have no figure from it.
* The clock arrivals are the project's probe on global-route parasitics,
  not the routed tree.
* Whether the router would have cleared the M6 markers within its 64
  iterations is not known.
* The rail stacks' 0.054 um M6 plates break M6's width table as the feed's
  patches did. r11's report shows no marker at them, and they are left as
  they are.
