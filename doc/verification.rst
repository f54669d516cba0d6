============
Verification
============

The testbench ``ilf_tb`` (tb/) drives the block through its ports only and
compares every output with the reference model (model/). The model writes
each case into ``tests/cases/NAME/`` as text files that ``$readmemh`` reads.
The testbench and the model are written from the block specification, by
authors other than those of the RTL.

Case files
==========

All files hold one hexadecimal word per line, lowest index first.

============  ======  ==========================================================
File          Width   Contents
============  ======  ==========================================================
``meta.hex``  32      scalars, indexed as below
``rec.hex``   80      every ``rec_data`` beat of the case, in order
``side.hex``  64      every ``side_data`` beat, in order
``org.hex``   80      original words. CTU ``k``, counted from the start of the
                      case, starts at ``768k``, with luma word (row, column) at
                      ``8*row + column`` and chroma component ``c`` (1 or 2) at
                      ``512 + 128*(c-1) + 4*row + column``.
``dbk.hex``   84      every expected ``dbk`` beat, data in bits 79:0 and
                      ``dbk_last`` in bit 80
``sao.hex``   128     expected SAO word of CTU ``k`` under settings set ``s`` at
                      index ``S*k + s``
============  ======  ==========================================================

The scalars of ``meta.hex`` are:

=====  ==========================================================
Index  Meaning
=====  ==========================================================
0      number of CTUs ``K``
1      number of ``rec`` beats
2      number of ``side`` beats
3      number of expected ``dbk`` beats
4      number of settings sets ``S`` (1 or more)
5      tile width in CTUs
6      number of CTU rows
7      height of the bottom CTU row in luma rows
8+3s   ``LAMBDA_LUMA`` of set ``s``
9+3s   ``LAMBDA_CHROMA`` of set ``s``
10+3s  ``SAO_ENABLE`` of set ``s``
=====  ==========================================================

Set 0 is written through the ring before traffic starts. Where ``S`` is more
than 1, the bench writes the later sets during traffic. Every CTU must then
match one set, and the set index must not decrease from one CTU to the next.
A case is always one whole picture, which lets the bench restart it from the
first beat after a core reset.

Runs
====

=================================  ==========================================================
Run (plusargs)                     Checks
=================================  ==========================================================
``+test=workload``                 all-intra 256x192 picture, inputs never stalled, outputs
                                   always ready. Prints ``FIGURE ctu_interval_cycles`` and
                                   ``FIGURE decision_cycles``.
``+test=inter``                    inter picture with QP and bS changing across CTU
                                   boundaries on the second CTU row
``+test=stalls +seed=1``, ``=2``   random gaps on every valid and ready, including
                                   ``org_req_ready``
``+test=edges``                    tile edges and a bottom row of 64x32 CTUs, then the
                                   ``neighbors`` case after a core reset
``+test=reset``                    ``rst_n`` alone in mid-traffic at several phases, an
                                   access in the first cycle after release, then the whole
                                   picture again
``+test=ringreset``                ``ring_rst_n`` alone in mid-traffic, after which SAO words
                                   match the model under unchanged settings. Then
                                   ``ring_rst_n`` is held low across a core reset until 400
                                   cycles after the core's release. ``rec_ready`` and
                                   ``side_ready`` must stay low until the ring is released,
                                   and the picture must complete under set 0, written again
                                   after the release.
``+test=settings``                 settings written back to back during traffic
``+test=wrongsign``                edge categories whose means have the wrong sign
``+test=merge``                    merge candidates decided on band statistics
``+test=lateside``                 late side information. Each luma block's three side
                                   beats are offered only after its sample beat 6 is taken,
                                   and beat 7 only after its third side beat is taken.
``+test=sameedge``                 as ``lateside``, but beat 7 is offered while the third
                                   side beat waits with ``side_ready`` at 1, so both are
                                   taken at one edge. The run fails if no block does so.
=================================  ==========================================================

The stalls, reset, ringreset and lateside runs use the ``inter`` case, whose
settings set 0 differs from the ring's reset values. The sameedge run uses the
``edges`` picture alone. The other runs use the case of their own name.

``ctu_interval_cycles`` is the mean interval between SAO words after the
first, taken as the offer time of the last SAO word less that of the second,
over the number of words between them. ``decision_cycles`` is the longest
time from the data of a CTU's last original request to its SAO word offered,
which bounds the decision from above.

The ``neighbors`` case is a 128x80 picture, so its bottom CTU row is 16 rows
high. All three planes are flat at 560, which has bit 7 clear, and no segment
is filtered. Samples are planted where only a wrong neighbor puts them in an
edge category, and their originals lie far from their values, so that a
wrong neighbor changes the SAO word:

* Luma column 2 of every row ``8j + 2`` holds 700. In every window row after
  the first, the first row of each classification block but the leftmost
  (row ``8j - 5``, column ``8m + 2``) has an original 12 above its value. The
  SAO window must take each block's above row from that block's own part of
  its line store.
* The last row of the CTU row above holds 660 just left of the columns that
  the right virtual windows of the first area row carry (luma columns
  ``X + 44`` to ``X + 56``, chroma ``X/2 + 22`` to ``X/2 + 24``). The right
  columns of the CTU's top row have originals far above their values (luma
  ``X + 60`` to ``X + 63`` by 60, Cb and Cr ``X/2 + 30`` and ``X/2 + 31`` by
  20). The right virtual windows must carry the row above from the row
  buffers, not the rows of the window before them.

Every run is bounded by a watchdog. All runs together take under 40 seconds.

Unit benches
============

The benches in tests/units/ each drive one unit or a few against the same
model. The deblocking bench (``make -C tests/units/dbf run``) has a ``flush``
target that ends every CTU row in a tile-right flush, in tile columns one
and two CTUs wide. The side stream leads as far as ``side_ready`` allows,
and ``dbk`` and the window outputs are held for up to 3,000 cycles at the
tile edge. An always-on probe fails the run if a due flush finds its CTU
context invalid, if the context is released before its flush starts, or if
a valid context's header changes. Across the 12 runs every flush started in
the cycle it became due, and the release came 17 or more cycles later. A
copy of the RTL that released the context when its last slot was pushed,
rather than done, failed all 12.

Checks after layout
===================

``make signoff`` runs these scripts after the sign-off command. Each exits
with 1 on a miss and with 2 when it cannot run.

==================================  =================================================  ==================================================
Script                              Checks                                             Seen to fail on
==================================  =================================================  ==================================================
``scripts/scan_shift_sim.py``       a pattern through every chain of the netlist in    a chain cut in the netlist
                                    shift mode, with the cells' own models
``scripts/reset_sim.py``            four-state Icarus run from an unknown state: no    the core synchronizer's input tied high, which
                                    control output unknown from the fourth cycle of    left 5 of the 6 outputs unknown throughout
                                    reset on, through 600 cycles after release
``scripts/check_clock_tree.tcl``    ``clk`` insertion at most 300 ps and skew at       the first clock tree (r05)
                                    most 30 ps at SS, over the flip-flops; the SRAM
                                    pins' planned early arrival is reported beside it
``scripts/check_vt_mix.py``         SLVT at most 25% of the instances, fill, tap and   the same netlist with every RVT cell made SLVT
                                    decap cells left out
``scripts/ir_maps.py``              drop maps of VDD and VSS at 1.25 times the         see the run records
                                    workload's power, and the worst drop near each
                                    pad, against 3% of 0.7 V
==================================  =================================================  ==================================================

``scripts/check_floorplan.py``, which also runs in CI, holds the starting
utilization and the floorplan targets. Its supply checks follow the block
specification (Power grid). No supply strap may lie on M3 to M7, and each
pad must be its net's 16 um pin on M9 with at least 45% of its area in the
net's own M9 slots and straps (at least 47% in run r08). The strap check
failed on the placed database of r07 and listed its M5 straps over the
macros. The pad check failed on a copy with four slots removed from the VDD
pad at (125, 25) um, whose own M9 fell to 16%.

``scripts/check_scan_chains.py`` also runs in CI. It follows every chain of
the placed database back from ``scan_out[k]`` to ``scan_in[k]`` through
buffers, the flip-flops' ``SI`` pins and the lockup latch, and holds the
chains to the block specification (Modes). There must be eight chains whose
lengths differ by at most one, and every flip-flop must be a scan flip-flop
in exactly one of them. The ``SE`` pins of the scan flip-flops and clock
gates must be on ``scan_en``. The design must contain exactly one latch. It
must lie in chain 0 and be clocked by ``ring_clk``, with all of the chain's
``ring_clk`` flip-flops before it and only ``clk`` flip-flops after it. The
chain report of the stitching step must agree with the wiring on each
chain's length, first and last flip-flop and lockup latch. On run r20's
placed database the check passed with chains of 2,924 and 2,925 flip-flops
and 129 ``ring_clk`` flip-flops ahead of the latch. It failed on three
copies of a placed database of the same netlist: one with the ``SI`` pin of a flip-flop in
chain 3 left open, which left 1,462 flip-flops in no chain, one with a
flip-flop moved from chain 1 to chain 2 (lengths 2,923 to 2,925), and one
with the latch clocked by ``clk``.

``scripts/check_short_gaps.py`` holds M8 and M9 to the spacing rules that
depend on the length of an edge (S.1, S.2, S.4 and S.5). The flow's DRC deck
measures those only between edges that face each other, and the sign-off
command runs the deck on a sample of the die's windows. A gap at the corner of
a short edge, or one outside the sample, is therefore not seen there. The
check measures every gap in every direction over the whole die, on drawn
metal only: block pins are left out, so a pad's 16 um pin square does not
cover a gap in the pad's own metal. It runs on the placed database in CI and
on the GDS in ``make signoff``, and its cases in tests/cases/short_gaps run
in ``make test``; the deck finds nothing in the corner case. On run r20's
placed database and GDS it finds no gap (74,658 M8 and 33,597 M9 shapes).
It failed on the grid database of the flow of commit 2dd37bd (nine pairs of
M9 stack plates 55 nm apart above the north row of pads, M9.S.5) and on run
r19's GDS (two slot-via plates 15 and 65 nm from the cut end of their slot
at pad centres, M9.S.1 and M9.S.5).

The hand-off views and the documents have checks of their own.

==================================  =================================================  ==================================================
Script                              Checks                                             Seen to fail on
==================================  =================================================  ==================================================
``scripts/check_lef.py``            the abstract's size, pins (names, directions,      a LEF with one pin deleted, one with an output
                                    layers and sides), the 20 M9 pads, M8 and M9       made an input and a pad moved to M8, the
                                    blocked over the outline and over the grid's       abstract that blocked every layer over the
                                    shapes in the keep-out, M1 to M7 blocked over      keep-out, one with an M3 obstruction over the
                                    the outline less the keep-out, and no M1 to M7     keep-out, one with M8 cut like the signal
                                    or implant shape in the keep-out, against the      layers, and one with an M5 rectangle removed
                                    final database
``scripts/check_liberty.py``        each model's setup and hold on every input and     a model with one input's setup raised by 10 ps
                                    clock-to-output on every output against flat
                                    timing of the routed block, within 5 ps
``scripts/check_docs.py``           every document in doc/, runs/ and model/ builds    a broken table, a short title, and a missing
                                    with docutils, without a warning                   docutils
``scripts/check_short_gaps.py``     M8 and M9 spacing beside short edges (S.1, S.2,    the cases ``fail_*`` of tests/cases/short_gaps
                                    S.4 and S.5 of the design rule manual), measured   (stack plates 55 nm apart, two corners 71 nm
                                    in every direction over the whole die, on the      apart, an M8 landing 50 nm from a strap, no M8);
                                    placed database in CI and on the GDS in            the grid database of commit 2dd37bd, with nine
                                    ``make signoff``                                   pairs of stack plates 55 nm apart above the
                                                                                       north pads; run r19's GDS (two gaps at pad
                                                                                       centres)
==================================  =================================================  ==================================================

Known limits of the bench
=========================

* A ring reset during a settings transfer is not tested, because its outcome
  (which of two consistent sets the core holds) cannot be told from the
  ports in a fixed case.
* Output data while valid is 0 is not checked, since the specification leaves
  it free.
* No case has a wrong ``ctu_first`` flag, so the sequence-error flag is never
  set, and ``CTU_COUNT`` never wraps.
* The settings run writes each later set while no decision can start,
  because the three registers of a set cross as separate transfers (block
  specification, Register ring and settings).
* A core that copied the held settings words without waiting for the
  synchronized request is seen only after a core reset with the ring in
  reset. In simulation the held words change at a single ring edge, so the
  torn copy that such a core could take in silicon never shows.
* Mutant 100 of the draw holds ``run_row < 6`` in ``ilf_ingress`` at 1,
  which keeps the read enable of ``u_left_cols`` asserted in the rows that
  need no read. It survived at commit 7143c95; in run r20's sign-off run the
  mutant check proves it equivalent.
* Mutant 102 of the draw survives in run r20's sign-off run. It holds
  ``spare_last`` of ``ilf_dbk_out`` at 0, so a last beat that waits in the
  spare register would leave without ``dbk_last``. The bench compares
  ``dbk_last`` on every beat, so no run sends a CTU's last beat through the
  spare register: that needs ``dbk_ready`` low while the port register holds
  a beat, in the cycle that the last beat is taken. The random gaps of the
  stalls runs never meet it. The mutant is not proved equivalent, and no
  run yet forces that case.
* Mutant 94 of the draw is proved equivalent. Because the luma record
  select of ``ilf_dbf`` is worked out a cycle ahead, the ``luma_quadrant``
  register is read only on a path that the proof shows is never taken. The
  register is therefore redundant.
* Mutant 90 of the draw survives at commits ae54606 and 7143c95 and in run
  r20's sign-off run, and no port can show it. It holds the load enable of ``luma_masks[0]`` in
  ``ilf_dbf`` at 1, so the quarter mask of the first luma window of a slot
  is reloaded in every cycle and not only while the luma entry is empty.
  Each reload reads the same slot and CTU context as the entry, because the
  queue does not overwrite a slot before its windows have left the output,
  and the ingress does not rewrite a CTU's context before the CTU's last slot
  has left. The mask is therefore unchanged whenever a window loads. The
  proof of the mutant check does not settle this within its time limit. The
  masks themselves are well covered. With the masks forced to all ones,
  every run fails at ``dbk`` beat 196, where stale staged samples left of the
  picture leave in place of 0.
