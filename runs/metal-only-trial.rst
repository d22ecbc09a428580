Metal-only trial: ECO 1 on spare cells of release 1.2's slice
=============================================================

Before spare cells went into every level, ECO 1 was made in metal alone on a scratch copy of
release 1.2's routed slice (the base layout of commit f38c642), to see what the sign-off command's
frozen check compares, how the equivalence checks treat spare flops, and what the incremental
router touches.

The trial base
--------------

``flow/ats_slice/spare_trial.tcl`` read the routed slice, took out the fill, and placed 26 spares
with all other cells locked: two ``OA211x2`` and a ``NAND2x1`` at the mean place of each class's
credit counter, a ``BUFx4`` and an ``SDFHx1`` by the R4 group registers, and 17 ``TIELOx1``. The
flop went onto the clock leaf and scan enable of ``u_recompute.r4_group[0]``, between it and the
next flop of its chain, with D tied low. Legalization seated the spares in the sites that release
1.2 had kept for its changes, the tie nets were routed incrementally (0 violations), and the rows
were filled again. That database is the trial's base.

.. code-block:: text

   make LEVEL=ats_slice BUILD_DIR=build/trial13 THREADS=3 run-script \
       SCRIPT="-log build/trial13/logs/trial_base.log flow/ats_slice/spare_trial.tcl" \
       TRIAL_FROM=<release 1.2 slice>/8_final.odb

The change
----------

``eco/eco1/change.tcl`` ran unchanged through the metal-only entry of the change flow
(``apply_metal_eco``). Each of its eight new ``OA211x2`` became a claim of the nearest free spare
of that cell, 0.2 to 3.3 um from where the script wanted it, and the one gate that the old test
alone read was left in place, unread. No cell was added, removed, resized or moved, the fill was
not touched, and the 56 nets that the change touched (eight compare outputs, the credit bits that
now also feed the compares, the rewired pins and the tie nets that lost loads) were routed again:
global route incremental, then detailed route in 3 s with 0 violations.

.. code-block:: text

   eco: eco1_class0_compare claims spare_class0_1_OA211x2 (OA211x2_ASAP7_75t_SL), 0.7 um from where the change wants it
   ...
   eco: metal only, 8 spares claimed, 1 cells left unread, every cell in its place
   eco: 8 cells added, 0 removed, 8 rewired, 56 nets routed again

The flow's own timing at 800 ps, slow corner: the release 1.2 base +8.6 ps, its all-layer ECO 1
+8.6 ps, the trial's metal-only ECO 1 +4.4 ps (hold at the slow corner +7.5 ps).

The sign-off command's logic group
----------------------------------

The trial's configuration was ``ats_slice_eco1`` with the trial's files and a ``[frozen]`` table
that keeps ``base_layers``, ports, pins, pin order, outline and clock tree against the trial base.
``signoff run ... --only logic`` gave SIGNOFF PARTIAL with all six logic checks passing: size,
structure, crossings, equiv (18,494 of 18,494 next states), frozen (``base_layers``: 0 changes,
figures cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 56) and rtl
(18,830 of 18,830 next states).

Three probes, each a copy of the trial's final DEF with one edit, ran the frozen check alone:

.. list-table::
   :header-rows: 1

   * - Edit
     - Frozen check
   * - one filler moved up a row
     - FAIL, ``base_layers``: the filler gone from its place and new at another
   * - one unclaimed spare in another threshold (``NAND2x1`` SLVT to LVT)
     - FAIL, ``base_layers``: the cell gone and a new one at the same place
   * - one claimed spare renamed (in the components and in every net)
     - PASS

What was seen
-------------

* ``base_layers`` compares every instance, fill included, by cell and place. It does not compare
  names, so a claimed spare keeps its spare name and nothing is gained by renaming it. Names are
  compared by the netlist and logic items, which a metal-only change does not keep.
* ``nets_rerouted`` counted exactly the 56 nets that the change script noted: the incremental
  router touched no other net in this trial.
* The unclaimed spare flop, with D tied low and its output only on the next scan input, did not
  disturb either equivalence check: both compare with ``scan_en`` held at 0, where no output sees
  it. The equiv check's register count (18,494) includes it, and its clock count (18,493) does not.
* ECO 1 adds no register, so the trial did not show how a claimed spare flop is matched to a new
  register of the patched RTL. ECO 2 on release 1.3's base shows it (ECO record).

The trial changed nothing in the project's flow except the metal-only entry of the change flow,
which release 1.3 keeps. The trial's databases and configuration were scratch files and are not
kept.
