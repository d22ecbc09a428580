Release 1.3: spare cells in every level
=======================================

Release 1.3 lays every level out again with spare cells on release 1.2's frozen floorplan, signs
the base off at both grades on the same layouts, and makes both late changes again in metal alone
on those spares (*Late changes in metal alone (release 1.3)*). The RTL is that of commit 960f7e8 and the testbench is
release 1.1's. The layouts are those of commit 52db6e2, built once at 800 ps.

Spares in the flow
------------------

The spares go in right after global placement (``flow/common/spares.tcl``), before the chains
are stitched, so legalization, the clock tree, repair and routing all see them. The first bases
with spares moved the slice's worst flow slack at 800 ps between +2.4 and +8.3 ps as the spare mix
changed, against +8.6 ps in release 1.2. The paths were read again by class on the kept base and on
release 1.2's, in the flow's own extraction at 800 ps, slow corner, functional mode (worst and
tenth-worst endpoint slack in ps, and the endpoints within 60 ps):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Release 1.2
     - Release 1.3
   * - selector (``u_selector``)
     - +42.7, +55.6, 8
     - +38.5, +58.0, 8
   * - R3 to R4 (``u_recompute.r4_*``)
     - +21.0, +36.8, 52
     - +24.7, +33.5, 57
   * - other recompute stages
     - +20.6, +36.3, 75
     - +42.0, +50.0, 66
   * - eligibility (eligible and age bits)
     - +33.8, +40.4, 101
     - +21.6, +41.2, 92
   * - other head registers
     - +25.2, +42.4, 98
     - +15.9, +54.1, 12
   * - pending list (one endpoint)
     - +41.2
     - +13.8
   * - other registers (credit pulses, events, release stage)
     - +9.2, +11.5, 83
     - +9.3, +14.0, 72
   * - input registers (port budgets)
     - +8.6, +10.1, 136
     - +2.4, +4.2, 136
   * - outputs
     - +20.8, +43.9, 17
     - +12.2, +46.3, 21

The selector lost 4.2 ps and the worst eligibility path 12.2 ps, and R3 to R4 gained 3.7 ps; none
of them comes near the worst path. That is now a port path into the lane input registers
(``lane_entry[112]``), where the hold buffers on the port inputs take part of the 800 ps budget, and
it lost 6.2 ps. The sign-off command's figures are in the record runs below.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spares
     - Ties
     - Spare flops
     - Spare area (um2)
     - Share of the core less macros
   * - ``ats_slice``
     - 46
     - 1,028
     - 310
     - 68
     - 135.7
     - 0.71%
   * - ``ats_arrival``
     - 14
     - 322
     - 98
     - 28
     - 44.7
     - 0.52%
   * - ``ats_top``
     - 33
     - 759
     - 231
     - 66
     - 105.4
     - 0.35%

The floorplan check counts the spares apart and adds their area to the starting utilization:
58.62% in the slice (57.90% of synthesized cells with scan) and 63.10% in the arrival partition
(62.58%), within 2% of the targets of 58% and 62%.

The frozen floorplan
--------------------

The sign-off command's ``frozen`` check, run alone with release 1.2's final DEF as the start and
``keep = ["ports", "pins", "pin_order", "outline"]``, passed 4 of 4 at each level. The die, the
rows, every macro's and partition's place and orientation, and the whole SPECIALNETS section (the
power grid) of each level's final DEF were compared line by line with release 1.2's and are the
same.

.. list-table::
   :header-rows: 1

   * - Level
     - ``frozen`` (ports, pins, pin order, outline)
     - Rows, same
     - Macros, same place
     - Power grid lines, same
   * - ``ats_slice``
     - 4 of 4
     - 1,314
     - 20
     - 116,321
   * - ``ats_arrival``
     - 4 of 4
     - 677
     - 8
     - 51,970
   * - ``ats_top``
     - 4 of 4
     - 124
     - 5 partitions
     - 109,736

Own checks
----------

The scan shift passes 128 bits through every chain of the final netlists, spare flops included:
the slice's 3 chains (18,561 flops, 68 of them spares), the arrival's 2 (9,316, 28 spares) and the
top's 16 (85,537, 366 spares in all). The project's equivalence check proved each level's final
netlist equal to the RTL with the spares in it. The four-state check passed (1,059 cycles, no
control output unknown after reset).

Flat timing across the levels (one session a corner and mode), base revision:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup, func, SS
     - Hold, func, FF
     - Hold, shift, FF
     - Release 1.2 setup / hold
   * - 1.19 GHz
     - +48.5 ps
     - +5.0 ps
     - +3.1 ps
     - +39.2 / +4.2 ps
   * - 1.25 GHz
     - +8.5 ps
     - +5.0 ps
     - +3.1 ps
     - +13.7 / +4.2 ps

The flat clock report found no clock pin over its slew limit at either grade, and the bump check
passed and rejected its bad case. The flat shift-mode hold fell from +4.2 to +3.1 ps at the fast
corner, on the top's port path from ``s_axi_bready`` into ``u_axi_slave.s_axi_rvalid``, which shift
mode times against ``core_clk``.

Before and after
----------------

Sign-off figures of the record runs of both releases, with the SLVT share and the spares counted
from each final DEF. The table is written by ``scripts/release_table.py --before "release 1.2"
SIGNOFF BUILDS --after "release 1.3" SIGNOFF BUILDS`` from each release's reports and final
layouts. Setup is at SS in functional mode; hold is the worst of every mode and corner at
1.19 GHz; TNS is 0 wherever the worst slack is not negative. Power and leakage are at TT in the
workload's window at 1.19 GHz; the top's power is the whole block's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ats_slice``, release 1.2
     - ``ats_slice``, release 1.3
     - ``ats_arrival``, release 1.2
     - ``ats_arrival``, release 1.3
     - ``ats_top``, release 1.2
     - ``ats_top``, release 1.3
   * - cells
     - 76,945
     - 79,003
     - 36,493
     - 36,857
     - 14,209
     - 15,604
   * - spares
     - 0
     - 1,028
     - 0
     - 322
     - 0
     - 759
   * - utilization
     - 76.43%
     - 77.12%
     - 83.76%
     - 84.06%
     - 80.53%
     - 80.67%
   * - setup 1.19 GHz
     - +16.9 ps, TNS 0
     - +13.8 ps, TNS 0
     - +20.4 ps, TNS 0
     - +19.2 ps, TNS 0
     - +39.1 ps, TNS 0
     - +76.8 ps, TNS 0
   * - setup 1.25 GHz
     - +4.9 ps, TNS 0
     - +1.8 ps, TNS 0
     - +8.4 ps, TNS 0
     - +7.2 ps, TNS 0
     - +21.1 ps, TNS 0
     - +58.8 ps, TNS 0
   * - hold
     - +3.8 ps
     - +5.2 ps
     - +6.6 ps
     - +5.8 ps
     - +5.9 ps
     - +7.8 ps
   * - SLVT share
     - 10.5%
     - 10.3%
     - 18.1%
     - 19.7%
     - 10.8%
     - 9.8%
   * - drop VDD / VSS
     - 0.44% / 0.44%
     - 0.44% / 0.44%
     - 0.31% / 0.46%
     - 0.32% / 0.42%
     - 0.58% / 0.53%
     - 0.56% / 0.49%
   * - leakage, TT
     - 2.729 mW
     - 2.725 mW
     - 1.123 mW
     - 1.131 mW
     - 0.027 mW
     - 0.028 mW
   * - power, TT, 1.19 GHz
     - 196.6 mW
     - 196.4 mW
     - 68.2 mW
     - 68.5 mW
     - 862.2 mW
     - 861.9 mW
   * - wire length
     - 636.5 mm
     - 641.0 mm
     - 308.1 mm
     - 304.4 mm
     - 286.0 mm
     - 290.4 mm
   * - DRC
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

