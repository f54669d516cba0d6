=============
ilf interface
=============

Every data port is registered at the block edge. A transfer on a valid/ready
port completes at a rising edge of ``clk`` at which both are 1. An output
keeps its valid and data from the edge at which valid rises until the
transfer. An input's valid may fall before it is taken. The behaviour behind
the ports is given in the block specification.

Ports
=====

==================  ====  ====  ========  ==========================================================
Port                Dir   Bits  Clock     Function
==================  ====  ====  ========  ==========================================================
``clk``             in    1               core clock, 833.33 ps
``rst_n``           in    1     async     core reset, active low
``rec_valid``       in    1     clk       reconstructed beat offered
``rec_data``        in    80    clk       eight 10-bit samples, sample ``k`` in bits ``10k+9:10k``
``rec_ready``       out   1     clk       beat accepted
``side_valid``      in    1     clk       side-information beat offered
``side_data``       in    64    clk       side-information beat (layout below)
``side_ready``      out   1     clk       beat accepted
``org_req_valid``   out   1     clk       original read request
``org_req_addr``    out   12    clk       word address (layout below)
``org_req_ready``   in    1     clk       request accepted
``org_rsp_data``    in    80    clk       original samples, sampled at edge ``n + 3`` for a request
                                          accepted at edge ``n``
``dbk_valid``       out   1     clk       deblocked beat offered
``dbk_data``        out   80    clk       eight deblocked samples, leftmost in the low bits
``dbk_last``        out   1     clk       last beat of a CTU
``dbk_ready``       in    1     clk       beat accepted
``sao_valid``       out   1     clk       SAO parameter word offered
``sao_data``        out   128   clk       SAO parameters of one CTU (layout below)
``sao_ready``       in    1     clk       word accepted
``ring_clk``        in    1               register ring clock, 5 ns, asynchronous to ``clk``
``ring_rst_n``      in    1     async     ring reset, active low
``ring_in_valid``   in    1     ring_clk  ring word present (no back-pressure)
``ring_in_data``    in    32    ring_clk  ring word
``ring_out_valid``  out   1     ring_clk  ring word forwarded
``ring_out_data``   out   32    ring_clk  ring word
``scan_en``         in    1               scan shift enable, 0 in functional mode
``scan_in``         in    8               scan chain inputs
``scan_out``        out   8               scan chain outputs
==================  ====  ====  ========  ==========================================================

``rec_ready``, ``side_ready``, ``org_req_valid``, ``dbk_valid`` and
``sao_valid`` are 0 while the core is in reset, and ``ring_out_valid`` while
the ring is in reset.

Side-information beats
======================

Each luma 8x8 block has three beats. Fields marked signed are two's
complement, and unused bits are 0. Beat 0 is the block header.

=======  ==========================  ==================================================
Bits     Field                       Meaning
=======  ==========================  ==================================================
5:0      ``qp``                      QpY of the block, 0 to 51
6        ``intra``                   the block is intra coded
10:7     ``beta_offset_div2``        signed, -6 to 6, of the block's slice
14:11    ``tc_offset_div2``          signed, -6 to 6, of the block's slice
19:15    ``cb_qp_offset``            signed, -12 to 12 (``pps_cb_qp_offset``), the
                                     same in every block of a picture
24:20    ``cr_qp_offset``            signed, -12 to 12 (``pps_cr_qp_offset``), the
                                     same in every block of a picture
25       ``ctu_first``               first block of a CTU, and bits 44:26 are valid
31:26    ``ctu_col``                 CTU column, 0 to 59
38:32    ``ctu_row``                 CTU row, 0 to 67
39       ``tile_right``              last CTU of its row
40       ``picture_bottom``          CTU of the bottom row
42:41    ``height``                  CTU height in 16-row units less one
43       ``merge_left``              SAO merge-left is allowed
44       ``merge_up``                SAO merge-up is allowed
=======  ==========================  ==================================================

Beat 1 carries the block's own edges. Segment fields have the layout given
further down.

=======  ==========================  ==================================================
Bits     Field                       Meaning
=======  ==========================  ==================================================
7:0      ``left_seg0``               vertical edge ``x = bx``, rows 0 to 3
15:8     ``left_seg1``               vertical edge ``x = bx``, rows 4 to 7
23:16    ``top_seg0``                horizontal edge ``y = by``, columns 0 to 3
31:24    ``top_seg1``                horizontal edge ``y = by``, columns 4 to 7
37:32    ``left_qp``                 QpY of the block to the left
38       ``left_intra``              that block is intra coded
44:39    ``above_qp``                QpY of the block above
45       ``above_intra``             that block is intra coded
=======  ==========================  ==================================================

Beat 2 carries the neighbor segments. Bits 29:0 are used in the CTU's top
block row and bits 59:30 in its left block column, and they are ignored
elsewhere.

=======  ==========================  ==================================================
Bits     Field                       Meaning
=======  ==========================  ==================================================
7:0      ``vn_seg``                  vertical edge ``x = bx``, rows ``by-4`` to ``by-1``
13:8     ``vn_qp_p``                 QpY of block ``(bx-8, by-8)``
14       ``vn_intra_p``              that block is intra coded
20:15    ``vn_qp_q``                 QpY of block ``(bx, by-8)``
21       ``vn_intra_q``              that block is intra coded
25:22    ``vn_beta_offset_div2``     signed, of the Q side's slice
29:26    ``vn_tc_offset_div2``       signed, of the Q side's slice
37:30    ``hn_seg``                  horizontal edge ``y = by``, columns ``bx-4`` to ``bx-1``
43:38    ``hn_qp_p``                 QpY of block ``(bx-8, by-8)``
44       ``hn_intra_p``              that block is intra coded
50:45    ``hn_qp_q``                 QpY of block ``(bx-8, by)``
51       ``hn_intra_q``              that block is intra coded
55:52    ``hn_beta_offset_div2``     signed, of the Q side's slice
59:56    ``hn_tc_offset_div2``       signed, of the Q side's slice
=======  ==========================  ==================================================

Each segment field has this layout:

=====  ==============  =========================================================
Bit    Field           Meaning
=====  ==============  =========================================================
0      ``filter``      the segment may be filtered
1      ``transform``   the segment lies on a transform block edge
2      ``prediction``  the segment lies on a prediction block edge
3      ``nonzero_p``   the P side's transform block has nonzero coefficients
4      ``nonzero_q``   the Q side's transform block has nonzero coefficients
5      ``motion``      the two sides' motion differs by HEVC's rule
=====  ==============  =========================================================

Original read address
=====================

=======  =============  =====================================================
Bits     Field          Meaning
=======  =============  =====================================================
2:0      ``column``     8-sample word within the row (0 to 7 luma, 0 to 3 chroma)
8:3      ``row``        row within the CTU (0 to 63 luma, 0 to 31 chroma)
10:9     ``component``  0 luma, 1 Cb, 2 Cr
11       ``slot``       parity of the CTU's count since core reset
=======  =============  =====================================================

The unit requests every word of the CTU's ``64 x h`` luma and ``32 x h/2``
chroma samples exactly once. The order within a CTU is free.

SAO parameter word
==================

=========  ====================  ================================================
Bits       Field                 Meaning
=========  ====================  ================================================
5:0        ``ctu_col``           CTU column
12:6       ``ctu_row``           CTU row
13         ``merge_left``        parameters copied from the left CTU
14         ``merge_up``          parameters copied from the CTU above
16:15      ``luma_type``         0 off, 1 band, 2 edge
18:17      ``luma_class``        edge class, 0 when not edge
23:19      ``luma_band``         band position, 0 when not band
47:24      ``luma_offset``       four signed 6-bit offsets, offset ``k`` in bits
                                 ``24+6k+5:24+6k`` (categories 1 to 4, or bands
                                 ``p`` to ``p+3``)
49:48      ``chroma_type``       0 off, 1 band, 2 edge (Cb and Cr)
51:50      ``chroma_class``      edge class, 0 when not edge
56:52      ``cb_band``           Cb band position, 0 when not band
61:57      ``cr_band``           Cr band position, 0 when not band
85:62      ``cb_offset``         four signed 6-bit offsets
109:86     ``cr_offset``         four signed 6-bit offsets
127:110    reserved              0
=========  ====================  ================================================

Offsets of a type that is off are 0.

Ring word
=========

=======  ============  ======================================================
Bits     Field         Meaning
=======  ============  ======================================================
15:0     ``data``      write data, or read data after execution
23:16    ``address``   register address
24       ``read``      1 read, 0 write
31:25    ``hop``       nodes to pass before execution, 127 once executed
=======  ============  ======================================================

Registers
=========

=======  ===================  ========  ======  ==========================================
Address  Name                 Reset     Access  Function
=======  ===================  ========  ======  ==========================================
0x00     ``LAMBDA_LUMA``      0x0640    rw      luma lambda, unsigned, 4 fraction bits
0x01     ``LAMBDA_CHROMA``    0x0640    rw      chroma lambda, unsigned, 4 fraction bits
0x02     ``SAO_ENABLE``       0x0003    rw      bit 0 luma, bit 1 chroma, bits 15:2 are
                                                ignored and read 0
0x10     ``CTU_COUNT``        0x0000    ro      SAO words sent since core reset, modulo
                                                65,536, as last transferred
0x11     ``STATUS``           0x0000    ro      bit 0 is the side-information sequence
                                                error, sticky until core reset
=======  ===================  ========  ======  ==========================================

Reads of other addresses return 0 and writes to them do nothing. A read of a
settings register returns the staged value, the last one written.

Conflicting requests
====================

=================================================  ==================================================
Case                                               Outcome
=================================================  ==================================================
A lane's band read and its own write of the same   The lane uses the value being written (bypass). The
word at one edge                                   macro never sees a read and a write of one address
                                                   at one edge.
Decision read and a lane access in one cycle       The decision wins, and every lane holds for that
                                                   cycle.
The next CTU's lanes and the half still being      The lanes wait until the decision has cleared it.
cleared
Row-buffer word read before its rewrite            The above-left corner and the read of word
                                                   ``X/16 + 4`` take place before the CTU rewrites
                                                   those words with its own bottom rows.
Settings write while a transfer is in flight       The write is staged and sent after the
                                                   acknowledge has fallen.
Settings transfer against a CTU boundary           The pending copy becomes active only when a
                                                   decision starts, so a CTU sees either all old or
                                                   all new settings.
Core reset against a status transfer               The ring reads the old status whole.
Reset against a transfer                           Lost if it completes after the reset input falls.
``sao_ready`` low                                  The next CTU is decided and its word waits in the
                                                   unit. The decision after it waits for the first
                                                   word to leave, and statistics gathering continues.
=================================================  ==================================================
