Trial netlist: every level placed at 840 ps
===========================================

The first full-size synthesis and placement of all three levels, at commit c5b3359 with
CLASSES = 8, through ``make all-placed`` (4 threads).

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Die (um)
     - Utilization, core less macros (start / placed)
     - Utilization with macros
     - WNS / TNS (ps)
     - Hold (ps)
   * - ats_slice
     - 50,246
     - 130.90 x 185
     - 58.0% / 59.7%
     - 69.8%
     - +19.3 / 0
     - +14.7
   * - ats_arrival
     - 26,826
     - 80.35 x 185
     - 61.9% / 63.2%
     - 78.0%
     - +39.9 / 0
     - -6.7
   * - ats_top
     - 5,209 own
     - 644.54 x 225.18
     - not applicable
     - 79.9%
     - +64.6 / 0
     - -6.5

Clocks are ideal at this stage and no hold repair has run, so the hold figures only show that the
fast paths exist. The slice is narrower and the arrival partition wider than the plan's first
guesses (142 um and 64 um), because the floorplan script sizes each partition from its synthesized
area at the starting utilization.

In the first slice placement the 128 eligibility compares of stage F (head time against ``now``)
came out of synthesis as ripple chains and missed by 34 to 107 ps after placement. The synthesis
script now asks for 80 ps of extra margin on the paths into the eligibility flags, which gave the
+19.3 ps above. A restructured compare in the RTL would be sturdier than that margin, and it
stays a candidate if the flags fail after routing.

A first clock tree on the slice (outside this run's scope) gave 284 to 319 ps of insertion delay,
34.5 ps of skew and +3.2 ps of setup slack. Left on the tree's root net, the register files' clock
pins cost 137 ps, so they hang on the nearest leaf buffer.

Not run here: routing, scan stitching, sign-off timing with extracted parasitics.
