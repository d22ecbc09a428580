Runs
====

One row per level and run. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
25 ps setup uncertainty, in ps. Hold is the worst hold slack at the same corner. Area is the
standard-cell area without macros. Placement rows have ideal clocks, no routing and no DRC count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - trial-netlist
     - c5b3359
     - ats_slice
     - placement
     - +19.3
     - 0
     - +14.7
     - not routed
     - not routed
     - 10,699
   * - trial-netlist
     - c5b3359
     - ats_arrival
     - placement
     - +39.9
     - 0
     - -6.7
     - not routed
     - not routed
     - 5,486
   * - trial-netlist
     - c5b3359
     - ats_top
     - placement
     - +64.6
     - 0
     - -6.5
     - not routed
     - not routed
     - 1,230
