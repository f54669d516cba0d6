=================
Integration notes
=================

The chip holds two ``ilf`` blocks, one for each 3,840-wide tile column. They
share nothing: no samples, side information or statistics cross between
them, since the encoder filters nothing across tile columns. Each block is a
hard macro with its own power grid landing on the chip's bumps.

Connections
===========

=====================  ===================================================================
Neighbor               Connection
=====================  ===================================================================
Reconstruction stage   ``rec_*`` and ``side_*``, abutting on the west edge, 330 ps budget.
                       The stage sends each CTU's beats in the order of the specification
                       and the side information of a block no later than its last sample
                       beat.
Source buffer          ``org_*`` on the west edge, far away: 420 ps for the request and
                       450 ps for the data. The data for a request accepted at edge ``n``
                       must be stable at edge ``n + 3``. The buffer keeps two CTU slots and
                       must not reuse a slot until the block has requested the last word
                       of the CTU in it.
Picture buffer         ``dbk_*`` on the east edge, 375 ps. Beats come in window order, so
                       the writer needs the window geometry of the specification to place
                       them.
Entropy coder          ``sao_*`` on the east edge, far away: 450 ps. One word per CTU.
Register ring          ``ring_*`` on the south edge, 2.0 ns, on its own 200 MHz clock. The
                       two blocks are chained: a word for the second block is sent with hop
                       count 1.
Scan                   ``scan_*`` on the south edge, eight chains.
=====================  ===================================================================

Every input is registered at the port, and every output comes from a
register with a buffer, so the budgets hold for any wiring within them.

Start-up
========

1. Run both clocks. Hold ``rst_n`` and ``ring_rst_n`` low for at least three
   cycles of their own clocks.
2. Release ``ring_rst_n``, then write the settings through the ring. Writes
   may come before or after the core reset ends.
3. Release ``rst_n``. The block clears its band memories (128 cycles),
   fetches the settings from the ring, and raises ``rec_ready`` and
   ``side_ready``.
4. Send a picture from its first CTU.

A core reset in mid-picture drops every CTU in flight. The picture must then
be sent again from its first CTU. A ring reset alone does not disturb the
core, which keeps its settings.

Settings
========

A settings write reaches the core a few ring cycles after it leaves the ring
node and takes effect when the next SAO decision starts, so a CTU is always
decided under one consistent set. Writes that come while a transfer is under
way are staged and sent next, so nothing is lost when settings are written
back to back.

Physical
========

Pins, outline, keep-out and supply are given in the specification's floorplan
and power-grid sections. The chip must place a bump of the right net over
every pad of the block's grid. The block's static drop limit of 2.4% at its
own sustained power (3% at 1.25 times) is the block's share of the supply
budget. The chip's own drop down to the bumps comes on top.
