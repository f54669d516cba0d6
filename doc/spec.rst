=======================
ilf block specification
=======================

``ilf`` is the HEVC Main10 in-loop deblocking filter and SAO estimation unit
for one tile column of up to 3,840 luma samples. It accepts reconstructed
10-bit 4:2:0 CTUs with their side information, deblocks them, returns the
deblocked samples, and returns one set of SAO parameters per CTU, chosen from
statistics gathered against the original samples. The chip holds two copies,
one for each tile column. ``ilf`` is one flat ASAP7 level clocked at
1.2 GHz at the SS corner (0.63 V, 100 C), with 14 SRAM macros.

The data path follows the shifted 8x8-block pipeline of *A Combined SAO and
De-blocking Filter Architecture for HEVC Video Decoder* (sections 3 and 4).
Deblocking runs on windows shifted up and left from the 8x8 grid, so that each
window holds both sides of its edges and is final after two passes. The
registers of each finished window feed the SAO classification directly.

Port names, field layouts and register addresses are listed in the interface
description, and this document gives the behaviour behind them. The Python
reference model in ``model/`` implements this document bit for bit, and the
testbench holds the RTL to the model.

Geometry and terms
==================

Coordinates are in luma samples of the tile column unless chroma is named.
``W`` is the tile width (a multiple of 64, at most 3,840) and ``H`` the
picture height (a multiple of 16). Each picture may have its own width and
height, without a reset between them. A CTU has its origin at ``(X, Y)``, is
64 samples wide and ``h`` rows high, where ``h`` is 64 except in the bottom
CTU row, where it is ``H - Y`` (16, 32, 48 or 64). The chroma origin is
``(X/2, Y/2)`` and the chroma CTU is 32 by ``h/2``.

CTUs arrive in raster order within the tile column. CTU ``c'`` is *earlier*
than CTU ``c`` when it comes first in that order.

An *area* is a 16x16 luma region of a CTU with its two 8x8 chroma blocks.
Area ``(a, b)`` has its luma origin at ``(X + 16a, Y + 16b)``, with
``a`` in 0 to 3 and ``b`` in 0 to ``h/16 - 1``.

A *luma window* ``(i, j)`` of a CTU is the 8x8 region from
``(X + 8i - 4, Y + 8j - 4)`` to ``(X + 8i + 3, Y + 8j + 3)``. It holds the
vertical edge ``x = X + 8i`` and the horizontal edge ``y = Y + 8j`` over its
eight rows and columns. A *chroma window* ``(i, j)`` is the 8x8 chroma region
from ``(X/2 + 8i - 2, Y/2 + 8j - 2)`` to ``(X/2 + 8i + 5, Y/2 + 8j + 5)``,
with the chroma edges ``x = X/2 + 8i`` and ``y = Y/2 + 8j``. The *regular*
windows of a CTU are luma ``i`` in 0 to 7, ``j`` in 0 to ``h/8 - 1`` and
chroma ``i`` in 0 to 3, ``j`` in 0 to ``h/16 - 1``. Luma window ``(2a, 2b)``,
``(2a+1, 2b)``, ``(2a, 2b+1)``, ``(2a+1, 2b+1)`` and chroma window ``(a, b)``
belong to area ``(a, b)``.

The *coverage* of a CTU is the union of its regular windows:
luma ``X - 4 <= x < X + 60`` and ``Y - 4 <= y < Y + h - 4``, and chroma
``X/2 - 2 <= x < X/2 + 30`` and ``Y/2 - 2 <= y < Y/2 + h/2 - 2``.

Input order
===========

Within a CTU the areas arrive in raster order. Each area sends its four luma
8x8 blocks in raster order, then the Cb block, then the Cr block. A block is
eight beats of ``rec_data``, one 8-sample row per beat, top row first, with
the leftmost sample in the low bits. An area is 48 beats, and a 64x64 CTU is
768 beats.

Side information arrives on its own port, three beats per luma 8x8 block, in
the order of the luma blocks. The ingress takes a block's side information
before it uses the block's samples, and it never needs more than the side
information of the current area and the next one, so the upstream can send
each block's three beats at any time, at the latest at the edge that takes
the block's last sample beat.

The first block of a CTU carries the CTU position, the edge flags of the tile
and the picture, the CTU height and the SAO merge permissions (field layout in
the interface description). The same fields are zero in the other blocks.

A CTU with ``ctu_row = 0`` and ``ctu_col = 0`` starts a picture. After a core
reset the first CTU must start a picture. A side-information header whose
``ctu_first`` flag disagrees with the block count sets the sticky sequence
error flag, and the block is processed as if the flag were right.

Side information
================

Each luma 8x8 block at ``(bx, by)`` carries:

* its own ``QpY``, intra flag, slice offsets ``slice_beta_offset_div2`` and
  ``slice_tc_offset_div2``, and the picture's Cb and Cr QP offsets
  (``pps_cb_qp_offset``, ``pps_cr_qp_offset``);
* for each of its two left-edge segments (rows 0 to 3 and 4 to 7 of the
  vertical edge ``x = bx``) and its two top-edge segments (columns 0 to 3 and
  4 to 7 of the horizontal edge ``y = by``), an 8-bit segment field;
* ``QpY`` and the intra flag of the block to its left and of the block above.

A segment field says whether the segment may be filtered at all (``filter``,
which the upstream clears at picture, tile and slice edges that are not
filtered, and where the slice that holds the Q side disables deblocking),
whether it is a transform edge and a prediction edge, whether the P and Q
transform blocks have nonzero coefficients, and whether the motion of the two
sides differs by HEVC's rule (different reference pictures or number of
motion vectors, or a vector component that differs by 4 or more in quarter
samples). The upstream evaluates the motion rule because the unit does not
receive motion vectors.

Blocks of the CTU's top block row also carry the vertical-edge segment in the
four rows above them (rows ``by - 4`` to ``by - 1`` of edge ``x = bx``), and
blocks of the left block column carry the horizontal-edge segment in the four
columns to their left (columns ``bx - 4`` to ``bx - 1`` of edge ``y = by``).
Each comes with the QP and intra flags of both its sides and the slice
offsets of its Q side. These segments belong to blocks of earlier CTUs, so the
unit keeps no side information from one CTU to the next. In other blocks the
neighbor fields are ignored.

Boundary strength
-----------------

For a segment with field ``s``, P-side intra flag ``intra_p`` and Q-side
``intra_q``:

==========================================================  ====
Condition, first that holds                                 bS
==========================================================  ====
``filter`` is 0, or neither transform nor prediction edge   0
``intra_p`` or ``intra_q``                                  2
transform edge and (``nonzero_p`` or ``nonzero_q``)         1
``motion``                                                  1
otherwise                                                   0
==========================================================  ====

Which side information serves which segment of a window:

=======================================  ===================================================
Window segment                           Side information
=======================================  ===================================================
vertical edge, window rows 0 to 3        left-edge rows 4 to 7 of block ``(X+8i, Y+8j-8)``,
                                         or for ``j = 0`` the neighbor field of block
                                         ``(X+8i, Y)``
vertical edge, window rows 4 to 7        left-edge rows 0 to 3 of block ``(X+8i, Y+8j)``
horizontal edge, window columns 0 to 3   top-edge columns 4 to 7 of block ``(X+8i-8, Y+8j)``,
                                         or for ``i = 0`` the neighbor field of block
                                         ``(X, Y+8j)``
horizontal edge, window columns 4 to 7   top-edge columns 0 to 3 of block ``(X+8i, Y+8j)``
=======================================  ===================================================

The QP and intra flags of a segment's P and Q sides come from the same blocks
(the block itself and its left or above neighbor fields, or the neighbor
segment's own fields). The slice offsets are those sent with the Q side.

Deblocking
==========

The result is HEVC's deblocking of the tile column, with every edge on the
8x8 luma grid whose bS is not 0. All vertical edges of the picture are
filtered from the reconstructed samples first, then all horizontal edges from
the result. Because a filter reads four samples on each side and changes at
most three, and edges are eight apart, each window gives the same result when
it filters its vertical edge and then its horizontal edge alone. The edges
``x = 0`` and ``x = W`` (tile column edges) and ``y = 0`` and ``y = H`` are
never filtered. PCM and transquant bypass are not used by the encoder and are
not supported.

Luma
----

For a segment with bS greater than 0, ``qPL = (QpQ + QpP + 1) >> 1``,
``Q = clip(0, 51, qPL + 2 * beta_offset_div2)`` gives ``beta' `` and
``Q = clip(0, 53, qPL + 2 * (bS - 1) + 2 * tc_offset_div2)`` gives ``tc' ``
from HEVC's table. For 10-bit samples ``beta = 4 * beta'`` and
``tc = 4 * tc'``. The decisions (``dE``, ``dEp``, ``dEq``) use lines 0 and 3
of the segment, and each line is then filtered strong, weak or not at all, all
by HEVC's equations for ``BitDepth = 10``.

Chroma
------

Chroma edges lie on the 8x8 chroma grid (every 16 luma samples). A chroma
segment is two chroma lines and takes the bS, QPs and offsets of the luma
segment of the same four luma lines, and it is filtered only where bS is 2.
``qPi = ((QpQ + QpP + 1) >> 1) + cQpPicOffset`` with the component's picture
offset gives ``QpC`` from HEVC's 4:2:0 table, ``tc' `` is taken from the
table at ``clip(0, 53, QpC + 2 + 2 * tc_offset_div2)`` and
``tc = 4 * tc'``. The normal chroma filter changes ``p0`` and ``q0``.

Window order and the output
---------------------------

Each regular window is deblocked when its samples are present: its vertical
edge, line by line (eight line operations), then its horizontal edge
(eight more). Samples of a window that lie outside the picture or the tile
read as 0 and are never changed, and a segment that lies outside the picture
or the tile, or on its edge, is not filtered whatever the side information
says. Finished windows leave on ``dbk_data`` at eight beats a window, one
window row a beat, top row first and leftmost sample in the low bits. The
order is:

1. For each area in raster order: luma windows ``(2a, 2b)``, ``(2a+1, 2b)``,
   ``(2a, 2b+1)``, ``(2a+1, 2b+1)``, then Cb window ``(a, b)``, then Cr
   window ``(a, b)``. That is 768 beats for a 64x64 CTU.
2. In the bottom CTU row, after all areas: the bottom windows, luma
   ``(i, h/8)`` for ``i`` in 0 to 7, then Cb ``(i, h/16)`` for ``i`` in 0
   to 3, then Cr likewise (128 beats). Their horizontal edge is the
   picture edge and is not filtered.
3. In the last CTU of a row, after that: the right windows, luma ``(8, j)``
   for ``j`` in 0 to ``h/8 - 1`` (also ``h/8`` in the bottom row), then all
   Cb ``(4, j)``, then all Cr ``(4, j)`` likewise. Their vertical edge is the
   tile edge and is not filtered.

``dbk_last`` marks the last beat of a CTU. Every sample of the picture
leaves exactly once, in the window of the CTU whose coverage holds it or in a
bottom or right window. Samples outside the picture inside a window leave as
0.

SAO statistics
==============

The statistics of a CTU cover its own ``64 x h`` luma and ``32 x h/2`` chroma
samples. Each sample is classified in four edge-offset directions and one
band, against the value of the sample and of its neighbors as the CTU sees
them:

* *final* (deblocked) where the position lies in the coverage of this CTU or
  of an earlier one
* *pre-deblock* (as reconstructed) where the position is in this CTU or an
  earlier one, in the picture, but in no such coverage
* *unavailable* where the position is outside the tile column or the picture,
  or in a later CTU

In every CTU the bottom four rows and the right four columns of luma (two of
each for chroma) are therefore taken before deblocking, and so are the
neighbors above-right in the row above. The right neighbors of the right
column and all neighbors below the bottom row are unavailable.

Edge offset
-----------

======  ===========  =================================================
Class   Direction    Neighbors ``a`` and ``b`` of sample ``(x, y)``
======  ===========  =================================================
0       horizontal   ``(x-1, y)``, ``(x+1, y)``
1       vertical     ``(x, y-1)``, ``(x, y+1)``
2       135 degrees  ``(x-1, y-1)``, ``(x+1, y+1)``
3       45 degrees   ``(x+1, y-1)``, ``(x-1, y+1)``
======  ===========  =================================================

If ``a`` or ``b`` is unavailable the sample is not classified in that class.
Otherwise, with ``sign`` giving -1, 0 or 1,
``e = sign(v - a) + sign(v - b)`` gives category 1 for -2, 2 for -1, 3 for 1,
4 for 2, and none for 0.

Band offset
-----------

The band is ``v >> 5`` (32 bands of 32 values).

Bins
----

Each classified sample adds its difference ``org - v`` (where ``v`` is its
value as above and ``org`` its original) to the sum and 1 to the count of its
bin. There are 4 x 4 edge bins and 32 band bins per component. Per CTU a luma
count is at most 4,096 and a luma sum fits 24 bits signed. Sums and counts are
exact.

SAO decision
============

The decision of a CTU starts when its statistics are closed. It loads the
active settings from the pending copy at that moment (Register ring and
settings), so each CTU is decided under one set of lambdas and enables.

Offsets per class
-----------------

For a bin with count ``N`` and sum ``S``, the offset ``o`` changes the
distortion by ``D(o) = N*o*o - 2*o*S`` and costs
``J(o) = 16*D(o) + L*R(o)``, where ``L`` is the component's lambda register
(unsigned, 4 fraction bits, so ``L/16`` is the lambda) and ``R(o)`` the rate
in bits:

* for an edge offset, ``R(o) = |o| + 1`` for ``|o| <= 30`` and 31 for
  ``|o| = 31`` (truncated unary with a largest value of 31)
* for a band offset, the same plus one sign bit when ``o`` is not 0

If ``N`` is 0 the offset is 0. Otherwise the start is the rounded mean
``o0 = sign(S) * ((2*|S| + N) div (2*N))``, clipped to 0..31 for edge
categories 1 and 2, to -31..0 for categories 3 and 4, and to -31..31 for
bands. HEVC sends no sign for edge offsets, so an edge offset of the wrong
sign cannot be coded. The candidates are offset 0, then ``o0``,
``o0 - s``, ``o0 - 2s`` and so on toward zero (``s`` is the sign of ``o0``),
at most eight nonzero values. The candidate with the lowest ``J`` wins, and
among equal costs the one met first in that order. The bin's cost ``Jb`` is
the winner's ``J``.

Type per component
------------------

The luma cost of each type, with ``LY`` the luma lambda:

==========  ===============================================================
Type        Cost
==========  ===============================================================
off         ``LY * 1``
band        ``min over p of sum(Jb of bands (p+k) mod 32, k = 0..3) + LY*7``
edge ``d``  ``sum(Jb of class d, categories 1..4) + LY*4``
==========  ===============================================================

The band position ``p`` runs 0 to 31 and the lowest wins a tie. Cb and Cr
share their type and edge class, with ``LC`` the chroma lambda:

==========  ===============================================================
Type        Cost
==========  ===============================================================
off         ``LC * 1``
band        ``min over p of sum(Jb of Cb bands (p+k) mod 32, k = 0..3)``,
            plus the same for Cr (each its own ``p``), plus ``LC*12``
edge ``d``  sum of Cb's and Cr's class ``d`` bins + ``LC*4``
==========  ===============================================================

The cheapest type wins, and ties go to the first of off, band, edge 0, 1, 2,
3. A component whose SAO enable is 0 takes type off without a search and
adds nothing to the costs below.

Merge
-----

The new parameters cost ``Jnew = JY + JC + LY*(ml + mu)``, where ``ml`` and
``mu`` are the merge permissions (each 1 or 0). A permission is 0 in the
first CTU column (``ml``) or row (``mu``) whatever the side information says.
A merge candidate, the parameters of the left or the above CTU, costs
``16*Dm + LY*1`` for left and ``16*Dm + LY*(ml + 1)`` for above, where ``Dm``
sums ``D(o)`` of the candidate's offsets over this CTU's bins, for the enabled
components. Left replaces the new parameters if it is allowed and cheaper.
Above then replaces the best so far if it is allowed and cheaper. A merged CTU
sends the candidate's parameters with its merge flag, and a disabled
component's type is sent as off.

The left parameters are those of the previous CTU of the same row, kept in
flip-flops. The above parameters are read from ``u_sao_above`` at the start
of the decision. Each band word is read once per CTU and cleared, so the merge
candidates' band distortion is summed while the bands are read.

All costs are exact integers. A 40-bit signed accumulator holds any of them.

SAO output
----------

One 128-bit word leaves on ``sao_data`` per CTU, in CTU order, after the
decision of that CTU. Its layout is in the interface description.

Original samples
================

The unit reads each original 8-sample word of a CTU exactly once, through
``org_req_addr``. The order of requests is free. The first request of a CTU
comes after its first sample beat has been taken. The slot bit is the parity
of the CTU's count since the last core reset (0 for the first CTU). All
requests of a CTU are issued before any of the CTU two places later. Data for
a request accepted at rising edge ``n`` is sampled at edge ``n + 3``. The
upstream must keep a slot's contents until the unit has issued the last
request of the CTU that uses it.

Memories
========

=========================  =================================================================
Instance                   Contents
=========================  =================================================================
``g_rows_luma[0..4]``      Pre-deblock luma rows ``Y+h-4`` to ``Y+h-1`` of the CTU row
                           above, read together as one 640-bit word. Word ``a`` holds
                           columns ``16a - 4`` to ``16a + 11`` of the four rows.
``g_rows_chroma[0..2]``    Pre-deblock chroma rows (two of each of Cb and Cr), 320 bits a
                           word. Word ``a`` holds chroma columns ``8a - 2`` to ``8a + 5``.
``u_left_cols``            Pre-deblock columns ``X-4`` to ``X-1`` of the CTU to the left.
                           Word ``r`` holds luma row ``r`` (four samples), word ``64 + r``
                           chroma row ``r`` (two Cb, two Cr).
``u_band_stats_0`` to _3   Band bins of lane ``k`` in macro ``k``. Address bit 6 is the
                           CTU parity. Words 0 to 31 hold luma bands, words 32 to 63 hold
                           the Cb band in bits 31:0 and the Cr band in bits 63:32.
``u_sao_above``            Words ``2c`` and ``2c+1`` hold bits 63:0 and 127:64 of the SAO
                           word last sent for CTU column ``c``.
=========================  =================================================================

The row buffers are the generate blocks ``g_rows_luma[k]`` and
``g_rows_chroma[k]`` of ``u_ingress``, and the left-column buffer is
``u_ingress.u_left_cols``. Each holds its macro as ``u_macro`` inside the
wrapper. The floorplan finds them by these names.

A luma band word has the sum in bits 23:0 (two's complement) and the count in
bits 39:24. A chroma band half-word has the sum in bits 19:0 and the count in
bits 31:20. Lane ``k`` takes the samples whose column within the CTU is ``k``
modulo 4, so its share of a CTU is at most a quarter.

Every memory is read only where the model says that its data is available, so
power-up contents never reach an output. Each macro sits behind a wrapper
(``ilf_sram_1rw``, ``ilf_regfile_1r1w``) that gates its clock and enable.

Band word access
----------------

Each lane reads the band word of its sample, adds the difference and count,
and writes the word back one cycle later. When the lane's next sample falls in
the same word, the sum is taken from the register that is being written in
place of the macro output. A read and a write of one address at one edge never
reach a macro, so its collision behaviour is never relied on.

The decision reads the closed half, one address across the four macros per
cycle, with priority over the lanes, and the statistics unit writes zero to
that address in the next cycle while the lanes are held. Lanes never touch the
closed half. After every core reset the unit writes zero to all 128 words of
the four macros (128 cycles, while ``rec_ready`` is low) and marks both halves
clear.

The statistics of a CTU close (the edge bins are copied to a snapshot and
cleared in the same cycle, and the lanes switch half) only when the decision
has released the previous snapshot and cleared the half that the next CTU will
use.

Clocks and resets
=================

``clk`` drives the whole core. ``ring_clk`` drives the ring node and its half
of the settings and status crossings, and is asynchronous to ``clk``.

Each reset enters a two-stage synchronizer of its own domain, which asserts
and releases it on a clock edge. All registers reset synchronously from the
synchronizer output. The clock must run for at least three cycles while its
reset is low. A domain is in reset from the second rising edge at which the
synchronizer has sampled its reset low, and leaves it at the second rising
edge at which it has sampled it high. The edge at which a domain leaves reset
takes no transfer, and the next edge is the first that can.

=====================  ==================================================================
Event                  Behaviour
=====================  ==================================================================
``rst_n`` alone        ``rec_ready``, ``side_ready``, ``org_req_valid``, ``dbk_valid`` and
                       ``sao_valid`` are 0 from the first edge in reset until release.
                       Every CTU in flight is dropped. After release the unit clears the
                       band macros (128 cycles) and fetches a fresh copy of the settings
                       from the ring, then raises ``rec_ready`` and ``side_ready``. The
                       next CTU must start a picture. The ring keeps its registers.
``ring_rst_n`` alone   ``ring_out_valid`` is 0 while the ring is in reset, and the ring
                       accepts nothing. The ring registers return to their defaults.
                       ``CTU_COUNT`` and ``STATUS`` read 0 until the core's next status
                       update. A settings transfer in flight is dropped without a copy,
                       so the core's settings do not change. The core runs on.
=====================  ==================================================================

A transfer that completes after a reset input falls is lost. No port accepts a
transfer while the logic behind it is in reset.

Register ring and settings
==========================

Ring words pass through the node one ``ring_clk`` cycle later. A word's hop
count says how many nodes it must pass before the one that executes it.

================  =========================================================
Hop count         Node action
================  =========================================================
0                 execute (write the register, or return its value in the
                  data field), and forward with hop count 127
1 to 126          forward with the hop count less one
127               forward unchanged (already executed)
================  =========================================================

Settings cross to the core by a four-phase handshake. The ring node keeps a
*staged* copy, which writes update, and a *held* copy, which the core reads.
When a write to a settings register has arrived since the held copy was
last loaded, or the core asks for a fresh copy, and the request and the
synchronized acknowledge are both low, the node loads the held copy and
raises the request at the same ring edge. A write
of a value equal to the held one is sent too, because after a ring reset the
staged copy holds the reset values while the core keeps its own. The node
keeps the held copy unchanged while the request is high. The core
synchronizes the request, copies the held words into its *pending* copy
within three cycles of the synchronized rising edge, and raises the
acknowledge. The node lowers the
request when it sees the acknowledge, and the core lowers the acknowledge when
it sees the request low. The pending copy becomes active when the next
decision starts. A ring reset lowers the request without a copy.

Each transfer carries all three settings registers, but writes that arrive
during a transfer go in the next one. A decision that starts between two
transfers therefore sees the first of them only, so a CTU can be decided
under part of a group of writes. Software that needs a group to apply
together must write it while no decision can start.

After a core reset the core raises its fresh-copy request, which the ring
synchronizes, and keeps ``rec_ready`` low until the copy has arrived. If the
ring is held in reset the core waits.

Status returns the same way, from the core's held status words to the ring's
status registers. The core's held status words are not reset by a core reset,
so a ring copy that is under way at a core reset reads them whole. After a
reset the core reloads them and raises a new request only when the band clear
has ended and its synchronized acknowledge is low. The core sends an update
whenever the CTU count or the error flag has changed and no transfer is in
flight.

Every crossing is bounded by ``set_max_delay`` of one core period with
``set_false_path -hold``.

Modes
=====

In ``func`` both clocks run at their periods and ``scan_en`` is 0. In
``shift`` both clock ports run at 10 ns in phase, ``scan_en`` is 1 and both
resets are held inactive. Every flip-flop is a scan flip-flop in one of eight
chains whose lengths differ by at most one, with ``scan_in`` and ``scan_out``
on the south edge. Chain 0 starts with the ``ring_clk`` flip-flops and passes
to the ``clk`` flip-flops through a lockup latch, and the other chains hold
``clk`` flip-flops only. Clock gates pass the clock while ``scan_en`` is 1.
Until the chains are stitched, ``scan_out`` is driven low.

Throughput
==========

Per area the luma filter makes 64 line operations (four windows of sixteen)
and the chroma filter 32. The luma filter has a latency of three cycles, and
the horizontal pass of a window waits for the last line of its vertical pass,
so a luma window holds the filter about 19 cycles and an area about 76 to 80.
The four statistics lanes need 96 cycles per area (384 samples), so the lanes
set the pace at about 1,536 cycles for a 64x64 CTU, plus the closing
handshake and the stalls for the decision's band reads. The decision takes about
``1152 / DECISION_LANES + 300`` cycles and overlaps the next CTU's
statistics. The goal is one CTU every 2,400 cycles sustained, measured by the
workload run (2,022 cycles at one decision lane).

Units
=====

======================================  ==============================================================
Module (instance)                       Function
======================================  ==============================================================
``ilf``                                 top: reset synchronizers, port gating, unit wiring
``ilf_ingress`` (u_ingress)             accepts beats, stages areas, reads and writes the row and
                                        left-column buffers, forms windows
``ilf_bs`` (u_bs)                       bS, beta and tc of a segment
``ilf_dbf`` (u_dbf)                     window registers, vertical then horizontal pass
``ilf_luma_filter``                     one luma line per cycle, decision and strong, weak or off
``ilf_chroma_filter``                   one chroma line per cycle
``ilf_dbk_out`` (u_dbk_out)             deblocked beats in window order
``ilf_sao_window`` (u_sao_window)       holds windows, forms classification blocks and the 3x3
                                        neighborhoods, feeds four lanes
``ilf_org_fetch`` (u_org_fetch)         requests each original word once, 8-entry return buffer
``ilf_stats`` (u_stats)                 four lanes: edge classes, band select, bins
``ilf_eo_class``                        edge category of one sample in one direction
``ilf_eo_bank``                         edge bins in flip-flops, snapshot
``ilf_band_stats``                      band read-modify-write of one lane and its macro
``ilf_decision`` (u_decision)           offset search, type choice, merge checks
``ilf_sao_out`` (u_sao_out)             SAO word register and port
``ilf_ring_node`` (u_ring_node)         ring protocol, registers, ring side of the crossings
``ilf_config_sync`` (u_config_sync)     core side of the settings and status crossings
``ilf_sram_1rw``, ``ilf_regfile_1r1w``  macro wrappers: chip enable as clock gate, no access in shift
``ilf_clock_gate``                      integrated clock gate, test enable on ``scan_en``
``ilf_sync``, ``ilf_reset_sync``        two-stage synchronizers
======================================  ==============================================================

Every unit takes the core clock ``clk`` and the synchronized active-high
``reset`` of its domain. A unit that drives a handshake port gates the port
flip-flop's output with ``reset``.

Window stream
-------------

The ingress and deblocking units pass every window that the statistics need
to ``ilf_sao_window``:

===================  ====  ===========================================================
Signal               Bits  Meaning
===================  ====  ===========================================================
``win_valid``        1     a window is offered
``win_ready``        1     taken at this edge
``win_component``    2     0 luma, 1 Cb, 2 Cr
``win_column``       4     window index ``i`` (0 to 8 luma, 0 to 4 chroma)
``win_row``          4     window index ``j`` (0 to ``h/8`` luma, 0 to ``h/16`` chroma)
``win_data``         640   64 samples, row ``r`` and column ``c`` in bits
                           ``10(8r+c)+9:10(8r+c)``, 0 outside the picture and tile
``win_ctu``          32    the CTU's header fields 44:25 of side beat 0 in bits 19:0
===================  ====  ===========================================================

A regular window carries its final samples. A window with ``i = 8`` (luma) or
``4`` (chroma), or ``j = h/8`` (luma) or ``h/16`` (chroma), is *virtual* and
carries the samples before deblocking, with those of later CTUs as 0. The
order is that of the areas. After area ``(a, b)`` come its regular windows
(luma four, Cb, Cr). When ``a = 3`` the virtual windows luma ``(8, 2b)``,
``(8, 2b+1)``, Cb ``(4, b)``, Cr ``(4, b)`` follow. After each area of the
last area row the virtual windows luma ``(2a, h/8)``, ``(2a+1, h/8)``,
Cb ``(a, h/16)``, Cr ``(a, h/16)`` follow, and after the last area's own
virtual windows the corner luma ``(8, h/8)``, Cb ``(4, h/16)``,
Cr ``(4, h/16)``. Every sample that the statistics of a CTU read, final or
before deblocking, is in one of these windows.

Lanes
-----

``ilf_sao_window`` feeds four samples per cycle to ``ilf_stats``, all of one
component and one row, at CTU-relative columns ``4m`` to ``4m+3``. Lane ``k``
takes column ``4m + k``.

===================  =======  =========================================================
Signal               Bits     Meaning
===================  =======  =========================================================
``lane_valid``       1        four samples offered
``lane_ready``       1        taken at this edge
``lane_component``   2        0 luma, 1 Cb, 2 Cr
``lane_sample``      4 x 10   value ``v`` of lane ``k`` in bits ``10k+9:10k``
``lane_original``    4 x 10   original sample
``lane_neighbors``   4 x 80   neighbor ``n`` of lane ``k`` in bits ``80k+10n+9:80k+10n``,
                              ``n`` = 0 to 7 for class 0 ``a``, ``b``, class 1 ``a``, ``b``,
                              class 2 ``a``, ``b``, class 3 ``a``, ``b``
``lane_available``   4 x 4    bit ``4k+d``: both neighbors of class ``d`` are available
``lane_last``        1        last group of the CTU
``lane_ctu``         32       as ``win_ctu``
===================  =======  =========================================================

Statistics to decision
----------------------

=====================  ========  ====================================================
Signal                 Bits      Meaning
=====================  ========  ====================================================
``snap_valid``         1         a closed CTU waits for its decision
``snap_release``       1         pulse when the decision is done with the snapshot and
                                 has read (and so cleared) all 64 band words
``snap_ctu``           32        the closed CTU's header fields, as ``win_ctu``
``eo_count``           48 x 13   bin ``n = 16*component + 4*class + category - 1``
``eo_sum``             48 x 24   signed, same order
``band_read``          1         read band word ``band_address`` of the closed half
``band_address``       6         0 to 31 luma, 32 to 63 chroma
``band_data``          4 x 64    the word of macro ``k`` in bits ``64k+63:64k``
``band_data_valid``    1         ``band_data`` holds the word read two cycles earlier
=====================  ========  ====================================================

A band read holds all lanes for that cycle, and the statistics unit writes
zero to the word in the next cycle.

Decision to output and settings
-------------------------------

The decision offers each word to ``ilf_sao_out`` by ``param_valid``,
``param_data`` (128) and ``param_ready``, and starts the next CTU only after
the word is taken. ``ilf_config_sync`` gives the pending settings
(``lambda_luma``, ``lambda_chroma``, ``sao_enable``), which the decision
copies when it starts a CTU, and ``settings_valid``, which rises when the
first copy after a core reset has arrived. The ingress holds ``rec_ready``
and ``side_ready`` low until ``settings_valid`` is 1 and the statistics unit
reports ``clear_done``.

Floorplan
=========

The outline is sized from the scan netlist at the floorplan. Its
standard-cell area (no taps, fill, tree or repair cells) is 52% of the core
area less the macros and the keep-out, and the width is 1.3 times the
height. The core sits 2.16 um inside the die, the least step that keeps the
edge rails inside the die and the macro pins on M4 tracks. At the trial netlist of
107,500 instances (16,024 um2 of scan netlist) the core is 237.9 x 183.6 um
and the die 242.2 x 187.9 um.

==========================  ==================================================================
Item                        Placement
==========================  ==================================================================
Row-buffer macros           One row along the north edge, flush north and west, in four facing
                            pairs (MY west, R0 east, pins inward) around 8 um channels. Luma
                            (``g_rows_luma``) to the west, chroma (``g_rows_chroma``, the
                            256x64 last) to the east, above the ingress and the deblocking
                            windows.
Keep-out                    20 x 24 um at the die's north-east corner, east of the macro row,
                            with a placement blockage, routing blockages on M1 to M7 and
                            its rows cut.
``u_sao_above``             Flush east, directly below the keep-out, beside the decision and
                            the egress.
``u_left_cols``             R0, 24 um in from the west edge and 8 um below the macro row, by
                            the ingress.
Band statistics regfiles    Two facing pairs against the south edge, each centred between two
                            bumps of the south row, clear of the pads, in the two neighboring
                            gaps whose mean lies nearest 60% of the core width. Each pair's
                            read-modify-write logic lies between its pins.
Pins                        ``clk``, ``rst_n``, ``rec_*``, ``side_*`` and ``org_*`` on the
                            west edge, ``dbk_*`` and ``sao_*`` on the east, and ``ring_*``
                            and ``scan_*`` on the south, west of the band row. Pins are on
                            M4 and M5.
Layers                      Signals on M1 to M7, supply on M8 and M9.
==========================  ==================================================================

Macros are placed R0 or MY only, flush with the core edge where they touch
it, on the M4 track grid, by a script that finds them by name.

Power grid
==========

VDD and VSS bumps alternate on a 50 um grid from (25, 25) um, which is VDD.
A bump at ``(25 + 50i, 25 + 50j)`` is VDD where ``i + j`` is even. A bump
counts only where its whole 16 x 16 um pad lies in the die, which gives 20
pads (10 of each net) on the trial die. Each pad is M9 of its own net,
centred on the bump, and is the net's block pin. Because M9 is at most 2 um
wide, the pad is drawn as the net's straps through it and 2 um slots 1 um
apart, and each slot is joined to every M8 strap of its net that runs under
it. The supply pin keeps the whole footprint, which the bump covers, and the
net's M9 is opened 1 um across the pad's centre, so that sign-off, which
feeds each bump at its centre on the shape found there, feeds it on the pin
rather than on one 2 um strap.

========  ===================================================================================
Layer     Shapes
========  ===================================================================================
M9        Vertical VDD and VSS pairs, 2 um wide and 1 um apart, at most 7 um from pair to
          pair, with a pair in every macro channel. A strap stops 1 um short of the other net's
          pads. A pair that would lose a strap to a pad by less than 1.5 um is moved clear of it.
M8        Horizontal straps 0.12 um wide between each pair of rails, which tie the pieces of
          each net's M9 together under the pads. They run over the macros too.
M3 to M7  No straps. Via stacks only: one at each rail under an M9 strap, those on the macro
          supply pins, and those of the rows under a pad.
M1, M2    Row rails, reached from M9 through two-cut stacks. Rows under a pad, which lose the
          other net's strap, get stacks every 3.5 um that end on M8 and join the net's M8 strap.
Macros    M4 pins, each joined to the nearest M8 strap of its net by columns of single-cut
          stacks 0.192 um apart, centred on the pin, with 4 columns a pin on the 256x128 macros
          and 12 on the others. VSS columns stand 0.096 um from VDD's. Where the strap does not
          cover the pin, V7 stands on the strap and an M7 patch of at most 0.35 um joins the two.
========  ===================================================================================

Where a pad cuts the other net's strap in a channel that ends at the core's
edge, and no pad of that net lies beyond, the channel's rows are cut from the
pad to the edge.

The drop limit is 3% of 0.7 V at 1.25 times the power of the workload run,
with each 256-word macro at 3.0 mW and each 128-word macro at 1.5 mW, so 2.4%
at the workload's own power. The budget is 1.2% across M9 and M8 from the
pad, 0.6% in stacks and rails, 0.3% into macros and 0.3% margin.

Clock tree and timing budget
============================

``clk`` enters on the west edge and drives one tree through the integrated
clock gates. The SRAM clock pins hang on the register tree rather than on a
tree of their own. Insertion delay is at most 300 ps and skew at most 30 ps at
SS. ``ring_clk`` has a small tree of its own near the south pins.

At SS with 5% derates and 25 ps of setup uncertainty, a path has about 620 ps
of logic after a flip-flop. An SRAM read is about 240 ps and its setup 55 ps,
which leaves about 480 ps after the macro. SRAM timing rests on the macros'
typical views with a 10% derate, so every SRAM path figure is an estimate.
The base Vt is LVT, and SLVT stays at or below 25% of instances.

RTL freeze
==========

The RTL was frozen at commit 7143c95. It has changed once since, at commit
df58054, to mend a functional fault: the ingress holds eight reconstructed
beats, so that a CTU's first block is taken while its header is still to
come. Run r20 took that RTL from synthesis to the final database and GDS
with the committed flow, and through the sign-off command in both modes
(run record r20). Every miss of it stands in ``signoff/pending`` with its
figure. None of them is a functional failure. The bench passes on the RTL
and on the synthesized and the final netlist, the final netlist is proved
equal to the synthesized one, and the comparison with the RTL passes. Two
flip-flops of ``u_sao_window`` without a reset, whose input is the
constant 1, are tied high by synthesis and are listed as retimed. From the
freeze on, the RTL changes only to mend a functional fault, and each such
change is followed by a full run from synthesis.

At the freeze the die is 241.76 x 187.92 um and the core 237.44 x 183.60 um,
with a starting utilization of 51.6%. The die stays fixed from the freeze
on, so r20's netlist fills 52.8%. The 20 bump pads of the power grid
section lie on that die.
