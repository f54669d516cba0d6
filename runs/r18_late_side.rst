===================================================
r18: eight-entry ingress buffer, laid out from RTL
===================================================

r18 is the whole flow from synthesis on the RTL of commit df58054, whose
ingress holds eight reconstructed beats instead of two. With two entries, an
upstream that sends a CTU's header beat after the second sample beat of the
CTU's first block hung the unit (bench runs ``lateside`` and ``sameedge``).
The run also picks up the committed flow changes since r15: far-sink clock
buffers beside their leaves, SRAM clock feeds within 60 ps of their target
and the local scan order by clock gate (run records r16 and r17).

A first start of the flow sized the die from the new netlist at 52%, which
gave 243.70 x 190.08 um, over the 45,432 um2 of the outline. It was stopped
in placement. From commit fef5380 the floorplan takes the outline fixed at
the RTL freeze, and r18 ran on that:

.. code-block:: text

   floorplan: 23393 flops, scan netlist 16315.7 um2, macros 12299.2 um2
   floorplan: core 237.438 x 183.600 um, aspect 1.293, utilization 52.8% of 30904.8 um2

Every stage ran at 7 threads and the router and route ECO at 14, on one
machine with nothing large beside the router.

Clock tree and global routing
=============================

.. code-block:: text

   stage report: 4_cts slow setup wns 0.0 ps tns 0.0 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 4_cts fast setup wns 0.0 ps tns 0.0 ns hold wns -3.7 ps tns -0.0 ns
   stage report: 4_cts instances 115868 hold_buffers 3070 clock_buffers 5061 fill 6121
   stage report: 5_1_grt slow setup wns 0.0 ps tns 0.0 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 5_1_grt fast setup wns 0.0 ps tns 0.0 ns hold wns -0.2 ps tns -0.0 ns
   stage report: 5_1_grt instances 116928 hold_buffers 3640 clock_buffers 5061 fill 6121

=====================================  ============  ============  ============
Figure                                 r15           r17b          r18
=====================================  ============  ============  ============
Setup at SS at global route            -38.1 ps      -10.9 ps      +19.2 ps
Hold at FF at global route             -25.5 ps      -4.1 ps       -0.2 ps
Hold buffers at global route           9,286         4,307         3,640
Instances at global route              120,680       115,433       116,928
Global route: extra iterations         5             6             5
Global route: usage, overflow          31.40%, 0     31.90%, 0     31.24%, 0
=====================================  ============  ============  ============

The worst setup endpoint at global route is ``u_dbf/luma_window[440]``
(+19.2 ps), and the stage reports show ``wns 0.0`` because no endpoint
fails. No setup endpoint failed and hold missed by 0.2 ps, so the database
went on to detailed routing as it stood.

Detailed route
==============

``make final`` went on from global routing into the router at 14 threads.
It converged on its own in nine iterations, in 2 h 28 min, with a peak of
45.6 GB:

==========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Iteration   0         1         2         3         4         5         6         7         8
==========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Markers     39,849    5,904     4,796     221       40        6         1         1         0
Minutes     30.8      44.2      35.0      21.5      7.8       7.2       1.3       0.0       0.7
r15         41,152    6,193     5,445     225       35        4         4         0
==========  ========  ========  ========  ========  ========  ========  ========  ========  ========

The markers follow r15's. r15 took 5 h 45 min on the earlier machine of
this project, so the shorter route is the machine's.

.. image:: r18_routed.png
   :width: 600

r18's detailed route (``scripts/layout_picture.py`` on the router's
database written as DEF, with M1, V1, the M8 and M9 grid, cell outlines
and Vt layers hidden).

Route ECO
=========

The route ECO (``flow/route_eco.tcl``, 14 threads) extracts the routed
database with OpenRCX and swaps threshold voltages only:

.. code-block:: text

   route ECO: before slow worst setup slack -32.4 ps, hold slack -0.1 ps
   route ECO: before fast worst setup slack 187.2 ps, hold slack -17.0 ps
   route ECO: setup pass 1, 126 endpoints under 20 ps, 386 cells swapped faster
   route ECO: setup pass 2, 4 endpoints under 20 ps, 15 cells swapped faster
   route ECO: setup pass 3, 0 endpoints under 20 ps, 0 cells swapped faster
   route ECO: after setup slow worst setup slack 20.8 ps, hold slack -0.1 ps
   route ECO: hold pass 1, 1762 endpoints under 2 ps, 1902 cells swapped slower
   route ECO: hold pass 2, 204 endpoints under 2 ps, 103 cells swapped slower
   route ECO: hold pass 3, 147 endpoints under 2 ps, 0 cells swapped slower
   route ECO: after hold slow worst setup slack 6.4 ps, hold slack 3.6 ps
   route ECO: after hold fast worst setup slack 187.2 ps, hold slack -15.8 ps
   route ECO: 2334 cells swapped to another threshold voltage, no other change

The extracted route reads 51.6 ps of setup worse at SS than the global
route's estimate (+19.2 ps), a little more than r15's 36.6 ps. The final
stage report agrees with the ECO:

.. code-block:: text

   stage report: 6_final slow setup wns 0.0 ps tns 0.0 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 6_final fast setup wns 0.0 ps tns 0.0 ns hold wns -15.8 ps tns -0.2 ns
   stage report: 6_final instances 331972 hold_buffers 3640 clock_buffers 5061 fill 185301

``make final`` took 222 minutes from synthesis, of which the router took
149 and the global route with its repair 26.

Sign-off and hand-off
=====================

``make signoff FLOW_DIR=build/flow SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
took 33 minutes and ends in ``SIGNOFF FAIL``: 24 checks pass, ``slack`` and
``rebuilt`` fail, and ``ir``, ``drc`` and ``electrical`` are open on the
pending list. ``rebuilt`` failed because the committed views were still
r15's. ``make handoff`` (7 threads, beside the sign-off run) wrote the views
from r18's final database; with them in ``views/``, ``signoff run --only
rebuilt`` passes (4 of 4).

===========  ============================================================================
Check        r18 (r15 for comparison)
===========  ============================================================================
slack        setup passes, +6.4 ps at SS (r15 -26.2 ps, 2 endpoints); hold -1.0 ps TT,
             1 endpoint, and -15.8 ps FF, 64 endpoints, 0.21 ns in all (r15 -1.2 ps, 1,
             and -18.0 ps, 185); SS hold +2.8 ps; func and shift alike
electrical   26 / 16 / 21 pins over slew at SS / TT / FF, worst u_ingress/_14581_/Y
             0.359 ns (r15 24 / 9 / 30, worst 0.406 ns); capacitance passes (r15 3 pins)
ir           VDD 1.95%, passes (r15 1.96%); VSS 2.80% at (132.3, 25.92) (r15 2.76%)
drc          13 markers of M9.W.5 at the pads (r15 13)
routing      pass, no router marker
lvs          pass
clocks       pass; clock slew 40.0 ps, port skew 26.4 ps
power        125.9 mW at TT (r15 124.5 mW)
===========  ============================================================================

.. code-block:: text

   fail hold/func/FF: -0.015781 ns (at least 0), u_dbf/luma_in_line[45]$_DFF_P_/QN to
        u_sao_window/window_column[3]$_DFF_P_/SI; 64 of 48820 endpoints miss, by 0.2082 ns in all
   fail slew/func/SS: 26 pins over; worst u_ingress/_14581_/Y 0.3591 ns (at most 0.32)
   fail drop/VSS: 2.7977 % (at most 2.4), 19.6 mV at clkbuf_5_17_0_clk_regs (132.3, 25.92)

Of the 64 hold endpoints at FF (read from the sign-off's timing table), 37
end in ``u_sao_window``, whose flip-flops are the latest of the tree, 23 in
``u_dbf`` (21 of them ``luma_window``), 3 in ``u_stats`` and 1 in
``u_ingress``. 48 are data paths, nearly all launched in ``u_dbf``, and 16
are scan paths. The route ECO had left 147 endpoints under its 2 ps guard at
FF with no cell left to swap.

The project's checks in ``make signoff``: clock tree 486.1 ps insertion and
86.6 ps skew at SS (fail; flip-flops 399.6 to 486.1 ps, SRAM clock pins
357.2 to 410.3 ps); IR maps at 1.25 times VDD 2.44% at (125, 25) (pass) and
VSS 3.50% at bump (175, 25) and 3.23% at (75, 25) (fail); floorplan (52.8%
utilization), Vt mix (SLVT 13.96% of 110,793 instances), reset simulation
(6 of 6) and scan shift (8 of 8 chains of 2,924 or 2,925 flip-flops) pass.
The hand-off's LEF check passes, with the keep-out open on M1 to M7 and the
implant layers and 90 grid shapes on M8 and M9 over it under obstructions,
and the Liberty check passes within 5 ps at SS, TT and FF.

.. image:: r18_ir_vss.png
   :width: 60%

VSS drop at 1.25 times the workload's power (``make handoff``); the
magenta nodes are over 3%.

What failed or went unchecked
=============================

* Hold at TT and FF, slew, the VSS drop, the pads' M9.W.5 markers and the
  clock tree's insertion and skew miss, as in r15. Setup and capacitance,
  which missed in r15, pass.
* The 64 hold endpoints at FF were counted by unit only, and the slew pins
  were not read.
* The extracted route's loss of 51.6 ps of setup against the global
  route's estimate is not traced.
* No ``--release`` run was made on r18.
* The sign-off ran beside ``make handoff``, so its 33 minutes are not a
  figure for an idle machine.
