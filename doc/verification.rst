============
Verification
============

The testbench ``ilf_tb`` (tb/) drives the block through its ports only and
compares every output with the reference model (model/). The model writes
each case into ``tests/cases/NAME/`` as text files that ``$readmemh`` reads.
Both are written from the block specification, by different authors from the
RTL.

Case files
==========

All files hold one hexadecimal word per line, lowest index first.

============  ======  ==========================================================
File          Width   Contents
============  ======  ==========================================================
``meta.hex``  32      scalars, indexed as below
``rec.hex``   80      every ``rec_data`` beat of the case, in order
``side.hex``  64      every ``side_data`` beat, in order
``org.hex``   80      original words; CTU ``k`` (count from the start of the case)
                      starts at ``768k``, luma word (row, column) at
                      ``8*row + column``, chroma component ``c`` (1 or 2) at
                      ``512 + 128*(c-1) + 4*row + column``
``dbk.hex``   84      every expected ``dbk`` beat: data in bits 79:0,
                      ``dbk_last`` in bit 80
``sao.hex``   128     expected SAO word of CTU ``k`` under settings set ``s`` at
                      index ``S*k + s``
============  ======  ==========================================================

``meta.hex``:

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
match one set, and the set index must never decrease from one CTU to the
next. A case is always one whole picture, so the bench can restart it from
the first beat after a core reset.

Runs
====

=================================  ==========================================================
Run (plusargs)                     Checks
=================================  ==========================================================
``+test=workload``                 all-intra 256x192 picture, inputs never stalled, outputs
                                   always ready. Prints ``FIGURE ctu_interval_cycles`` (mean
                                   interval between SAO words after the first) and ``FIGURE decision_cycles`` (the longest time from
                                   the data of a CTU's last original request to its SAO word
                                   offered, which bounds the decision from above).
``+test=inter``                    inter picture with QP and bS changing across CTU
                                   boundaries on the second CTU row
``+test=stalls +seed=1``, ``=2``   random gaps on every valid and ready, including
                                   ``org_req_ready``
``+test=edges``                    tile edges and a bottom row of 64x32 CTUs
``+test=reset``                    ``rst_n`` alone in mid-traffic at several phases, an
                                   access in the first cycle after release, then the whole
                                   picture again
``+test=ringreset``                ``ring_rst_n`` alone in mid-traffic; SAO words match the
                                   model under unchanged settings
``+test=settings``                 settings written back to back during traffic
``+test=wrongsign``                edge categories whose means have the wrong sign
``+test=merge``                    merge candidates decided on band statistics
=================================  ==========================================================

The stalls, reset and ringreset runs use the ``inter`` case, whose settings
set 0 differs from the ring's reset values. The other runs use the case of
their own name. ``ctu_interval_cycles`` is the offer time of the last SAO
word less that of the second, over the number of words between them.

A watchdog ends every run. All runs together take under 40 seconds.

Known limits of the bench
=========================

* A ring reset during a settings transfer is not tested, because its outcome
  (which of two consistent sets the core holds) cannot be told from the
  ports in a fixed case.
* Output data while valid is 0 is not checked, since the specification leaves
  it free.
* No case has a wrong ``ctu_first`` flag, so the sequence-error flag is never
  set, and ``CTU_COUNT`` never wraps.
* The settings run writes each later set while no decision can start, because
  the three registers of a set cross as separate transfers (see the
  specification's settings section).
