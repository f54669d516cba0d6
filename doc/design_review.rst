=============
Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it. Each finding below was worked as a concrete
case. The fix is in the specification unless a reason for none is given. A
second review of the plan added findings 13 to 15, the grid's first
sign-off run (r06) findings 16 to 18, a review of the grid after the RTL
freeze findings 19 to 25, and the grid's later runs findings 26 to 28. The figures of findings 19 to 25 come from run r07
and from rebuilds of r07's database with the new grid, solved with r07's
instance power by the same solver script as sign-off (run record r08).

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 26

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``rst_n`` falls just after an edge. ``rec_ready`` is a flop and is
       still 1 at the next edge, so the upstream counts a beat that the
       ingress clears at that same edge. An asynchronously asserted
       synchronizer output would also reach the synchronous resets untimed.
     - serious
     - Reset synchronizers assert and release on an edge. Handshake outputs
       are gated by the synchronized reset after their port flops.
     - ``+test=reset``: no transfer at or after the first reset edge, an
       access in the first cycle after release.
   * - 2
     - A ring reset returns an update toggle to 0, which the core takes as an
       update and copies default lambdas.
     - serious
     - Four-phase request and acknowledge. The core copies only on a rising
       request, and a ring reset lowers the request without a copy.
     - ``+test=ringreset``: SAO words match the model with unchanged
       settings.
   * - 3
     - The core waits up to 275 ring cycles for a CTU boundary and the ring
       rewrites a lambda meanwhile, so a boundary can capture mixed bits.
     - serious
     - The ring holds its words while the request is high and stages later
       writes. The core copies within three cycles into a pending copy that
       becomes active when a decision starts.
     - ``+test=settings``; the crossings check with the qualified scheme.
   * - 4
     - A 64x32 CTU takes about 830 lane cycles and the decision 1,450 at one
       lane, so the next CTU's bins overwrite a snapshot still in use.
     - serious
     - The statistics close a CTU only when the decision has released the
       snapshot and cleared the next band half. Lambda is latched when the
       decision starts.
     - ``+test=edges`` (bottom row of 64x32 CTUs); throughput runs at one and
       four lanes.
   * - 5
     - After a core reset in mid-CTU the band halves hold partial sums or
       power-up contents.
     - serious
     - After every core reset the unit writes zero to all 128 words of the
       four band macros before ``rec_ready`` rises.
     - ``+test=reset`` compared with the model; gate simulation from random
       and all-ones memory contents.
   * - 6
     - The CTU at (64, 64) filters edge x = 72 over rows 60 to 63, whose
       blocks came with an earlier CTU. No memory holds their bS or QP.
     - serious
     - Blocks of the top block row and left block column carry those
       neighbor segments. The unit keeps no side information between CTUs.
     - ``+test=inter``: QP and bS changing across CTU boundaries on the
       second CTU row.
   * - 7
     - The SAO window lags the 8-sample original words, so each word would be
       needed in two areas and requested twice.
     - serious
     - Classification blocks are aligned to the original words. Each word is
       requested once per CTU (768).
     - Every run counts requests per word; ``+test=stalls`` with
       ``org_req_ready`` gaps.
   * - 8
     - Sample (125, 64) of CTU (64, 64) needs its upper neighbors at row 63,
       columns 124 to 126, held only in row word 8, which the CTU never read.
     - moderate
     - The CTU also reads word X/16 + 4 (chroma likewise) at its top area
       row.
     - ``+test=inter`` and ``+test=workload`` compare the top-right classes of
       the second CTU row.
   * - 9
     - The four band regfiles as a facing pair of columns are 67.2 um tall,
       and only 63 um remain below the macro row.
     - serious
     - They stand in one row against the south edge as two facing pairs.
     - Floorplan script and the CI floorplan check.
   * - 10
     - VDD (25, 25) and VSS (25, 75) share x = 25, so no continuous strap can
       put each bump's own net under every centre, and the busiest bump drops
       an estimated 1.8 to 2.6% in M8 and M9 against a 1.2% share.
     - serious
     - Each bump lands on a 16 x 16 um M9 pad of its own net. M9 stops short
       of the other net's pads and M8 ties the pieces together.
     - Full sign-off run with the bump centres as power sources, and the IR
       maps at 1.25 times. Run r06 drops 8.26% on VDD and 8.10% on VSS
       against 2.4%, so the grid is still open.
   * - 11
     - The 1,833 SRAM input pins need about 50 ps of hold at every corner,
       about 9,000 delay cells, and hold delay at the band write port would
       stretch that loop.
     - moderate
     - The size budget carries the hold cells, the SRAM clock is planned
       early, and the band loop keeps hold delay off the macro-data path.
     - Post-tree run reporting hold cells and the band loop's slack. Runs
       r05 and r06 needed 10,176 and 8,372 hold buffers after the tree.
   * - 12
     - A planned size of 100,000 cells lets synthesis reach 150,000 before
       the size check fails.
     - moderate
     - None. The planned size is a ceiling of twice the 50,000 estimate, since
       synthesis settings alone move the count by half. ``DECISION_LANES``
       is set from the counted cells.
     - Cell count per unit at the first synthesis (runs/).
   * - 13
     - Category 1 with count 100 and sum -200 has a rounded mean of -2, which
       wins on distortion. HEVC sends no sign for edge offsets, so the
       decoder would add +2 and the reconstructions would differ.
     - serious
     - The start of the search is clipped to 0..31 for categories 1 and 2 and
       to -31..0 for categories 3 and 4. Bands keep the signed range.
     - ``+test=wrongsign``.
   * - 14
     - The decision reads each band word once and clears it, but merge-left
       and merge-up were tested last on this CTU's band statistics, which by
       then hold zero or the next CTU's data.
     - serious
     - The left and above parameters are fetched before the band pass, and
       the merge candidates' band distortion is summed as each word is read.
     - ``+test=merge``.
   * - 15
     - Status crosses like settings, so a core reset clears the CTU count
       while the ring is copying it and the ring captures a mixture of old and
       cleared bits.
     - serious
     - The held status words are left out of the core reset. After a reset
       they are reloaded and a new request is raised only after the band clear
       and with the synchronized acknowledge low.
     - ``+test=reset`` reads ``CTU_COUNT`` after the reset; the crossings
       check.
   * - 16
     - The macros' supply pins are horizontal M4 stripes, parallel to M8, so
       stacks from M8 reach a pin only where an M8 strap happens to lie over
       it. In r06 the six 128-word macros dropped 30 to 58 mV against 16.8.
     - serious
     - Each macro is crossed by M5 straps (0.12 um, 2.4 um pitch) joined to
       its M4 pins and to the M8 straps. M5 over the macros keeps about 85%
       of its tracks for signals.
     - The ir check and the IR maps.
   * - 17
     - Where a strap of the other net stops short of a pad, the rows across
       the pad lose that net's stacks with it. West of ``u_left_cols`` under
       the VSS pad at (25, 75) the VDD rails were fed from one stack 19 um
       from the macro, and the cells there dropped 29 mV in r06.
     - serious
     - The rows under a pad get stacks of their own every 3.5 um, which end
       on M8 and reach the net's M8 strap beside the rail. A strap pair that
       just misses keeping both straps beside a pad moves by up to 1.5 um.
     - The ir check and the IR maps.
   * - 18
     - A 16 x 16 um M9 pad breaks the 2 um maximum width of M9 (M9.W.5 on
       all pads in r06).
     - serious
     - The pad is drawn as the net's straps through it and 1.6 um slots 1 um
       apart, each joined to the net's M8 straps. The supply pin keeps the
       whole footprint.
     - The drc check.
   * - 19
     - The M5 straps over the macros and their stacks to every M8 strap put
       supply metal on a signal layer, against the requirements' layer rule.
       r07's router left 4,774 markers over the macros, 4,626 of them M6
       spacing at the stacks' landings.
     - serious
     - The M5 straps are removed. The macros are fed by stacks alone (see
       finding 26). M3 to M7 carry no supply straps.
     - The floorplan check (no supply straps on M3 to M7); the router's
       marker map.
   * - 20
     - The worst drop sits at the band regfile row on the south edge, under
       the VDD bump (125, 25) and 50 um from the VSS bumps (75, 25) and
       (175, 25). With 2 um M9 straps the VSS rail still drops 23.0 mV
       (3.28%) against 16.8 mV. Raising each layer's resistance by 20% in
       turn puts 11.8 mV of it in M8, which carries the current sideways, 4.6
       in M9 and 4.2 in the macro feed and stacks.
     - serious
     - M9 is at its 2 um maximum, and M8 runs between the rails at 0.12 um
       so that the rail stacks keep their spacing. Halving M8's resistance
       would pass (15.8 mV in the probe), so the floorplan changes instead.
       The band regfiles stand in two pairs, each between two bumps of the
       south row, where no pad cuts either net's M9 over them (run r10).
     - The ir check and the IR maps, open: run r20 drops 1.95% on VDD and
       2.80% on VSS (r07: 3.01% and 3.74%), still at the south row, in the
       channel between the pairs under the VDD bump (125, 25).
   * - 21
     - Sign-off feeds each bump at its centre on the first shape found there,
       as a square of that shape's width. Where a strap crossed the centre,
       the bump was fed on a 1.6 um square, and the six such bumps of r07 were
       the worst.
     - moderate
     - Each pad's own M9 is opened 1 um across the centre, so that the feed
       is the pad's pin, which the bump covers.
     - The ir check.
   * - 22
     - Sign-off's DRC draws pin shapes onto the metal layer, so the pad's
       16 um pin shows as a 16 um M9 square (M9.W.5 at the 12 pads in checked
       windows of r07).
     - serious
     - None yet. One pin box a slot left the rows of a channel between two
       macros with no path in the solver's model (PSM-0038 on 1,848 rails),
       and fed each bump on one 2 um strap. The pin stays the bump landing.
     - The drc check, open: 13 markers at the pads in run r20, its only
       failing rule.
   * - 23
     - The landing patch of a stack beside a pad joins the stack's M8 plate to
       its own strap with 95 nm edges, 55 nm from the other net's strap,
       where M8.S.5 needs 80 nm (484 places in r07).
     - moderate
     - The stack's V7 stands on its own strap, joined to the stack by an M7
       patch, so the stack has no M8 patch (run r10).
     - The drc check: no M8.S.5 marker in run r12n.
   * - 24
     - A slot's V8 on an M8 strap 25 nm inside the pad's edge has a plate
       that passes the edge by 15 nm (M9.L.1 at four places in r07).
     - minor
     - Slot vias whose plate would cross the pad's edge are left out.
     - The drc check: no M9.L.1 marker in run r12n.
   * - 25
     - r07's stopped route left 1,880 shorts between supply stacks and
       signal wires, 31 signal nets touching both supplies, which LVS reads
       as VDD shorted to VSS.
     - serious
     - The router runs to its own convergence.
     - The routing and lvs checks, both passing in run r12n.
   * - 26
     - One stack a pin from the macros' M4 supply pins to M8 straps over
       them (run r08) gives one V5 cut between each pin and the grid, and the
       solver hangs a macro's current on the centre of its pins. Where a pad
       cuts the M9 straps over a macro, the whole macro draws through one or
       two pins: 295 mV at ``u_band_stats_0`` on VSS.
     - serious
     - No macro grid. The core's M8 runs whole over the macros, and each M4
       supply pin is tied to the nearest M8 strap of its net by columns of
       single-cut stacks centred on the pin (4 a pin on the 256x128 macros,
       12 on the others). Solved with r07's power on r08's placement:
       18.2 mV on VDD and 21.2 mV on VSS (old M5 feed 18.0 and 22.9).
     - The ir check and the IR maps, open (run r20: 13.7 mV on VDD at the
       band regfile of ``u_band_stats_0`` and 19.6 mV on VSS at a clock
       buffer, both in the south row).
   * - 27
     - With the band pairs moved, the strap pairs near the VSS pads at
       (125, 75) and (125, 175) left gaps under 2 um beside the straps, so
       those pads held one slot and 36.7% of their area in M9 (floorplan
       check on r09's first placement).
     - moderate
     - A slot is as wide as the straps where the gap allows and narrower
       down to 1 um, with fewer cuts in its vias. The least pad holds 58.5%.
     - The floorplan check.
   * - 28
     - M6 takes widths of 0.032 um or 0.16 um and more (its width table),
       and a shape wider than 0.032 um needs 0.072 um of spacing. The macro
       feed's M6 patches are 0.054 um squares off the track grid, and the
       rail stacks under the M9 straps carry 0.054 um M6 plates (14,488
       stacks, one where each rail passes under a strap of its net). Each such shape shuts
       three or four of the 0.064 um tracks around it. M6 spacing is the one
       class that the router clears slowly: 1,463 of r10's 6,049 markers
       after three iterations, and 979 of the 1,174 in r11's report after six, each
       a signal wire on M6 beside a row of the macro feed's patches.
     - serious
     - For the macro feed: each column on the M6 track nearest its pin's
       centre, which the pin always allows (the track lies within 0.032 um,
       VIA45 may move 0.036 um), with a one-track M6 patch of 0.070 x
       0.032 um, over M6's minimum area (run r12). For the rail stacks:
       none yet; their plates come from the grid generator's via rules, and
       r11's router left no marker at them after six iterations.
     - The router's M6 markers by iteration: none after r12's fourth, and
       the router converged; the routing check passes in run r12n.
