======================================================
r20: pad centres opened without slot vias beside them
======================================================

r20 is the whole flow from synthesis on the RTL of commit df58054 (as r18
and r19) and the flow at commit 36bb9fd, whose grid is that of commit
2ec790e. It lays out the grid mend of commits e62b9b6 and 2ec790e:

* The grid opens the slot that crosses each pad's centre for 1 um, so that
  the pin alone stands for the bump's landing there. In r19 the opening
  removed only the vias that crossed the centre. A slot via on the rail next
  to the opening stayed, since its plate stops short of the centre, and its
  plate stood 15 nm (M9.S.1) and 65 nm (M9.S.5) from the cut end of its
  slot at the pads at (25, 175) and (225, 125). The project's short-gap
  check found both in r19's GDS; the sign-off's deck did not, since it reads
  the 16 um pin square as metal over both places.
* From commit e62b9b6 the opening also removes a via on a cut wire that
  reaches into it (8 vias in all). Commit 2ec790e mends that step's loop,
  which had overwritten the pad's corners and drawn each pad's pin as one
  slot.

The grid's other cuts leave no such plate: a strap piece that a pad of the
other net leaves is kept with its stacks from 0.5 um long and cut with
them below that (commit 88a5501), and the placement step removes only M9
pieces that hold no via.

Nothing else changed. The grid and placement databases equal byte for byte
those that ``make ci-flow`` built from commit 2ec790e, and from the clock
tree on every stage report, the router's markers and the route ECO equal
r19's:

.. code-block:: text

   stage report: 4_cts fast setup wns 0.0 ps tns 0.0 ns hold wns -3.7 ps tns -0.0 ns
   stage report: 4_cts instances 115868 hold_buffers 3070 clock_buffers 5061 fill 6121
   stage report: 5_1_grt fast setup wns 0.0 ps tns 0.0 ns hold wns -0.2 ps tns -0.0 ns
   stage report: 5_1_grt instances 116928 hold_buffers 3640 clock_buffers 5061 fill 6121
   route ECO: before slow worst setup slack -32.4 ps, hold slack -0.1 ps
   route ECO: after hold slow worst setup slack 6.4 ps, hold slack 3.6 ps
   route ECO: after hold fast worst setup slack 187.2 ps, hold slack -15.8 ps
   route ECO: 2334 cells swapped to another threshold voltage, no other change
   stage report: 6_final fast setup wns 0.0 ps tns 0.0 ns hold wns -15.8 ps tns -0.2 ns
   stage report: 6_final instances 331972 hold_buffers 3640 clock_buffers 5061 fill 185301

==========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Iteration   0         1         2         3         4         5         6         7         8
==========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Markers     39,849    5,904     4,796     221       40        6         1         1         0
Minutes     25.2      37.1      29.5      18.3      7.0       6.1       1.1       0.0       0.5
==========  ========  ========  ========  ========  ========  ========  ========  ========  ========

The router stage took 2 h 10 min at 14 threads, with a peak of 47.7 GB in
its log (the router's own report: 46.6 GB). The flow took 194 minutes
from synthesis to GDS, at 7 threads and 14 for the router and the route ECO,
with nothing large beside the router.

.. image:: r20_routed.png
   :width: 500

Routed layout of r20 (``scripts/layout_picture.py`` on the final database,
cell and signal layers, the grid's M8 and M9 hidden).

.. image:: r20_pad_centre.png
   :width: 400

M9 and V8 of r20's GDS around the VSS pad at (25, 175) um
(``show=90/0,85/0``, ``window=19,169,31,181``). The slot through the pad's
centre is opened for 1 um, and no slot via stands beside either cut end.

Sign-off
========

``make signoff FLOW_DIR=build/flow SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``
ran after the steps of ``make handoff`` had written ``build/handoff``. The
command ends in ``SIGNOFF OPEN`` (not signed off): 25 checks pass, among
them ``rebuilt`` (4 of 4 views equal to the committed ones), and ``ir``,
``drc``, ``slack`` and ``electrical`` are open on the pending list.
``runs/signoff.csv`` was written with the same 15 figures as before and did
not change.

===========  ============================================================================
Check        r20
===========  ============================================================================
slack        setup +6.4 ps at SS; hold +2.8 ps at SS, -1.0 ps at TT (1 endpoint) and
             -15.8 ps at FF (64 endpoints, 0.21 ns in all), func and shift alike,
             worst u_dbf/luma_in_line[45] to u_sao_window/window_column[3]/SI
electrical   26 / 16 / 21 pins over slew at SS / TT / FF, worst u_ingress/_14581_/Y
             0.359 ns; capacitance passes
ir           VDD 1.95% (13.7 mV) passes; VSS 2.80% (19.6 mV) at
             clkbuf_5_17_0_clk_regs (132.3, 25.92), against 2.4%
drc          13 markers of M9.W.5 at the pads, in the 95 of 475 windows of the default
             draw; no other judged rule
routing      pass (0 violations, 0 shorts, 0 opens)
lvs          pass
clocks       pass: clock slew 40.0 ps at TT, port-register skew 26.4 ps at SS (41.7
             allowed)
power        125.9 mW at TT
function     bench 12 of 12 runs; 99.8% lines, 99.5% branches; mutants 30 of 30 and
             18 of 20 caught (survivors 90 and 102)
===========  ============================================================================

The project's checks in the same target:

==================  ========================================================================
Check               r20
==================  ========================================================================
clock tree          FAIL: insertion 486.1 ps and skew 86.6 ps at SS (flip-flops 399.6 to
                    486.1 ps, SRAM clock pins 357.2 to 410.3 ps)
floorplan           pass on r20's own placement: 20 of 20 pads, their own M9 at least
                    58.5% of each pad, utilization 52.8%
Vt mix              pass: SLVT 13.96% of 110,793 instances
short gaps          pass: no gap in M8 (74,658 shapes) or M9 (33,597 shapes)
IR maps             FAIL at 1.25 times: VSS 3.50% at bump (175, 25) and 3.23% at (75, 25);
                    VDD 2.44% at worst, at (125, 25)
reset simulation    pass, 6 of 6
scan shift          pass, 8 of 8 chains (2,924 or 2,925 flip-flops, one lockup latch)
==================  ========================================================================

``make ci-flow`` on r20's build folder (its placed database, no stage
rerun) passes too: the constraint checks in both modes, the floorplan
check, the scan-chain check (8 chains of 2,924 or 2,925 flip-flops, 129
``ring_clk`` flip-flops ahead of the latch) and the short-gap check.

``scripts/check_short_gaps.py`` on r20's GDS (M8 80/0, M9 90/0, whole die):

.. code-block:: text

   ok    M8.S.1 under 40 nm: 0 edge pairs (74658 shapes read)
   ok    M8.S.2 under 43 nm: 0 edge pairs (74658 shapes read)
   ok    M8.S.4 under 60 nm: 0 edge pairs (74658 shapes read)
   ok    M8.S.5 under 80 nm: 0 edge pairs (74658 shapes read)
   ok    M9.S.1 under 40 nm: 0 edge pairs (33597 shapes read)
   ok    M9.S.2 under 43 nm: 0 edge pairs (33597 shapes read)
   ok    M9.S.4 under 60 nm: 0 edge pairs (33597 shapes read)
   ok    M9.S.5 under 80 nm: 0 edge pairs (33597 shapes read)
   short gaps: pass (0 rules fail)

The drop at the workload's power and at 1.25 times equals r19's to the
reported digit, and so do the bump currents: the bump lands on the pin, and
the 8 vias removed next to the pads' centres carried no current that the
solver sees.

Hand-off
========

The steps of ``make handoff`` ran on r20's final database at 7 threads,
before the sign-off, and its IR maps after it. The LEF and the SS, TT and FF
models equal the committed views byte for byte; the LEF check and the
Liberty check (within 5 ps) pass. The clock arrivals (SS: flip-flops 390.8
to 477.4 ps, mean 432.3 ps; SRAM clock pins 348.5 to 401.5 ps) and the
models' early clock-to-output optimism (up to 132.5 ps at SS, ``sao_valid``)
equal r19's. The IR-map step fails on the two VSS bumps above, as the
pending list states.

What failed or went unchecked
=============================

* Hold at TT and FF, slew, the VSS drop, the pads' M9.W.5 markers and the
  clock tree's insertion and skew miss, each on the pending list.
* The sign-off's deck ran on 95 of the die's 475 windows, in the default
  draw only; the short-gap check covers only the M8 and M9 spacing rules
  over the whole die.
* No ``--release`` run was made on r20.
