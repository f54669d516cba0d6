===============
ilf integration
===============

The chip holds two ``ilf`` blocks, one for each 3,840-wide tile column. No
samples, side information or statistics pass between them, because the
encoder filters nothing across tile columns. The two blocks meet only on the
register ring, and they share the chip's clocks, resets and scan control.
Each block is a hard macro with its own power grid, which lands on the chip's
bumps.

Measured figures are marked with the run that made them. Run r20 is the
current layout (run record r20): its route converged in the committed flow,
and its final database has had a whole sign-off run and ``make handoff``.
The behaviour behind the ports is given in the block specification, and the
field layouts in the interface description.

Outline
=======

Coordinates are in um from the south-west corner of the die.

=================  ===============================================================
Item               Value
=================  ===============================================================
Die                241.76 x 187.92 um, fixed at the RTL freeze
Core               237.44 x 183.60 um, 2.16 um inside the die on every side
Monitor keep-out   (221.76, 163.92) to (241.76, 187.92), 20 x 24 um at the
                   north-east corner
Signal layers      M1 to M7
Supply layers      M8 and M9, bump pads on M9
Pin layers         M4 on the west and east edges, M5 on the south edge
=================  ===============================================================

Pins
----

The flow places each pin within the range of its side. Exact positions vary
between runs and must be taken from the delivered layout. The north edge has
no pins.

=====  =====  ==================  ==================================  ===================
Side   Layer  Range               Ports                               Position (r20)
=====  =====  ==================  ==================================  ===================
West   M4     y 2.00 to 99.76     ``org_*``                           y 2.4 to 35.1
West   M4                         ``side_*``                          y 20.0 to 99.6
West   M4                         ``rec_*``                           y 48.2 to 74.4
West   M4                         ``clk``, ``rst_n``                  y 99.66 and 99.76
East   M4     y 2.00 to 140.32    ``dbk_*``                           y 101.5 to 117.7
East   M4                         ``sao_*``                           y 127.9 to 140.3
South  M5     x 2.00 to 117.86    ``scan_in``, ``scan_out``,          x 2.0 to 15.8
                                  ``scan_en``
South  M5                         ``ring_*``, ``ring_clk``,           x 77.7 to 84.1
                                  ``ring_rst_n``
=====  =====  ==================  ==================================  ===================

The west range ends below the north macro row, the east range below
``u_sao_above`` and the south range west of the band statistics row.

Keep-out and routing over the block
-----------------------------------

The monitor keep-out holds no cells and no shapes on M1 to M7, and its rows
are cut. Because it touches the north and east edges of the die, the chip can
reach whatever it places there on M1 to M7 from outside the block. The
block's M8 and M9 grid passes over the keep-out.

The abstract is L-shaped below the grid. Its obstructions on M1 to M7 and on
the implant layers cover the outline less the keep-out, and those on M8 and
M9 cover the whole outline.

The chip must not route over the rest of the block. M1 to M7 carry the
block's signals and M8 and M9 carry its grid over the whole die, which leaves
the bumps as the only connections from above.

Power
=====

The block has one supply, VDD at a nominal 0.7 V and VSS. The bumps are the
only feed points, and every bump pad is a block pin of its net. The chip must
place a bump of the right net over every pad.

The bumps lie on a 50 um grid from (25, 25) um. A bump at
``(25 + 50i, 25 + 50j)`` is VDD where ``i + j`` is even. A bump counts only
where its whole 16 x 16 um pad lies in the die, which gives 10 pads of each
net. The table gives the net of each bump and its static current at the
workload power (r20).

==========  ==============  ==============  ==============  ==============  ==============
y \\ x      25              75              125             175             225
==========  ==============  ==============  ==============  ==============  ==============
175         VSS 17.9 mA     VDD 20.2 mA     VSS 22.1 mA     VDD 10.7 mA     VSS 8.2 mA
125         VDD 27.5 mA     VSS 23.0 mA     VDD 24.3 mA     VSS 10.9 mA     VDD 8.3 mA
75          VSS 23.6 mA     VDD 19.5 mA     VSS 17.6 mA     VDD 11.1 mA     VSS 5.1 mA
25          VDD 14.2 mA     VSS 27.9 mA     VDD 36.9 mA     VSS 23.5 mA     VDD 7.2 mA
==========  ==============  ==============  ==============  ==============  ==============

Each current is the current that crosses the edge of the bump's 16 um pad
on M9 in the sign-off drop analysis. ``make handoff`` writes the same table
at 1.25 times the workload power (``ir_maps/bumps_VDD.txt`` and
``bumps_VSS.txt``), with the worst drop in each bump's area.

================================  ==============================================================
Figure                            Value
================================  ==============================================================
Power at the workload activity    125.9 mW at TT (r20), of which 33.0 mW is the macros' estimate
Supply current at that power      179.8 mA on each net (r20)
Static drop at that power         1.95% on VDD (13.7 mV) and 2.80% on VSS (19.6 mV) (r20)
Static drop at 1.25 times         2.44% on VDD (17.1 mV) and 3.50% on VSS (24.5 mV) (r20)
================================  ==============================================================

The macros' share counts each of the eight 256-word macros at 3.0 mW and
each of the six 128-word macros at 1.5 mW.

The block's drop is measured from its bumps down to the cells and macros.
Its sign-off limit is 2.4% of 0.7 V at the workload power. The requirements
allow 3% at 1.25 times that power, which is the same limit because static
drop scales with current. The block uses the whole of this figure below its
bumps, and the block specification (Power grid) divides it among the layers.
Run r20 is within the limit on VDD and over it on VSS, where the drop
gathers in the south row between the band statistics macros, below the VDD
bump at (125, 25); the miss is on the pending list.
The chip's own drop from its supply down to the bumps is not part of the
block's limit and must be budgeted on top of it.

Clocks
======

===============================  ================================  ================================
Item                             ``clk``                           ``ring_clk``
===============================  ================================  ================================
Pin                              west edge                         south edge
Period in ``func``               833.33 ps (1.2 GHz)               5 ns (200 MHz), asynchronous to
                                                                   ``clk``
Period in ``shift``              10 ns                             10 ns, in phase with ``clk``
Uncertainty, setup and hold      25 ps and 8 ps                    150 ps and 8 ps
Insertion delay at SS            390.8 to 477.4 ps at the          65.4 to 68.8 ps (r20)
                                 flip-flops, 348.5 to 401.5 ps at
                                 the SRAM clock pins (r20)
Insertion delay at TT            294.8 to 368.6 ps and 270.5 to    49.0 to 52.4 ps (r20)
                                 310.7 ps (r20)
Insertion delay at FF            240.3 to 305.6 ps and 225.6 to    39.8 to 43.4 ps (r20)
                                 258.5 ps (r20)
Latency to use at the ports      432.3 ps SS, 329.0 ps TT,         67.1 ps SS, 50.6 ps TT,
                                 269.6 ps FF (r20)                 41.6 ps FF (r20)
===============================  ================================  ================================

The insertion delay target at SS is at most 300 ps, with at most 30 ps of
skew. Run r20 misses both, and the misses are on the pending list. The
figures are the clock arrivals at every register's clock pin on the routed
parasitics from the ``clk`` port with no driver, one corner loaded at a
time, midway between early and late so that the derates cancel, as
``make handoff`` writes them. The project's clock-tree check times the same
tree behind the board driver of the constraints and reads 399.6 to 486.1 ps
(86.6 ps of skew) at SS (r20).

Every port budget counts from the mean clock arrival at the block's
registers, so the latency to use at the ports is that mean at each corner.
At SS it lies within the flip-flop range above.

Port budgets
============

An input budget is the latest time after the clock edge at which the input
may settle at the port. An output budget is the time that the chip's path
needs after the port before the next edge. The table gives the budgets in
``func``, and every minimum is 0 ps. In both modes every input is assumed to
be driven by a ``BUFx2_ASAP7_75t_R`` and every output to drive 5 fF.

=======================================  ========  ======  ======  ====================================
Ports                                    Clock     In      Out     Neighbor
=======================================  ========  ======  ======  ====================================
``rec_*``, ``side_*``                    clk       330 ps  330 ps  reconstruction stage, abutting west
``org_req_ready``, ``org_rsp_data``      clk       450 ps          source buffer, far, west
``org_req_valid``, ``org_req_addr``      clk               420 ps  source buffer, far, west
``dbk_*``                                clk       375 ps  375 ps  picture buffer, east
``sao_*``                                clk       450 ps  450 ps  entropy coder, far, east
``ring_*``                               ring_clk  2.0 ns  2.0 ns  ring master or the other block
``scan_in``, ``scan_out``                clk       330 ps  330 ps  tester, idle in ``func``
=======================================  ========  ======  ======  ====================================

Chain 0 starts in the ring clock's flip-flops by construction of the
stitch, so ``scan_in[0]`` is timed against ``ring_clk``. In ``shift`` every
port has 2.0 ns against its clock. ``rst_n`` and ``ring_rst_n`` are
asynchronous and ``scan_en`` is constant in both modes, so none of the three
has a budget.

Every input is registered at the port, and every output comes from a
register with a buffer, so the budgets hold for any wiring within them.

The neighbors must follow the protocol of the interface description. The
reconstruction stage sends each CTU's beats in the order of the block
specification, and the side information of a block at the latest at the edge
that takes the block's last sample beat. The data for an original-sample
request accepted at edge ``n`` must be stable at edge ``n + 3``. The source
buffer keeps two CTU slots and must not reuse a slot until the block has
requested the last word of the CTU in it. Deblocked beats come in window
order, so the picture buffer needs the window geometry of the specification
to place them. The entropy coder receives one word per CTU.

Resets and start-up
===================

Each reset enters a two-stage synchronizer of its own clock, which asserts
and releases it on a clock edge. The clock must therefore run for at least
three cycles while its reset is low.

================  ==================================================================
Reset alone       Effect
================  ==================================================================
``rst_n``         ``rec_ready``, ``side_ready``, ``org_req_valid``, ``dbk_valid`` and
                  ``sao_valid`` go to 0 and every CTU in flight is dropped. After
                  release the block clears its band memories (128 cycles), fetches
                  the settings from the ring and raises ``rec_ready`` and
                  ``side_ready``. The next CTU must start a picture. The ring keeps
                  its registers.
``ring_rst_n``    ``ring_out_valid`` goes to 0, the node accepts and forwards nothing,
                  and the ring registers return to their defaults. A settings
                  transfer in flight is dropped, so the core keeps its settings and
                  runs on.
================  ==================================================================

A transfer that completes after a reset input falls is lost. Because a node
in reset forwards nothing, a ring reset of the first block also cuts the
second block off the ring.

Start-up runs as follows:

1. Run both clocks. Hold ``rst_n`` and ``ring_rst_n`` low for at least three
   cycles of their own clocks.
2. Release ``ring_rst_n``, then write the settings through the ring. Writes
   may come before or after the core reset ends.
3. Release ``rst_n``. The block starts as given in the table above, and
   waits while the ring is still in reset.
4. Send a picture from its first CTU.

Register ring
=============

The two blocks are daisy-chained on the chip's ring. The ring master drives
``ring_in`` of the first block, whose ``ring_out`` drives ``ring_in`` of the
second, and ``ring_out`` of the second carries the ring on toward the
master. Every node passes a word on one ``ring_clk`` cycle later, and there
is no back-pressure.

===============  ==============================================================
Hop count sent   Word reaches
===============  ==============================================================
0                the first block, which executes it and forwards it with hop
                 count 127
1                the second block, after the first has forwarded it with hop
                 count 0
===============  ==============================================================

A read returns its value in the data field of the same word, which reaches
the master with hop count 127. The register map is in the interface
description.

Settings reach the core by a four-phase handshake (block specification,
Register ring and settings). The settings that the core has received become
active when the next SAO decision starts, so every CTU is decided under one
set. Writes that arrive during a transfer are staged and sent in the next
one, and none is lost when settings are written back to back. A decision that
starts between two transfers can see part of a group of writes. A group that
must apply together must therefore be written while no decision can start.

Scan
====

In ``shift`` both clocks run at 10 ns in phase, ``scan_en`` is 1 and both
resets are held inactive. Clock gates pass the clock while ``scan_en`` is 1,
and the macros are not accessed. ``scan_en`` must settle before the first
shift edge and be held for the whole shift, because its own paths are not
timed.

Each block has eight chains, from ``scan_in[k]`` to ``scan_out[k]``, on the
south edge.

=====================  =====================================================
Item                   Value
=====================  =====================================================
Scan flip-flops        23,393 (r20)
Chain lengths          2,924 or 2,925 (r20)
Lockup latches         one, ``scan_lockup_0_0`` in chain 0
Inverted chains        0, the others true (r20)
=====================  =====================================================

Chain 0 starts in the ring clock's flip-flops and passes to the core
clock's through the lockup latch, a ``DLLx1`` clocked by ``ring_clk``. The
latch is transparent while ``ring_clk`` is low, so the first ``clk``
flip-flop behind it takes the value that the ring flip-flop held before the
same edge. This works only with both clocks in phase. The sense and the
length of each chain come from the stitch and must be read from the scan
chain report of the delivered run.

Hand-off views
==============

``make handoff`` writes the views for the chip from the final database into
``build/handoff/`` and checks the abstract and the timing models against the
routed block.

===========================  ==========================================================
View                         Contents
===========================  ==========================================================
``ilf.gds``                  the routed layout
``ilf.lef``                  outline, pins with their sides and layers, the 20 M9 pads
                             as supply pins, M8 and M9 blocked over the whole outline,
                             and M1 to M7 and the implant layers blocked over the
                             outline less the keep-out
``ilf_func_SS.lib``, TT, FF  timing models of ``func``, each corner written in a
                             separate session
``ilf.v``, ``ilf_pg.v``      the netlist without and with supply pins
``ilf_SS.spef``, TT, FF      parasitics. The kit's extraction rules hold one corner, so
                             the three files are identical.
``ilf_func.sdc``,            each mode's constraints as read on the routed block, with
``ilf_shift.sdc``            port delays against the mean clock arrival at SS
``clock_arrivals_SS.txt``,   each clock's arrivals at the flip-flops and the SRAM clock
TT, FF                       pins, with their mean, in the session of that corner's model
``ir_maps/``                 drop maps of VDD and VSS at 1.25 times the workload power,
                             with the current and worst drop of each bump
===========================  ==========================================================

The models are written without the board driver and without derates, and
the chip applies its own. A model has one clock-to-output arc for each
output, the late one, which also serves early timing. Hold at a receiver of a
block output is therefore up to 132.5 ps (SS, r20) optimistic in the model
and must be taken from flat timing of the block at the chip. The models leave
out the resets' one-period bound, because a model cannot carry
``-ignore_clock_latency``, and the chip must bound the resets itself.
``shift`` has constraints but no timing model.

Estimates
=========

The SRAM macros have typical models only. Their timing is used at every
corner with a 10% derate, and their power is the estimate given above.
These figures rest on them and are therefore estimates:

* every timing figure of a path that starts or ends at a macro, at every
  corner
* the power at the workload, through the macros' share of it
* the supply current, the current of each bump and the static drop, which
  all follow from that power

The port budgets do not rest on them, because every port is registered at
the block edge.
