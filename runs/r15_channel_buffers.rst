=====================================================================
r15: SRAM clock buffers out of the regfile channels
=====================================================================

r15 takes r14's placement (commit ee6bf1d, whose stage keys it shares up to
detailed placement) through the clock tree and global routing, with two
changes that follow from r14:

* ``flow/post_cts.tcl`` puts an SRAM clock buffer whose pin lies in the
  channel between two macros into the first whole rows past the channel's
  nearer end, two rows apart from the other buffer of that channel, so that
  the two share no rail. Where the channel ends at the core's edge, as the
  north ones do, the buffer stays at its pin.
* The repair after global routing keeps the flow's hold margin of zero, and
  its margins of 30 ps for setup and 20% for slew and capacitance.

r14's detailed route, whose first iteration had taken 69 minutes, was
stopped in its second iteration so that the machine could run r15.

Clock tree
==========

.. code-block:: text

   post cts: sram_clock_buffer_10 out of the channel beside u_stats/u_band_stats_1/u_regfile/u_macro, at y 37.96 um
   post cts: sram_clock_buffer_11 out of the channel beside u_stats/u_band_stats_0/u_regfile/u_macro, at y 38.50 um
   post cts: sram_clock_buffer_12 out of the channel beside u_stats/u_band_stats_3/u_regfile/u_macro, at y 37.96 um
   post cts: sram_clock_buffer_13 out of the channel beside u_stats/u_band_stats_2/u_regfile/u_macro, at y 38.50 um
   stage report: 4_cts slow setup wns 0.0 ps tns 0.0 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 4_cts fast setup wns 0.0 ps tns 0.0 ns hold wns -0.3 ps tns -0.0 ns
   stage report: 4_cts instances 117225 hold_buffers 7099 clock_buffers 4883 fill 6121

Against r14's tree, hold at FF is -0.3 ps instead of -3.4 ps, with two
more hold buffers.

Static drop on the tree's placement
===================================

``scripts/psm_probe.tcl`` solves the grid of a placed database with
OpenROAD's PSM, and ``scripts/psm_regions.py`` gives the worst node by
region. It is the probe of run record r14 made a script: data nets at a
global activity of 0.1, clocks from the SDC, macros scaled to the
sign-off's 33 mW. Its figures compare runs with one another and are not
the sign-off's. Both rows ran on the clock-tree database
(``ILF_PROBE_ACTIVITY=0.1``, one thread).

=================================  ========================  ========================
Worst drop, mV                     r14                       r15
=================================  ========================  ========================
VDD, east regfile channel          15.85                     8.82
VDD, west regfile channel          14.18                     8.75
VDD, south row (x 100 to 200)      15.85                     12.42
VDD, block                         15.85 (channel)           15.29 at (152.3, 63.5)
VSS, east regfile channel          18.32                     12.29
VSS, west regfile channel          15.41                     10.18
VSS, south row (x 100 to 200)      18.32                     14.49
VSS, block                         23.53 at (238.8, 24.8)    23.53, same node
=================================  ========================  ========================

The channels' drop falls by 35 to 45%, and the block's worst VDD node
moves out of the south row. The worst VSS node of the probe stays at the
east edge under the VDD pad (225, 25), where the pad cuts the VSS M9
straps over y 16 to 34 and the VSS rails east of x 232 run 9.5 um to the
nearest stack. The sign-off, with the workload's activity, has so far
ranked the channel above that node on VSS; its figure for r15 is not known
until a routed run.

Global routing
==============

.. code-block:: text

   repair_design -cap_margin 20 -slew_margin 20: 92 slew, 5 capacitance violations; 147 buffers in 83 nets, 23 resized
   repair_timing -setup_margin 30: 645 endpoints, from -96.5 ps on the log's first row to +30.1 ps
     142 buffers, 378 resized (266 of them Vt), 25 pin swaps, 8 clones; 547 s
   repair_timing -hold: 2,140 endpoints; RSZ-0066 (not all repaired), ends at -26.1 ps at
     u_dbf/luma_window[511]/D; 2,624 s
   stage report: 5_1_grt slow setup wns -38.1 ps tns -0.4 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 5_1_grt fast setup wns 0.0 ps tns 0.0 ns hold wns -25.5 ps tns -0.3 ns
   stage report: 5_1_grt instances 120680 hold_buffers 9286 clock_buffers 4883 fill 6121
   stage report: 5_1_grt setup endpoints failing in u_dbf: 35, worst -38.1 ps

Global routing had no overflow, with 1,114,811 um of wire. The stage took
1 h 24 min.

=================================  ============  ============  ============
Stage report at global route       r12           r14           r15
=================================  ============  ============  ============
Hold margin of the repair          0             5 ps          0
Setup at SS                        -6.2 ps       -4.2 ps       -38.1 ps
Hold at FF                         -5.6 ps       -9.4 ps       -25.5 ps
Hold buffers                       8,536         12,533        9,286
=================================  ============  ============  ============

r15 is worse than both on setup and on hold. The worst setup endpoints
(``u_dbf/luma_window[600]``, ``[522]``, ``[386]`` and 32 more) are D pins
of the same register array at whose D pins the hold repair stopped short
(``luma_window[511]``, -26.1 ps). Pins that miss setup and hold together
are set by the tree's skew between their launching and capturing flops,
which no data-path repair removes; run r12's worst routed path had 95 ps
of that skew against it. r15 changes two things at once (the SRAM buffers
and the hold margin), and the record does not separate them: the tree
itself reads -0.3 ps of hold at FF, better than r14's, so the loss comes
in the repair after global routing.

.. image:: r15_placed.png
   :width: 600

r15's placement at global routing (``scripts/layout_picture.py`` on the
database written as DEF, with the cells' outlines, Vt layers, M1, V1 and
the M8 and M9 grid hidden).

What failed or went unchecked
=============================

* No detailed route, sign-off run or IR maps on r15. Its global-route
  timing is worse than r14's and r12's, which makes it no candidate for
  routing as it stands.
* The probe's activity is one global value; the sign-off's ``ir`` check
  is the judge.
* The VSS node under the VDD pad (225, 25) is untouched by this change.
