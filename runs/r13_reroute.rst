=====================================================================
r13: route repair with a second route
=====================================================================

r13 takes run r12's converged route (frozen RTL of commit 7143c95, flow of
commit 416c150 up to detailed routing, whose stage keys r13 shares) through
the route repair and reroute of commit f92f425, then ``make final`` and
``make handoff``. Every stage ran unattended from make, at the committed
thread counts (7, and 14 for the repair and the router).

Route repair
============

``flow/route_repair.tcl`` extracts the routed database and repairs on its
parasitics with margins of 20 ps for setup, 5 ps for hold and 10% for slew
and capacitance, then legalizes the new and resized cells with every other
cell locked. From its log:

.. code-block:: text

   route repair: slow worst setup slack -75.6 ps, hold slack -8.5 ps
   route repair: fast worst setup slack 117.6 ps, hold slack -13.5 ps
   repair_design: 60 slew, 5 capacitance violations; 73 buffers in 62 nets, 7 resized
   repair_timing -setup: 3 buffers, 136 resized (102 of them Vt), 19 pin swaps, 1 clone
   repair_timing -hold: 5,417 endpoints, 5,437 hold buffers
   route repair: slow worst setup slack 20.5 ps, hold slack 5.9 ps
   route repair: fast worst setup slack 124.2 ps, hold slack 5.0 ps
   route repair: 5639 cells new, resized or moved       (largest move 19.1 um)

The stage took 1 h 42 min from its start to its database.

Second route
============

``flow/reroute.tcl`` removes the wires of all 112,777 signal nets and routes
the repaired placement from global routing, with the first route's layer
adjustments and arguments. Global routing ended with no overflow and
1,127,543 um of wire. The router converged on its own:

==========  ========  =======
Iteration   Markers   Minutes
==========  ========  =======
0           40,354    24.6
1           6,350     36.3
2           5,247     30.1
3           176       20.1
4           31        9.0
5           11        4.5
6           4         3.6
7           4         2.5
8           0         17.6
==========  ========  =======

2 h 28 min in all, 902,493 um of wire, 1,324,735 vias, peak 47.7 GB of the
machine's 48.3 GB (a 16 GB swap file was present; it is not part of the
repository). No DRT-1231 stop. ``make final`` then ran fill, the final
database, GDS and the final report in 8 minutes, and ``make handoff`` wrote
every view in 7 minutes.

Timing of the second route
==========================

The second route undid the repair. The stage's report on the extracted
route, and the final report:

.. code-block:: text

   reroute: slow worst setup slack -73.6 ps, hold slack -3.9 ps
   reroute: fast worst setup slack 142.5 ps, hold slack -31.2 ps
   stage report: 6_final slow setup wns -73.6 ps tns -1.6 ns hold wns -3.9 ps tns -0.0 ns
   stage report: 6_final fast setup wns 0.0 ps tns 0.0 ns hold wns -31.2 ps tns -13.4 ns
   stage report: 6_final instances 330788 hold_buffers 13223 clock_buffers 4883 fill 176374
   stage report: 6_final setup endpoints failing in u_dbf: 75, worst -73.6 ps

Against r12n (the first route without repair), setup at SS is about the
same and hold at FF is worse (-31.2 ps, TNS -13.4 ns, against -13.5 ps and
-1.92 ns), with 5,437 more hold buffers. The clock nets' total wire is
84,912 um against the first route's 84,771 um, so the tree's routes are not
longer as a whole. The cause of the lost slack is not traced: neither the
worst paths of the second route nor the skew at their flops were read.
What the record shows is that a repair on one route's parasitics does not
carry to a second route of the same placement at this block's density, so
the repair must either keep the routed wires (the earlier attempts, stopped
by DRT-1231) or be followed by a repair that changes no placement.

Hand-off views
==============

``make handoff`` on r13: the LEF check passes (outline 241.758 x 187.92 um,
544 pins, 20 pads on M9, obstructions M1 to M9, keep-out) and the Liberty
check passes (port timing within 1.62 ps of the flat timing at SS, 1.46 ps
at TT and 1.37 ps at FF, 5 ps allowed). The IR maps step of that target
read the earlier sign-off run's drop files (r12n's) and failed on them, as
its table showed, so it is not a figure of r13. The LEF and the three
Liberty models are committed under ``views/`` and named under
``[[rebuilt]]`` in the sign-off configuration.

.. image:: r13_routed.png
   :width: 600

The picture is ``scripts/layout_picture.py`` on r13's final database
written as DEF, with the cells' outlines, Vt layers, M1, V1 and the M8 and
M9 grid hidden.

Sign-off run
============

``make signoff FLOW_DIR=build/r13 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record``
ran on r13 with the pending list of commit 47a308a, in 22 minutes to the
command's verdict:

.. code-block:: text

   SIGNOFF FAIL ilf (not signed off): 25 passed; failed: slack; open: ir, drc, electrical

======================  =========================================================
Check                   r13
======================  =========================================================
slack                   fails only on the pending row of the ``sao_valid`` port
                        budget, which nothing fails under any more; setup
                        -73.6 ps at SS (80 endpoints, TNS -1.61 ns); hold
                        -3.9 ps SS, -18.5 ps TT (449), -31.2 ps FF (999,
                        TNS -13.37 ns), all on the pending list
electrical              134 pins over slew at SS (worst 0.438 ns), 108 at TT,
                        113 at FF; no pin over capacitance
ir                      2.57% VDD, 3.07% VSS at the workload's power
drc                     13 markers of M9.W.5 at the pads, as in r12n
rebuilt                 passes: the four committed views equal the ones built
routing, lvs, clocks    pass
======================  =========================================================

The project's checks after it: the clock tree fails (insertion 514.0 ps
and skew 104.2 ps at SS, SRAM clock pins 326.3 to 420.1 ps), the IR maps
fail (3.21% VDD at (125, 25), 3.83% VSS at (175, 25) and 3.32% at
(75, 25) at 1.25 times), the Vt mix passes (SLVT 13.01% of 118,463
instances), reset simulation passes 6 of 6 and scan shift 8 of 8.
``--record`` wrote r13's figures to ``runs/signoff.csv``. The pending row
of the port budget is removed after this run (the committed flow no longer
misses it); the other rows carry r13's figures beside r12n's. No
``--release`` run was made on r13.
