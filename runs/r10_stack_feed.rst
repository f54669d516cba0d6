=====================================================================
r09 and r10: macros fed by stacks, band pairs between bumps
=====================================================================

Both runs took the frozen RTL (commit 7143c95) through the flow at the
committed thread counts. r09 ran the grid and floorplan changes below with
pad slots of one width. The floorplan check failed on it (two pads with
36.7% of their area in M9), so it stopped at global routing, and r10 ran the
flow of commit 02f67a2, whose slots narrow to fit the gaps. The two runs
differ only in M8 and M9 shapes inside the pads: their placement, tree and
global routing report the same figures. What changed in the flow since r08:

* macro supply: no macro grid. The core's M8 runs whole over the macros, and
  each M4 supply pin is tied to the nearest M8 strap of its net by columns
  of single-cut stacks (``flow/macro_feed.tcl``);
* floorplan: the band statistics regfiles stand in two facing pairs, each
  between two bumps of the south row, instead of one row under the VDD bump
  at (125, 25);
* pad stacks: the V7 of each stack beside a pad stands on the net's M8
  strap, joined by an M7 patch, in place of the M8 patch that broke M8.S.5;
* pad slots: narrower than 2 um where a gap beside the straps would
  otherwise stay bare, with fewer cuts in their vias;
* global routing: the lower layers give up more of their capacity (M2 0.60,
  M3 0.50, M4 0.35, M5 to M7 0.15, against 0.45, 0.30 and 0.20), since M2
  and M3 held most of r08's router markers while M7 carried 3% of the
  global routes.

Grid and floorplan
==================

.. image:: r10_grid.png
   :width: 600

M8 (green) now runs over every macro. The band regfiles are the four macros
on the south edge, in pairs at x = 86.2 to 110.9 um and 134.9 to 159.6 um,
between the bumps at 75, 125 and 175 um.

.. code-block:: text

   floorplan: core 237.438 x 183.600 um, aspect 1.293, utilization 51.6% of 30904.8 um2
   bump pad: 836 VDD stacks to M8 beside the other net's pads
   bump pad: 961 VSS stacks to M8 beside the other net's pads
   macro feed: 6688 VDD stacks on 1066 pins, 5664 with V7 moved onto the strap
   macro feed: 6716 VSS stacks on 1073 pins, 5664 with V7 moved onto the strap
   ok    no supply straps on M3 to M7 []
   ok    pads' own M9 at least 58.5% of each pad (at least 45) []
   ok    M5 keeps 94.3% of its tracks over the rows for signals
   ok    M7 keeps 93.1% of its tracks over the rows for signals

On r09, with slots of one width, the two VSS pads at (125, 75) and
(125, 175) held one slot each, since the strap pairs that the moved band
channels called for left gaps under 2 um beside the straps. The floorplan
check failed there at 36.7%, and r10's slots narrow down to 1 um instead.

The new feed was solved before the run on r08's clock-tree database with
r07's instance power (run record r08): 18.2 mV on VDD and 21.2 mV on VSS,
against 18.0 and 22.9 with r07's M5 feed. The band pairs were placed from
the cause found in r08 (sideways current in M8 under the VDD bump) and
have not been solved yet: the drop of r10 needs its sign-off run.

Clock tree
==========

The tree is built as in r07 and r08.

.. code-block:: text

   clock trim: 251 leaf buffers, target 465.1 ps
   clock trim: 71 buffers for far sinks
   stage report: 4_cts slow setup wns -1.6 ps tns -0.0 ns hold wns -6.1 ps tns -0.0 ns
   stage report: 4_cts instances 118409 hold_buffers 7840 clock_buffers 4906 fill 6121

The flops' clock arrivals at SS spread from 441.2 to 521.6 ps (median
468.1) on placement parasitics and from 473.1 to 571.5 ps (median 501.3) on
global-route parasitics. A leaf net of the ``luma_window`` group, for one,
takes 64.7 ps at FF once routed, so the skew that the tree was sized on
grows by a quarter at global routing.

A fourth tree was tried on r09's placement: a trunk of three BUFx16f from
the west ``clk`` pin to the centroid of the flops at (142, 75) um, clock
gates moved to the middle of their registers, small gated groups with
leaves of their own and the tree builder below the taps. With the project's
clock-tree check at placement it read 412.5 to 485.9 ps (skew 73.4 ps),
against 414.2 to 489.7 ps (75.5 ps) for the flow's tree on the same
placement, with 9,352 hold buffers against 7,840 and -22.7 ps of hold at
FF. It is not in the flow. The 167 um from the pin to the centroid cost
about 140 ps, the clock gates about 110 ps more, the ICG 27 ps and the gated
trees 100 to 130 ps, so the 300 ps of the specification needs the clock to
enter nearer the flop mass.

Global routing and its repair
=============================

.. code-block:: text

   M2   58.55%   M3   52.77%   M4   50.31%   M5   27.09%   M6   29.53%   M7    8.29%   overflow 0
   repair_design: 59 slew, 2 capacitance violations; 110 buffers in 60 nets
   repair_timing -setup: 750 endpoints from WNS -124.1 ps to +0.1 ps, 92 buffers, 280 resized
   repair_timing -hold: 3,281 endpoints from -87.2 ps, RSZ-0066 (not all repaired), 45.6 minutes
   stage report: 5_1_grt slow setup wns -135.9 ps tns -5.9 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 5_1_grt fast setup wns 0.0 ps tns 0.0 ns hold wns -20.2 ps tns -0.2 ns
   stage report: 5_1_grt instances 122829 hold_buffers 10939 clock_buffers 4906 fill 6121
   stage report: 5_1_grt setup endpoints failing in u_dbf: 260, worst -135.9 ps

The routed demand moved up as intended. The usage is of each run's own
capacity, which the adjustments changed:

=========  ==========  ==========  ===========
Layer      r08 usage   r10 usage   r10 demand
=========  ==========  ==========  ===========
M2         52.64%      58.55%      218,738
M3         45.11%      52.77%      395,541
M4         42.35%      50.31%      351,401
M5         18.15%      27.09%      301,788
M6         22.62%      29.53%      274,982
M7         3.32%       8.29%       75,266
=========  ==========  ==========  ===========

With r08's capacities taken as the stock ones less its adjustments, M2's
demand fell from about 312,000 to 218,738 and M7's rose from about 31,000
to 75,266.

The hold repair
at global routing found 3,281 endpoints against r08's 934 and added 3,099
buffers, which took setup back to -135.9 ps (268 endpoints, 260 of them in
``u_dbf``). r08 entered detailed routing at -4.4 ps with 8,601 hold buffers.
Global routing of r09's clock-tree database was repeated with r08's
adjustments and with r10's, with no repair, to separate the two:

=================================  ===================  ===================
On r09's tree, before any repair   r08's adjustments    r10's adjustments
=================================  ===================  ===================
Flop clock arrival at SS           464.8 to 530.1 ps    473.1 to 571.5 ps
1st to 99th percentile             470.8 to 511.8 ps    479.6 to 543.8 ps
Setup endpoints, worst             600, -133.4 ps       663, -212.1 ps
Hold endpoints, worst              1,797, -57.0 ps      3,247, -68.3 ps
=================================  ===================  ===================

The clock nets route on M4 to M7, and the smaller share of M4 lengthened
the leaves, which spread the arrivals by a further 23 ps and nearly doubled
the hold endpoints. r08's hold repair found 934 endpoints after its setup
repair, and r09's tree with r08's adjustments shows 1,797 before any repair,
so r09's tree and placement also carry more hold work than r08's.

Detailed routing
================

The router's first iteration took 39.2 minutes at 14 threads (r08: 60.5)
and peaked at 40.7 GB.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    456      0    499      0     83      0     42      0
   EOL                  0   1342      0    187      0    320      0     98      0     68      0      6
   Metal Spacing      140    596      0   1088      0    712      0    593      0   2934      0     26
   Recheck             31   7492      0   5450      0   1915      0    609      0    132      0     28
   Short                0   1582     62   1158     20    386     68    394      5    253      1      9
   eolKeepOut           0  10143      0    679      0   1384      0    508      0    264      0     53

=====================  ========  ========  ========
First iteration        r07       r08       r10
=====================  ========  ========  ========
Markers                50,867    44,962    41,816
Minutes                75.5      60.5      39.2
M2 end-of-line         12,483    12,072    11,485
M3 metal spacing       1,858     1,750     1,088
M6 metal spacing       5,510     1,275     2,934
=====================  ========  ========  ========

r10's M2 end-of-line figure adds end-of-line spacing (1,342) and keep-out
(10,143); the records of r07 and r08 give one figure without saying which
kinds it holds. M2 and M3 fell with the routes that moved up, and the iteration took two thirds of
r08's time. M6 spacing rose again. The router writes its marker report only
every fifth iteration, so the markers of this one were not mapped; the
likely place is over the macros, where the feed puts an M6 patch
(0.054 x 0.054 um, off the M6 tracks) on every stack, up to twelve a pin.

The second iteration took 44.6 minutes (r08: 90.7) and peaked at 45.3 GB
of the machine's 47:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0    142      0    110      0     47      0      7      0
   EOL                  0    284     41      0     73      0     29      0     11      0     11
   Metal Spacing       58     79    435      0    131      0     91      0   1818      0      8
   Recheck             14    523    379      0     54      0      0      0      0      0      1
   Short                0    109    527      0     29      0     35      0    121      2      7
   eolKeepOut           0   1566    159      0    299      0    252      0     89      0     64

M6 spacing is now a quarter of the markers (1,818 of 7,605) and falls more
slowly than the rest. Each stack's M6 patch is 0.054 um high, more than a
0.032 um wire, so it leaves less than the 0.032 um spacing to the tracks on
either side (0.064 um pitch) and takes three tracks. With a pin every
0.384 um that is half the M6 tracks across a macro's stack columns, and the
patches sit off the track grid besides. The next grid puts each stack on the M6 track
nearest its pin's centre, which the 0.096 um pin always allows (the track
lies within 0.032 um, and the V4 may move 0.036 um), with a one-track M6
patch of 0.070 x 0.032 um.

The third iteration took 41.6 minutes, peaked at 45.4 GB and left 6,049
markers, 1,696 of them on M6 (1,463 metal spacing):

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      2      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0    118      0     85      0     18      0     13      0
   EOL                  0    199     23      0     62      0     17      0     15      0      6
   Metal Spacing       42     58    378      0    114      0     80      0   1463      0     11
   Recheck             21    421    286      0     34      0      2      0      0      0      0
   Short                0    116    510      1     41      1      9      0    148      0      2
   eolKeepOut           0   1161     78      0    289      0    128      0     70      0     27

=====================  ==============  ==============
Iteration              r08             r10
=====================  ==============  ==============
First                  44,962, 60.5    41,816, 39.2
Second                 8,701, 90.7     7,605, 44.6
Third                  stopped         6,049, 41.6
=====================  ==============  ==============

Markers, then minutes at 14 threads. The router was stopped as the fourth
iteration began, so that the session could end on a checked repository. At
this pace it needs several more iterations, and the M6 markers at the
stacks may not clear at all.

What failed or went unchecked
=============================

* r10's router was stopped after three iterations, so it has no final
  database or sign-off run, and drop, DRC, LVS and timing after routing
  have no figure from it. The route repair did not run.
* The global-route repair leaves -135.9 ps of setup for the route repair.
* The band pairs' drop is a cause-based fix that no solver has seen yet.
