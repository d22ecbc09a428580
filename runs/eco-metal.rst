Late changes in metal alone (release 1.3)
=========================================

Release 1.3 makes both late changes again on spare cells that the base layout already holds, so
that only metal and via shapes change (*Dryden-ATS interleaved regulator: specification*, Spare cells). The change scripts are
release 1.2's, run through the metal-only entry of the change flow: each new cell is a claimed
spare, each new flop a claimed spare flop, and no cell is added, removed, resized or moved. ECO 1
runs on the routed base and ECO 2 on ECO 1's result, and the top of the changed revision is the
base top's own layout with the changed slice. The base layouts are those of commit 52db6e2.

.. code-block:: text

   make eco1 eco2 eco-top
   make spare-report LEVEL=ats_slice SPARE_BUILD=build/ats_slice_eco2
   make layer-diff LAYER_BASE=build/ats_slice/8_final.gds LAYER_CHANGED=build/ats_slice_eco1/8_final.gds

Spares claimed
--------------

.. list-table::
   :header-rows: 1

   * - Change
     - Spares claimed, by cell
     - By group
     - Existing cells rewired
     - Distance from the wanted place
   * - ECO 1
     - 8 ``OA211x2``
     - one in each class group
     - 8 (the class-ready gates)
     - 0.2 to 3.4 um
   * - ECO 2
     - 9 ``AO21x2``, 5 ``AND2x2``, 4 ``AOI21x1``, 2 ``AND2x4``, 2 ``INVx2``, 2 ``OR2x2``, a
       ``NAND2x1``, a ``BUFx12f`` and an ``SDFHx1``
     - 20 from the R4 groups, 5 from class groups, one each from the discard and boundary groups
     - 74
     - 1.3 to 23.6 um

Of the slice's 1,028 spares, 993 are still free after both changes, among them 67 of its 68 spare
flops and every delay cell. Each change stayed far below the 700 instances that it may touch (16 and
101, claimed and rewired together). ECO 2's boundary register of ``ctrl[7]`` is the spare flop
``spare_r4_1_47_SDFHx1``, on the clock leaf and in the chain where the base put it, and the input
buffer at the ``ctrl[7]`` pin is the boundary group's ``BUFx12f``. Six of ECO 2's ceiling selects
were claimed 21 to 24 um away, since their readers stand among the head time registers north of
the R4 groups (review row S-3).

Layers
------

``make layer-diff`` compared each revision's GDS with the one before it, layer by layer.

.. list-table::
   :header-rows: 1

   * - Change
     - Layers with changed shapes
     - Layers unchanged
   * - ECO 1
     - M2, M3, M4, M5 and V1 to V4 (XOR area 1.16, 1.03, 2.15, 0.008 um2 on M2 to M5)
     - every front-end layer, V0, M1, V5, M6, the threshold and boundary layers
   * - ECO 2
     - M2 to M6 and V1 to V5 (XOR area 1.90, 5.18, 6.37, 14.73, 5.80 um2 on M2 to M6)
     - every front-end layer, V0, M1, the threshold and boundary layers

Release 1.2's all-layer ECO 1 changed the threshold layers too (1.34 um2 of SLVT), since its new
cells were placed in the spare sites.

Beside release 1.2
------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Cells added, removed, resized, moved
     - Nets routed again
     - Setup / hold slack at 1.19 GHz
   * - ECO 1, release 1.2 (all layers)
     - 8, 1, 0, 0
     - 50
     - +16.9 / +3.8 ps
   * - ECO 1, release 1.3 (metal)
     - 0, 0, 0, 0
     - 57
     - +14.0 / +5.2 ps
   * - ECO 2, release 1.2 (all layers)
     - 70, 0, 41, 18
     - 473
     - +19.4 / +4.2 ps
   * - ECO 2, release 1.3 (metal)
     - 0, 0, 0, 0
     - 89
     - +14.8 / +4.2 ps

Both revisions pass their whole sign-off runs at 1.19 GHz with the locked limits (*Sign-off runs*,
Record runs of release 1.3): 29 checks each, the frozen table's six items with no change, and the
goals of zero cells added, removed, resized and moved. The equivalence checks prove the claimed
spare flop to be ``pass_late``, the new register of the patched RTL, though it keeps its spare
name. The worst setup path of both is the base's port path into ``in_entry[112]``, and the changes'
own paths have more slack than that. Hold is worst on port paths into the lane input registers
(+4.2 ps). The static drop, 0.44% on each rail, is the base's.

Runs that failed
----------------

The first two bases with spares did not serve ECO 2.

* On the first, the discard group stood at the ``r5_discard`` flop, 19 to 36 um from the readers
  where ECO 2 splits its buffer tree, and an inverter of ``r5_pass`` came from the spread. The
  queue counters then missed by 71.1 ps at 800 ps and 31.1 ps at 840 ps (14 endpoints). Each class
  group, which stands beside those readers, now holds an ``OR2x2`` and an ``AND2x2``, and ECO 2
  shares one ``INVx2`` by ``r5_pass`` among its splits (review row S-1).
* On the second, repair had left a ``NAND3`` on a gate that ECO 2 copies, and no spare offered
  that function, so the change stopped. The change flow now builds such a cell from two-input
  spares by its Liberty function, and the R4 groups hold ``OR2x2``, ``INVx1`` and ``NOR2x1`` for it.
  The base that was finally kept needs no such cell, so the composition was tried by a probe that
  asked for a ``NAND3`` on it: five spares, equal to ``NAND3`` on 128 random patterns.

Two probes of the change flow's guards on the same base stopped as they must: a flop asked for on
``axi_clk`` found no spare on that clock, and with the instance limit set to 3 a change of 5
instances stopped.

At 800 ps
---------

As in release 1.2, the changed revision is timed at 800 ps and recorded without a bar (``make
eco-timing-1250``). It misses by 8.7 ps, in the slice alone and flat (TNS -10.2 ps in the slice,
-34.9 ps flat over the four slices), on the path from ``u_recompute.r4_deadline[4]`` through the
late decision and ECO 2's claimed ``AND2x4`` of the head load into ``u_heads.age_this[95]``. Hold
at 800 ps is +5.0 ps at the fast corner. Release 1.2's all-layer ECO 2 missed 800 ps by 16.9 ps
on the R4 group time into the head time registers. The changed revision is therefore signed off at
1.19 GHz only, as in release 1.2.
