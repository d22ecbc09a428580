Power grids and static drop
===========================

The whole sign-off runs of the partitions failed static drop: the slice at 1.06% on ``VDD`` and
1.15% on ``VSS``, the arrival partition at 0.71% and 0.83%, against a share of 0.5% each. The
top's drop had been judged only over all its M9 straps, with no current from the partitions.

We took the slice's drop apart by solving its grid again with one group of resistances set near
zero at a time, with the sign-off command's per-instance power and resistances. Zeroing the via
stacks from M2 to M5 took the worst point from 7.42 to 6.17 mV, and only zeroing everything from M1
to V5 removed it, so there were two hot spots of about 7 mV each. Every register file drew its
current through the one or two M5 straps of 0.12 um at 5.4 um that crossed its M4 pins
(``g_bank[7].u_low`` had a single ``VDD`` strap). And the M5 straps did not line up with the macro
halos, so the rows that end at a column of register files, which hold those macros' clock buffers,
ran up to 5.1 um from the last strap on their 18 nm rails.

At the top the old mesh (M8 and M9 straps of 1.6 um every 21.6 um) fed from a bump array dropped
105 mV in the same solver with the partitions' real power. The solver takes a hardened block's
current at the point of each of its pin shapes nearest the block's centre, and each partition pin
was a whole M6 strap, so a slice's 0.28 A ran along its 0.288 um straps to the centre line.

The fix, in the floorplan and final stages:

* In both partitions, M5 pairs every 2.7 um (2.702 um in the slice, 2.874 um in the arrival
  partition), one pair on the centre line and the pitch stretched so that a pair stands just
  inside each macro column's halo. Every row ends within 0.3 um of a strap.
* In the slice, M5 straps of 0.12 um every 1.35 um over each register file, with vias to M6.
* Each partition's supply pins are the pieces of its M6 straps where the top's M7 pairs land,
  every 2.7 um with one pair on the centre line. The partition's own check then feeds it where
  the top does, and the two drops add up as the specification splits them.
* At the top, M8 and M9 pairs every 5.4 um, the densest that the wide-metal spacing allows, M7
  pairs over each partition on its pin pieces, and a halo at the partitions' sides only, so that
  the M5 straps reach the rail of the rows next to a partition.
* The bump array of the integration notes (Power bumps): 5 rows of 15 round pads of 25 um on a
  43.2 um grid, in a checkerboard of the two rails, each pad feeding its rail where that rail's M8
  and M9 straps cross under it. ``scripts/bump_sources.py`` writes those points into the top's
  sign-off configuration and ``make check-bumps`` holds them to the floorplan.

Grids that were tried on the slice and dropped:

.. list-table::
   :header-rows: 1

   * - Slice grid
     - Own solver, VDD / VSS (mV)
     - Flow result
   * - M5 of 0.216 um every 2.7 um
     - 2.09 / 2.15
     - setup -106 ps after routing, from M5 congestion
   * - M5 of 0.12 um every 2.7 um, straps of 0.216 um over the macros
     - 2.47 / 3.03
     - routed repair stopped with 257 nets left unrouted
   * - M5 of 0.12 um every 3.55 um, straps over the macros
     - 2.90 / 3.68
     - not run, ``VSS`` over 0.5%
   * - M5 of 0.12 um every 2.7 um, straps of 0.12 um over the macros
     - 2.81 / 3.03
     - kept

The development runs gave the figures below (sign-off's ``--only ir``, each with its own folder).
The whole runs of this layout are in the sign-off record.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Before
     - After
   * - ``ats_slice``
     - VDD
     - 1.06% (7.42 mV)
     - 0.436% (3.05 mV, at ``g_bank[3].u_low.u_macro``)
   * - ``ats_slice``
     - VSS
     - 1.15% (8.02 mV)
     - 0.445% (3.11 mV, at the same macro)
   * - ``ats_arrival``
     - VDD
     - 0.71% (4.94 mV)
     - 0.239% (1.68 mV)
   * - ``ats_arrival``
     - VSS
     - 0.83% (5.81 mV)
     - 0.279% (1.95 mV)
   * - ``ats_top``
     - VDD
     - not judged from bumps
     - 0.498% (3.49 mV, at an arrival edge register's clock gate)
   * - ``ats_top``
     - VSS
     - not judged from bumps
     - 0.483% (3.38 mV, at the same gate)

The top's figures count 861 mW, with each slice at 196.6 mW and the arrival partition at 66.7 mW
from their own runs. The drop at the partitions' pins is at most 0.99 mV.

The slice paid for its straps in setup slack (+7.3 to +1.7 ps at sign-off) and in global-route
overflow after repair (570 to 1,520 gcell edges over their adjusted capacity, each with free
tracks), with 0 router markers. The current per bump (about 33 mA) and the current density were
not checked, since the kit gives no limit for either.
