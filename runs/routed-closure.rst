Routed closure: every level to GDS
==================================

All three levels go from placement through scan stitching, clock trees, global and detailed
routing, a routed repair stage, fill and extraction to a merged GDS, at commit 8d5cd18. The slice
carries the RTL timing fix of commit e10e041 (registered clock-gate enables and per-class copies of
``now``). Figures are from the sign-off command's ``slack``, ``electrical`` and ``clocks`` checks on
each final database (``--only``, one level at a time).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
     - Clock slew at TT
     - Router markers
   * - ats_slice
     - +7.3 ps
     - +94.7 ps
     - +13.5 ps
     - +7.7 ps
     - +3.0 ps
     - 38.5 ps
     - 0
   * - ats_arrival
     - +5.3 ps
     - +105 ps
     - +29.7 ps
     - +17.5 ps
     - +9.0 ps
     - 35.8 ps
     - 0
   * - ats_top
     - +40.7 ps
     - +201 ps
     - +26.4 ps
     - +17.8 ps
     - +4.2 ps
     - 32.4 ps
     - 0

Shift-mode hold equals functional hold at every level. The slice's +3.0 ps hold at the fast corner
is the thinnest figure, and flat timing may read a few picoseconds worse inside a block than the
block alone.

What failed first, and the fixes:

* **Slice clock gates.** After the first clock tree the worst setup paths (-93.8 ps) ran from R4
  registers through the discard decision into the enables of the 128 head-register clock gates,
  whose clock arrives 120 to 180 ps before their registers'. Three layout attempts (gate copies in
  the tree builder, gates split by hand, useful skew) moved the figure only between -53 and -84 ps.
  The RTL now drives each enable from a load-select register set in R3, and a discard writes the
  group time back. The enable paths went to +224.5 ps after the tree.
* **Slice eligibility compares.** With the placement region of the south strip removed (it made
  global routing fail with 7,283 nets across 3,798 tracks), the 128 compares of stage F missed by
  44.6 ps at placement. Per-class copies of ``now`` and a shallower compare gave +41.7 ps.
* **Partition hold after routing.** Boundary flops behind input ports missed hold by up to 44 ps in
  the slice, because the flow's two-corner repair sessions picked another reference register for
  the port budget than sign-off, which times one corner a session. A routed repair stage now runs
  one corner a session on extracted wires, with the SPEF read before the SDC, and reroutes only the
  nets that it touches.
* **Slice input setup.** Hold buffers added before routing sat on ``lane_entry`` paths whose
  registers the tree clocks 35 ps early, so they missed setup by 10.2 ps. The slow-corner session
  takes hold buffers off paths that miss setup (388 in the slice), and the fast one puts back only
  what hold needs.
* **Top.** Hold from ``core_clk`` to ``axi_clk`` missed by 64 to 71 ps, since ``axi_clk`` was
  balanced to the mean of every core register while the register bank sits earlier. It is now
  balanced to the register bank and the AXI slave, with 19 buffers at its root. Forty router
  markers on M8 and M9 came from 1.6 um power straps at too small a spacing, and 1.0 um spacing
  cleared them. 97 ports had no buffer.
* **Clock slew.** Leaf clusters behind clock gates gave 115.6 ps at TT in the slice, against the
  60 ps limit. A 30 um cluster diameter brought it to 38.5 ps.

Open after this run: the top's ``core_clk`` trunk is the tree builder's result balanced against
the partitions' views, not a trunk designed by hand (partition clock pins spread over 171.8 ps at
SS). Hold repair before routing still adds about 5,700 buffers to the arrival partition, which the
routed repair stage then trims.
