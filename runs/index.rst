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
