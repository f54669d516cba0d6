====
Runs
====

One row per run that decided something. Slack is at SS in ``func`` mode,
from the database named, with ideal clocks before the tree. TNS includes the
scan-enable pins until the flow buffers that net.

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
