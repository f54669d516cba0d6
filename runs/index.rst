====
Runs
====

One row per run that decided something. Slack is at SS from the stage named,
with the flow's constraints, which leave ``scan_en`` free. Up to r03 the
clocks are ideal; from r04 on they propagate through the built tree. TNS
includes the scan-enable pins until the flow buffers that net.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `r01 <r01_first_synthesis.rst>`_
     - 16ae2a3
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 106,972 cells, 14,505 um2 of standard cells
   * - `r02 <r02_trial_placement.rst>`_
     - 16ae2a3
     - global placement
     - -163.3
     - -514.8
     - -13.3
     - 0.164 (placer density)
     - not run
     - core 238.2 x 183.6 um, 17,859 um2 placed
   * - `r03 <r03_timing_fixes.rst>`_
     - ae54606
     - global placement
     - -13.3
     - -0.023
     - -12.1
     - 0.194 (placer density)
     - not run
     - core 236.6 x 183.6 um, 100,919 cells, 17,154 um2 placed
   * - `r04 <r04_first_clock_tree.rst>`_
     - 16ae2a3
     - global route (second run)
     - -85.3 (after the tree)
     - -28.9
     - 0.0 SS, -2.1 FF, 9,465 buffers
     - 0
     - not run
     - +2.3% for hold cells
   * - `r05 <r05_first_full_pass.rst>`_
     - ae54606
     - detailed route, stopped in its second iteration
     - -80.1 (tree), -118.0 (global route, scan input); -91.3 functional
     - -11.5 (global route)
     - -3.3 SS, -16.0 FF after the tree; 10,176 buffers
     - 0
     - 43,381 router markers after the first iteration
     - 117,292 instances
   * - `r06 <r06_balanced_tree.rst>`_
     - ae54606
     - GDS and sign-off run (SIGNOFF FAIL)
     - -29.5 (tree), -95.2 (global route), -103 (sign-off, routed)
     - -9.6 (global route), -6.84 (sign-off)
     - -19.8 SS, -32.1 FF at sign-off; 8,372 buffers
     - 0
     - 5,212 router markers, 190 LVS shorts, M9.W.5 on 12 pads
     - 115,711 instances, 17,275 um2 of cells, 123.2 mW
   * - `r07 <r07_frozen_rtl.rst>`_
     - 7143c95
     - GDS and sign-off run on the detailed route without the route repair
     - -96.6 (global route), -152 (sign-off, routed)
     - -6.3 (global route), -10.59 (sign-off)
     - -33.0 SS, -33.8 FF at sign-off; 8,350 buffers
     - 0
     - 50,867 router markers after one iteration, 1,722 LVS shorts
     - 112,343 instances, 17,543 um2 of cells, 124.3 mW
   * - `r08 <r08_grid_and_repair.rst>`_
     - 7143c95
     - detailed routing, stopped after the router's second iteration
     - -65.0 (global route), -4.4 (after its repair)
     - -0.0 (after the global-route repair)
     - 0.0 SS, -0.2 FF at global route; 8,601 buffers
     - 0
     - 44,962 router markers after the first iteration, 8,701 after the second
     - 118,409 instances at global route
   * - `r09 <r10_stack_feed.rst>`_
     - 7143c95
     - global route (pads failed the floorplan check)
     - -1.6 (tree), -124.1 (global route), -135.9 (after its repair)
     - -5.9 (after the global-route repair)
     - -6.1 SS after the tree; 0.0 SS, -20.2 FF at global route; 10,939 buffers
     - 0
     - not run
     - 122,829 instances at global route
   * - `r10 <r10_stack_feed.rst>`_
     - 7143c95
     - detailed routing, stopped after the router's third iteration
     - as r09
     - as r09
     - as r09
     - 0
     - 41,816 router markers after the first iteration, 7,605 after the second, 6,049 after the third
     - 122,829 instances at global route
   * - `r11 <r11_m4_capacity.rst>`_
     - 7143c95
     - detailed routing, stopped in the router's ninth iteration
     - -122.0 (global route), -21.1 (after its repair)
     - -0.1 (after the global-route repair)
     - 0.0 SS, -0.4 FF at global route; 9,997 buffers
     - 0
     - 41,563 router markers after the first iteration, 1,014 after the eighth, nearly all M6 spacing at the macro feed's patches
     - 121,105 instances at global route
   * - `r12 <r12_m6_track_feed.rst>`_
     - 7143c95
     - detailed routing converged; route repair
     - 0.0 (tree), -80.0 (global route), -6.2 (after its repair)
     - -0.0 (after the global-route repair)
     - -3.4 FF after the tree; 0.0 SS, -5.6 FF at global route; 8,536 buffers
     - 0
     - 39,374 router markers after the first iteration (815 M6 spacing, against r11's 2,437), 6,201 after the second, 191 after the fourth, 0 after the eighth: converged. Route repair stopped three times by DRT-1231
     - 119,084 instances at global route
   * - `r12n <r12_m6_track_feed.rst>`_
     - 7143c95
     - final database and GDS from r12's router database without the route repair; sign-off run
     - -75.6 (sign-off, SS)
     - -1.69
     - -8.5 SS, -10.3 TT, -13.5 FF (819 endpoints)
     - 0
     - routing and LVS pass; 13 DRC markers (M9.W.5 at the pads)
     - 112,949 instances in the netlist, cell area 17,581 um2
   * - `r13 <r13_reroute.rst>`_
     - 7143c95
     - r12's route, route repair with margins and a second route from global routing (flow of commit f92f425), final database by ``make final``
     - -73.6 (final report, SS)
     - -1.6
     - -3.9 SS, -31.2 FF (TNS -13.4 ns)
     - 0
     - router converged (0 markers after nine iterations); routing and LVS pass; 13 DRC markers (M9.W.5 at the pads)
     - 330,788 instances with 176,374 fill cells
   * - `r14b <r14_grt_margins.rst>`_
     - 7143c95
     - global route, hold repair with a 10 ps margin stopped unfinished (flow of commit 886ca80)
     - 
     - 
     - 13,698 hold endpoints found
     - 0
     - not run
     - 
   * - `r14 <r14_grt_margins.rst>`_
     - 7143c95
     - rebuilt from synthesis (flow of commit 434312d): global route with repair margins of 30 ps setup, 5 ps hold, 20% slew and capacitance; detailed route stopped in its second iteration
     - -4.2 (stage report at global route)
     - -0.0
     - 0.0 SS, -9.4 FF at global route; 12,533 buffers
     - 0
     - 41,030 router markers after the first iteration (69 min), 30,793 when stopped 30% into the second
     - 123,581 instances at global route
   * - `r15 <r15_channel_buffers.rst>`_
     - 7143c95
     - r14's placement, clock tree with the SRAM clock buffers out of the regfile channels, global route with no hold margin (flow of commit ee6bf1d); detailed route and route ECO in the flow of commit e574f36
     - -38.1 (stage report at global route); -26.2 after the route ECO (its own extraction)
     - -0.4
     - -0.3 FF after the tree; 0.0 SS, -25.5 FF at global route; 9,286 buffers
     - 0
     - router converged (0 markers after eight iterations); route ECO by Vt swaps (commit e574f36). Sign-off (record and `release 1.0 <release_1_0.rst>`_ runs): setup -26.2 ps at SS (2 endpoints), hold -1.2 ps TT and -18.0 ps FF (185), 13 M9.W.5 markers, routing and LVS pass; release run SIGNOFF FAIL on slack, electrical, ir and drc
     - 120,680 instances at global route
   * - `r16 <r16_scan_order.rst>`_
     - 7143c95
     - r15's global placement, scan chains kept together by clock gate, far-sink buffers beside their leaves, SRAM clock feeds within 60 ps of their target (flow of commit 8dc1f68)
     - -1.4 (stage report after the tree)
     - -0.0
     - -6.2 FF after the tree; 1,719 buffers from the repair after the tree (r15: 7,318)
     - 0 at the first route; GRT-0116 after the repair
     - 
     - 111,721 instances after the tree; stopped at global routing
   * - `r17, r17b <r17_scan_window.rst>`_
     - 7143c95
     - r17: r15's placement with far-sink buffers beside their leaves and the SRAM feed window; r17b: with the local scan order as well (flow of the commit adding the record)
     - -27.3 and -10.9 (stage report at global route)
     - -0.3 and -0.0
     - -30.7 and -4.1 FF at global route; 9,280 and 4,307 buffers
     - 0 and 0
     - 
     - 121,148 and 115,433 instances at global route
   * - `r18 <r18_late_side.rst>`_
     - df58054
     - whole flow from synthesis (flow of commit fef5380: outline fixed, far-sink buffers, SRAM feed window, local scan order)
     - +19.2 (global route); -32.4 extracted, +6.4 after the route ECO; sign-off +6.4
     - 0.0
     - -3.7 FF after the tree; -0.2 FF at global route, 3,640 buffers; sign-off -1.0 TT and -15.8 FF (64)
     - 0
     - router converged (0 markers after nine iterations); sign-off SIGNOFF FAIL on slack (hold), ir, drc and electrical (slew), setup and capacitance pass
     - 116,928 instances at global route; 104,950 cells after synthesis
   * - `r19 <r19_pad_straps.rst>`_
     - df58054
     - whole flow from synthesis (flow of commit 88a5501: strap pieces above the north pads kept with their stacks)
     - as r18: +19.2 (global route); -32.4 extracted, +6.4 after the route ECO; sign-off +6.4
     - 0.0
     - as r18: sign-off -1.0 TT and -15.8 FF (64)
     - 0
     - router converged (0 markers after nine iterations); sign-off as r18 (13 M9.W.5 at the pads, none of M9.S.5 in the default draw or seed 58); short-gap check: two gaps at pad centres
     - as r18
   * - `r20 <r20_pad_centres.rst>`_
     - df58054
     - whole flow from synthesis (flow at commit 36bb9fd: pad centres opened without slot vias beside the cut ends)
     - +19.2 (global route); -32.4 extracted, +6.4 after the route ECO; sign-off +6.4
     - 0.0
     - -3.7 FF after the tree; -0.2 FF at global route, 3,640 buffers; sign-off -1.0 TT and -15.8 FF (64)
     - 0
     - router converged (0 markers after nine iterations); sign-off SIGNOFF OPEN on slack (hold), ir, drc (13 M9.W.5 at the pads) and electrical (slew); short-gap check passes on the GDS
     - 116,928 instances at global route; 104,950 cells after synthesis

Clock tree, grid and routing
============================

Insertion and skew are at SS over the flip-flops. Drop is at the workload's
power, against 2.4%; r08's figures come from its grid solved with r07's
instance power, since r08 has no sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion / skew (ps)
     - Clock buffers
     - Hold buffers
     - Router markers by iteration
     - Router time
     - Drop VDD / VSS
   * - r06
     - 465.6 / 84.1 (routed)
     - not recorded
     - 8,372
     - 6,330 after the first; 5,212 at sign-off
     - first iteration 35 min
     - 8.26% / 8.10%
   * - r07
     - 479.0 / 88.9 (routed)
     - 4,915
     - 8,350 (2,067 more in the stopped repair)
     - 50,867 after the first, then stopped
     - first iteration 75.5 min
     - 3.01% / 3.74%
   * - r08
     - clock trim target 461.6
     - 4,923
     - 7,774 after the tree, 8,601 after global route
     - 44,962 after the first, 8,701 after the second, then stopped
     - 60.5 and 90.7 min
     - 27.0% / 42.2% (macro feed; 2.57% / 3.27% with r07's)
   * - r09, r10
     - 441.2 to 521.6 ps at placement, 473.1 to 571.5 at global route (estimates)
     - 4,906
     - 7,840 after the tree, 10,939 after global route
     - 41,816, 7,605 and 6,049 after the first three, then stopped
     - 39.2, 44.6 and 41.6 min
     - not solved (new feed 2.60% / 3.03% in a probe on r08 with r07's power)
   * - r11
     - r10's tree; 466.7 to 539.8 ps at global route (estimate)
     - 4,906
     - 7,840 after the tree, 9,997 after global route
     - 41,563, 7,847, 6,233, 1,414, 1,186, 1,174, 1,155, 1,014, then stopped
     - 31.8, 48.4, 34.8, 22.0, 9.3, 6.9, 2.0, 1.9 min
     - not solved
   * - r12
     - 441.0 to 520.5 ps at placement, 459.7 to 550.4 at global route (estimates)
     - 4,883
     - 7,097 after the tree, 8,536 after global route
     - 39,374, 6,201, 5,180, 191, 4, 3, 3, 0
     - 29.7, 40.0, 33.0, 22.0, 8.6, 3.8, 1.8, 9.4 min; 2 h 34 min in all
     - see r12n
   * - r12n
     - 509.9 / 99.6 (routed)
     - 4,883
     - 8,536
     - r12's route; the route repair's router 29,581 and 4,269 (second attempt), 36,506 and 5,040 (third), each then stopped by DRT-1231
     - repair's iterations 37.8, 37.6, 38.0 and 48.1 min
     - 2.56% / 3.06% (3.20% / 3.83% at 1.25 times)
   * - r13
     - 514.0 / 104.2 (routed)
     - 4,883
     - 13,223 (5,437 from the route repair)
     - r12's route; the second route 40,354, 6,350, 5,247, 176, 31, 11, 4, 4, 0
     - 24.6, 36.3, 30.1, 20.1, 9.0, 4.5, 3.6, 2.5, 17.6 min; 2 h 28 min in all
     - 2.57% / 3.07% (3.21% / 3.83% at 1.25 times)
   * - r14
     - r12's tree (identical through the clock tree)
     - 4,883
     - 7,097 after the tree, 12,533 after global route
     - 41,030 after the first
     - 69 min
     - not solved; south-row drop traced by a PSM probe (record)
   * - r15
     - 520.7 / 105.5 (routed); tree of r14's placement, SRAM clock buffers moved
     - 4,883
     - 7,099 after the tree, 9,286 after global route
     - 41,152, 6,193, 5,445, 225, 35, 4, 4, 0
     - 73.9, 102.7, 84.1, 54.8, 21.2, 2.6, 0.0, 6.0 min; 5 h 45 min in all
     - 1.96% / 2.76% (2.45% / 3.45% at 1.25 times); probe on the tree: channel drop 8.82 / 12.29 mV against r14's 15.85 / 18.32
   * - r16
     - 478.8 / 61.4 at the clock-tree stage (r15: 488.7 / 74.9)
     - 4,895
     - 1,719 after the tree
     - 
     - 
     - 
   * - r18
     - 486.1 / 86.6 (routed)
     - 5,061
     - 3,070 after the tree, 3,640 after global route
     - 39,849, 5,904, 4,796, 221, 40, 6, 1, 1, 0
     - 30.8, 44.2, 35.0, 21.5, 7.8, 7.2, 1.3, 0.0, 0.7 min; 2 h 28 min in all
     - 1.95% / 2.80% (2.44% / 3.50% at 1.25 times)
   * - r19
     - 486.1 / 86.6 (routed), as r18
     - 5,061
     - 3,070 after the tree, 3,640 after global route
     - 39,849, 5,904, 4,796, 221, 40, 6, 1, 1, 0
     - 30.2, 44.1, 35.0, 21.7, 8.3, 7.1, 1.3, 0.0, 0.8 min; 2 h 28 min in all
     - 1.95% / 2.80% (2.44% / 3.50% at 1.25 times)
   * - r20
     - 486.1 / 86.6 (routed)
     - 5,061
     - 3,070 after the tree, 3,640 after global route
     - 39,849, 5,904, 4,796, 221, 40, 6, 1, 1, 0
     - 25.2, 37.1, 29.5, 18.3, 7.0, 6.1, 1.1, 0.0, 0.5 min; 2 h 10 min in all
     - 1.95% / 2.80% (2.44% / 3.50% at 1.25 times)
