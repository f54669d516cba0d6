=====================================================================
r14: repair margins at global routing, and the south-row drop traced
=====================================================================

r14 rebuilds the block from synthesis on a new machine, whose build
folders were empty, with the flow of commit 434312d: the repair after
global routing works to margins of 30 ps for setup, 5 ps for hold and 20%
for slew and capacitance, and the route repair and second route of r13 are
replaced by a setup ECO that only swaps threshold voltages
(``flow/route_eco.tcl``). Every stage ran from make at the committed
thread counts (7, and 14 for the router).

Placement and clock tree
========================

Synthesis, floorplan, grid, placement and the tree repeat r12 exactly. The
stage report after the tree is r12's to the cell:

.. code-block:: text

   stage report: 4_cts slow setup wns 0.0 ps tns 0.0 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 4_cts fast setup wns 0.0 ps tns 0.0 ns hold wns -3.4 ps tns -0.0 ns
   stage report: 4_cts instances 117224 hold_buffers 7097 clock_buffers 4883 fill 6121

Global routing and its repair
=============================

Two hold margins were run side by side from the same tree, at 7 threads
each. With 10 ps (r14b, commit 886ca80) the hold repair found 13,698
endpoints and was stopped unfinished after 88 minutes of the stage. With
5 ps (r14, commit 434312d) it found 5,988:

.. code-block:: text

   repair_design -cap_margin 20 -slew_margin 20: 92 slew, 5 capacitance violations; 158 buffers in 86 nets, 19 resized
   repair_timing -setup_margin 30: 1,027 endpoints, from -91.7 ps on the log's first row to +30.0 ps
     144 buffers, 631 resized (507 of them Vt), 29 pin swaps, 9 clones; 533 s
   repair_timing -hold_margin 5: 5,988 endpoints from -25.7 ps; RSZ-0064 (not all within margin); 5,508 s
   stage report: 5_1_grt slow setup wns -4.2 ps tns -0.0 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 5_1_grt fast setup wns 0.0 ps tns 0.0 ns hold wns -9.4 ps tns -0.3 ns
   stage report: 5_1_grt instances 123581 hold_buffers 12533 clock_buffers 4883 fill 6121

Global routing had no overflow either before or after the repair.

=================================  ===============  ===============
After the global-route repair      r12 (no margin)  r14
=================================  ===============  ===============
Setup at SS (stage report)         -6.2 ps          -4.2 ps
Hold at FF (stage report)          -5.6 ps          -9.4 ps
Hold endpoints found               1,722            5,988
Hold buffers in all                8,536            12,533
Instances                          119,084          123,581
Stage time                         (not recorded)   2 h 15 min
=================================  ===============  ===============

The repair reached +30 ps of setup on its own estimate, and the stage
report, which times the legalized and rerouted result in a session of its
own, reads -4.2 ps. So the margin is lost between the repair and the
report, before detailed routing, and the hold margin added 4,000 buffers
for a worse report at FF. Judged at this stage, the margins do not reach
the cause of r12's loss between global and detailed routing (r12: -6.2 to
-75.6 ps of setup at SS), whose worst path had 95 ps of the tree's skew
against it.

Route ECO
=========

The ECO swaps cells between the R, L and SL variants of one cell, which
share their size, pins and metal obstructions in the kit's LEFs (all 424
pairs compared), so no wire moves. It then checks every instance and stops
on any other change. Both were tried on r14's global-route database on its
estimate (``ILF_ECO_PARASITICS=global_route``):

.. code-block:: text

   route ECO: before slow worst setup slack -4.2 ps, hold slack 7.5 ps
   route ECO: after slow worst setup slack 30.9 ps, hold slack 7.5 ps      (margin 60 ps)
   route ECO: 817 cells swapped to another threshold voltage, no other change

With one buffer swapped to another drive strength after the repair (a
probe that wraps ``repair_timing``), the check stops the stage:

.. code-block:: text

   [ERROR FLW-9202] route ECO: 1 changes besides threshold-voltage swaps, first: _03_ changed
   from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L, another footprint

A hold step by swaps to slower variants was tried as well and dropped. It
swapped 97 scan flip-flops from SDFHx1 L to R and 3 gates, after which the
timer read -1,166 ps of setup at SS and -17.2 ps of hold at FF. That result
was read in a session whose swapped nets had lost their parasitics; run
record r15 traces it, and the ECO now has its hold step.

Detailed routing
================

The router's first iteration took 69 minutes at 14 threads (r12: 29.7) and
left 41,030 markers (r12: 39,374), with a peak of 41.4 GB. The second
iteration had reached 30% after 26 minutes, with 30,793 markers; at that
pace the route would not have ended within the session, so it was stopped
there and the machine given to run r15 (run record r15).

Static drop in the south row
============================

A probe on r14's clock-tree database traced the drop that every sign-off
run since r07 has left in the south row. It solved the grid with
OpenROAD's PSM, the bump pads as sources, clocks from the SDC and a global
data activity of 0.1 (130 mW in all, against the sign-off's 124 mW), so
its figures are not the sign-off's. Its worst nodes are the sign-off's:
VDD at ``sram_clock_buffer_12`` (145.8, 33.75) and VSS at
``sram_clock_buffer_13`` (148.7, 33.5).

Both nodes lie in the 8 um channel inside the east band regfile pair.
Inside the macros' 2 um halos its rows are 3.94 um long. The channel's M9
pair has VSS at its west end and VDD at its east end, so each rail in the
channel has one stack of each net, at one end. Each SRAM clock buffer
(BUFx12, 52 uA) stands on its macro's clock pin. The two pins of a pair
face each other, so both buffers share the VDD rail at y 33.75, each about
3 um from the stack at the far end of one net's rail. With several tree
buffers on the same rails, that VDD stack carries 127 uA against a median
of 13.7 uA over the block's 7,099 stacks. The channel is not short of
stacks per um of rail (4.4 um a stack, against 7.5 to 7.8 in open rows);
what it lacks is a feed at both ends.

=================================================  ==================  ==================
PSM probe, drop in mV                              VDD at buffer 12    VSS at buffer 13
=================================================  ==================  ==================
As built                                           15.85 (2.26%)       18.32 (2.62%)
SRAM clock buffers drawing nothing                 7.62                12.20
One more stack on each channel rail (264 in all)   8.90                11.11
Buffers in the first whole rows, one row apart     10.27               11.37
=================================================  ==================  ==================

The SRAM clock buffers account for 52% of the VDD drop there and 33% of
the VSS drop. The rest of the VSS drop comes from the VDD pads, which cut
the south row's VSS M9 straps over y 16 to 34; at this activity the probe's
worst VSS node is under the VDD pad (225, 25) at the east edge (23.5 mV),
where the VSS rails run 9.5 um to the nearest stack, and neither fix above
reaches it. The probe's trial stacks and placements were not checked for
DRC or legality, and neither fix is in the flow yet.

What failed or went unchecked
=============================

* The hold margin of 10 ps did not finish within the session's time and
  was stopped; 5 ps cost 92 minutes of hold repair and 4,000 buffers for a
  worse hold figure at the stage report.
* The hold ECO by Vt swaps gave a timing result that was not explained
  here; run record r15 traces it to parasitics lost in the session.
* r14 has no detailed route, sign-off run, hand-off or release run.
