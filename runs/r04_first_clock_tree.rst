==============================================
r04: first clock tree and global routing runs
==============================================

The placed design of the back-end snapshot (RTL of commit 16ae2a3, before
the timing fixes of r03, and the flow of commit cdcdf8a) went through resizing, detailed placement
and the clock tree with the SRAM clock pins on the register tree, then the
post-tree SDC read and repair. The run stopped in the last detailed
placement:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2684 sinks.
   [INFO CTS-0010]  Clock net "u_stats/u_eo_bank/snapshot_clock" has 1600 sinks.
   0* ... -278.476 ... u_dbf/u_luma_window_clock_gate/u_icg/ENA
   final ... -85.329   -7538.4 ... u_ring_node/status_count\[9\]$_SDFFE_PP0P_/SI
   [INFO RSZ-0046] Found 8410 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9465 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

Once the clocks propagate, the worst setup path ends at a clock gate's enable,
which the tree's insertion delay shortens by a whole gate branch. Setup
repair brought the worst slack from -278 to -85 ps and stopped. Most hold
violations are on scan inputs, where a chain ordered by placement joins two
flip-flops with no logic between them. The 9,465 hold buffers (2.3% of area)
could not all be legalized below the macro row. An earlier trial with a
10 ps hold margin needed about 16,000.

A second run, with the legalizer given the room it asked for, completed the
stage. The stage report at both corners:

.. code-block:: text

   stage report: 4_cts slow setup wns -85.3 ps tns -28.9 ns hold wns 0.0 ps tns 0.0 ns
   stage report: 4_cts fast setup wns 0.0 ps tns 0.0 ns hold wns -2.1 ps tns -0.0 ns

Next: clock-gate enables early enough for the gated branches (or the gates
placed by their sinks), hold repair on the shift paths with the chains' own
clock skew in view, and room for the hold cells where the scan wiring is
densest.

Global routing
==============

The first global route repaired timing and then failed in legalization
(``Error: global_route.tcl, 121 DPL-0036``). The second completed with no
overflow on any layer and no antenna violation:

.. code-block:: text

   M2              554893        276401           49.81%             0 /  0 /  0
   M3             1050265        452072           43.04%             0 /  0 /  0
   Total          5372805       1474510           27.44%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1068672 um
   [INFO ANT-0002] Found 0 net violations.

Its timing report did not run (an argument error in the stage report
script), so no post-route slack is recorded here. Not reached at the time of
this record: detailed routing, GDS, the full sign-off run.
