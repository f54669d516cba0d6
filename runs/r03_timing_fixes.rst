=======================================
r03: placement after the timing fixes
=======================================

.. image:: r03_placed.png
   :width: 600

r02 left 1,539 failing data endpoints in three units. The RTL was changed at
the causes it showed, and the CI flow was run again from a clean checkout of
commit ae54606:

* The ready chain from ``u_stats`` through ``u_sao_window`` into the
  deblocking output register was cut. The output register now refills only
  once it has emptied, so ``win_ready`` no longer reaches the 640-bit loads.
  The slot searches of ``ilf_dbf`` register their slot first, the line and
  record selects are decoded a cycle early, and the luma filter takes three
  stages instead of two.
* The decision keeps the four-lane band sum in carry-save form, registers its
  cost operands a step ahead and rotates its band windows instead of
  selecting them, with no added cycles.

Results
=======

.. code-block:: text

   worst slack max -13.3
   tns max -23.0
   worst slack min -12.1

==========================  ==================  ==================
Figure                      r02                 r03
==========================  ==================  ==================
Cells after synthesis       106,972             100,919
Flip-flops                  22,483              23,097
Core                        238.2 x 183.6 um    236.6 x 183.6 um
Starting utilization        51.8%               51.4%
Placed cell area growth     +5.6%               +3.5%
WNS, SS ``func``            -163.3 ps           -13.3 ps
TNS                         -514.8 ns           -0.023 ns
Failing data endpoints      1,539               1 (plus one output)
Hold before repair          -13.3 ps            -12.1 ps
Vt mix (L, R, SL)           35.9, 51.6, 12.5%   36.3, 48.4, 15.3%
==========================  ==================  ==================

Slack is at SS with placement parasitics, ideal clocks, 5% derates and 25 ps
of uncertainty, before any repair, read with both the flow's constraints and
the ``func`` mode's. The last failing endpoint is
``u_decision/g_engine[0].init_done`` (item mask to the zero-bin test), and the
one failing output is ``sao_valid`` at -9.7 ps, whose reset gating after the
port flop sits behind the buffered reset tree. Both are within the 5% (42 ps)
that placement may leave.

The workload's CTU interval rose from 1,959 to 2,022 cycles with the extra
filter stage and the refill rule, under the 2,400-cycle goal. The whole CI
run (function checks with mutants, the flow through global placement and its
checks, and the early sign-off run) passed on the clean checkout.

Not run here: clock tree, routing, hold repair, the full sign-off run.
