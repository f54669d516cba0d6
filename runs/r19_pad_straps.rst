=================================================
r19: strap pieces above the north pads kept whole
=================================================

r19 is the whole flow from synthesis on the RTL of commit df58054 (as r18)
and the flow of commit 88a5501. It lays out the grid mend of that commit:

* Above the north row of bump pads, each strap of the other net that the
  pad cuts leaves a piece between the pad's 1 um clearance and the strap's
  end, 1.4 to 1.8 um long. The grid script dropped pieces under 2 um but
  kept the rail stacks on them. Their V8 plates, 2 um wide and 80 nm tall,
  then stood alone on M9, 55 nm apart (M9.S.5: 80 nm beside an edge of 80
  to 120 nm). The project's short-gap check found nine such pairs in the
  grid database of the flow of commit 2dd37bd, among them (169.519,
  184.208), (177.459, 184.208) and (220.469, 184.477) um.
* From commit 88a5501 a piece of 0.5 um or more is kept and holds its
  stacks, and a shorter piece is cut together with its stacks.

Nothing else changed, and r19 repeats r18 at every stage: the same
floorplan (52.8% of 30,904.8 um2), the same stage reports after the tree
and at global routing, the same router markers and the same route ECO:

.. code-block:: text

   stage report: 4_cts fast setup wns 0.0 ps tns 0.0 ns hold wns -3.7 ps tns -0.0 ns
   stage report: 4_cts instances 115868 hold_buffers 3070 clock_buffers 5061 fill 6121
   stage report: 5_1_grt fast setup wns 0.0 ps tns 0.0 ns hold wns -0.2 ps tns -0.0 ns
   stage report: 5_1_grt instances 116928 hold_buffers 3640 clock_buffers 5061 fill 6121
   route ECO: before slow worst setup slack -32.4 ps, hold slack -0.1 ps
   route ECO: after hold slow worst setup slack 6.4 ps, hold slack 3.6 ps
   route ECO: after hold fast worst setup slack 187.2 ps, hold slack -15.8 ps
   route ECO: 2334 cells swapped to another threshold voltage, no other change

==========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Iteration   0         1         2         3         4         5         6         7         8
==========  ========  ========  ========  ========  ========  ========  ========  ========  ========
Markers     39,849    5,904     4,796     221       40        6         1         1         0
Minutes     30.2      44.1      35.0      21.7      8.3       7.1       1.3       0.0       0.8
==========  ========  ========  ========  ========  ========  ========  ========  ========  ========

The router took 2 h 28 min at 14 threads, with a peak of 45.1 GB. The flow
took about 227 minutes from synthesis, at 7 threads and 14 for the router
and the route ECO; the project's continuous-integration run shared the
machine for 22 minutes of the placement and global routing.

.. image:: r19_north_pad.png
   :width: 500

M9 and V8 of r19's GDS around the VDD pad at (175, 175) um
(``scripts/layout_picture.py`` with ``show=90/0,85/0`` and ``window=160,160,190,187.92``).
The pad's slots and the VDD straps run through it; the VSS strap pieces
above the pad, from 184.0 um to the straps' ends, stay with their stacks.
The slot through the pad's centre is opened for 1 um.

Sign-off
========

``make signoff FLOW_DIR=build/flow SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
ends in ``SIGNOFF FAIL``: 24 checks pass, ``ir``, ``drc``, ``slack`` and
``electrical`` are open on the pending list, and ``rebuilt`` failed because
``build/handoff`` held no LEF yet when the check ran (``make handoff`` began
after it). Every
figure equals r18's, and ``runs/signoff.csv`` did not change:

===========  ============================================================================
Check        r19
===========  ============================================================================
slack        setup +6.4 ps at SS; hold -1.0 ps TT (1 endpoint) and -15.8 ps FF (64
             endpoints, 0.21 ns in all), func and shift alike
electrical   26 / 16 / 21 pins over slew at SS / TT / FF, worst u_ingress/_14581_/Y
             0.359 ns; capacitance passes
ir           VDD passes; VSS 2.80% at (132.3, 25.92)
drc          13 markers of M9.W.5 at the pads, in the 95 of 475 windows of the default
             draw; no other rule beyond a stock block's
routing      pass
lvs          pass
power        125.9 mW at TT
===========  ============================================================================

``signoff run signoff/ilf.toml -D flow=build/flow --only drc --seed 58``
(the draw whose windows hold the first of the places above) finds the same
13 markers of M9.W.5 and no M9.S.5. The draws of seeds 7 and 21 (95
windows each) found only M9.W.5 at the pads, 16 and 13 markers.

Short gaps
==========

``scripts/check_short_gaps.py`` on r19's GDS, drawn metal only (M8 80/0,
M9 90/0, whole die):

.. code-block:: text

   ok    M8.S.1 under 40 nm: 0 edge pairs (74666 shapes read)
   ok    M8.S.2 under 43 nm: 0 edge pairs (74666 shapes read)
   ok    M8.S.4 under 60 nm: 0 edge pairs (74666 shapes read)
   ok    M8.S.5 under 80 nm: 0 edge pairs (74666 shapes read)
   FAIL  M9.S.1 under 40 nm: 1 edge pairs (33605 shapes read): (24.202, 174.507) 15 nm
   ok    M9.S.2 under 43 nm: 0 edge pairs (33605 shapes read)
   ok    M9.S.4 under 60 nm: 0 edge pairs (33605 shapes read)
   FAIL  M9.S.5 under 80 nm: 2 edge pairs (33605 shapes read): (225.750, 124.532) 65 nm; (24.202, 174.507) 15 nm
   short gaps: FAIL (2 rules fail)

The places above the north pads are clean. Two gaps remain, at the centres
of the pads at (25, 175) and (225, 125). There the grid opens the slot that
crosses the pad's centre for 1 um, and the slot's via on the rail next to
the opening stayed: its plate stops short of the centre, so the opening
step did not take it. The plate stands 15 nm and 65 nm from the cut end of
its slot. The sign-off's deck reads the pin's datatype as metal too, and
the 16 um pin square covers both places, so it does not show them.

From commit e62b9b6 the opening also takes a via on a cut wire that
reaches into it (8 vias in all). That commit's loop overwrote the pad's
corners, so each pad's pin became one slot; commit 2ec790e mends that.
``make ci-flow`` on the grid and placement of the flow of commit 2ec790e
passes the floorplan check (20 of 20 pads), the scan-chain check and the
short-gap check (74,658 M8 and 33,597 M9 shapes, no gap). r19's layout does
not have that mend: its grid predates it, and a new layout needs the whole
flow again (about 230 minutes).

Hand-off
========

The steps of ``make handoff`` ran on r19's final database (7 threads),
without its prerequisite ``final``. The LEF and the SS, TT and FF models
equal the committed views byte for byte, the LEF check and the Liberty
check (within 5 ps) pass, and ``signoff run --only rebuilt`` passes (4 of 4).

The project's checks in ``make signoff``: clock tree 486.1 ps insertion and
86.6 ps skew at SS (fail, as r18); IR maps at 1.25 times VDD 2.44% (pass)
and VSS 3.50% at bump (175, 25) and 3.23% at (75, 25) (fail, as r18); Vt
mix (SLVT 13.96% of 110,793 instances), reset simulation (6 of 6) and scan
shift (8 of 8 chains) pass; the short-gap check fails as above. The
floorplan check read a placement database that a later start of the flow
had overwritten: ``make handoff``, started first, re-ran the grid and
placement after the grid script changed (commit e62b9b6). It failed there
on that grid's pins (4 of 20 pads), and its verdict is not r19's. The
check passed on r18's placement, whose stage figures r19 repeats, and on
the placement of the flow of commit 2ec790e.

What failed or went unchecked
=============================

* Hold at TT and FF, slew, the VSS drop, the pads' M9.W.5 markers and the
  clock tree's insertion and skew miss as in r18.
* The two pad-centre gaps of the short-gap check are in r19's layout; the
  mend of commit 2ec790e has been seen only on its grid and placed
  databases.
* The project's floorplan check has no verdict on r19's own placement
  database, which was overwritten before the check read it.
* The sign-off's deck ran on 95 of the die's 475 windows in each of its four
  draws (the default and seeds 58, 7 and 21); the short-gap check covers
  only the M8 and M9 spacing rules over the whole die.
* No ``--release`` run was made on r19.
