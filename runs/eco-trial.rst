ECO trial: both late changes on the routed slice
================================================

Both late changes of the specification's section on planned changes were tried as scripts on the
routed slice of commit a6f8143, before the netlist freezes, to see whether the floorplan, the
spare sites and the clock tree that freeze with it leave room for them. ``make eco1`` patches a
copy of the RTL with ``eco/eco1/rtl.patch``, synthesizes it with the slice's own script, runs
``eco/eco1/change.tcl`` on ``build/ats_slice/8_final.odb``, routes the touched nets, repairs
misses one corner a session, fills and extracts. ``make eco2`` does the same from the first
revision's result with ``eco/eco2/rtl.patch`` on top, so the second revision holds both changes.
The RTL, constraints and stage scripts of the base were not changed.

How the changes are found
-------------------------

ECO 1 has no single net for "credit is not zero". Synthesis folded the test into one AND-OR gate
per class (an AO33 for class 0 and AO32 gates for the others), where the four credit bits enter
as a product of the flops' QN outputs. The script follows the logic that depends on the credit
flops alone, takes every gate where other signals join it, and keeps the gates whose truth table
over the 16 credit values and all other inputs depends on the count only through a test against
zero. Exactly one such gate turned up per class. A new OA211 per class makes ``credit < 3`` from
the QN outputs, the script tries it on one credit pin at a time until the gate's table equals
the threshold's, and checks the table again on the rewired gate. The counter's own update logic
keeps reading the flops.

ECO 2 works on 128-bit random simulation of the netlist, with every register and input port as
a free input, against the RTL's R4 functions computed in the script. That finds the three gates
that make ``scheduler_late``, the late decision, and the gate that makes ``r4_valid && !late``.
The script then gives ``scheduler_late && !pass_late`` to every gate under them that reaches
only the head time registers, copies the one gate that also feeds the late decision, ORs a
passed late head into the head load and ``r5_pass``, gives ``ctrl[7]`` an input buffer like every
other port, and splits the buffer tree of ``r5_discard`` so that the queues, the pending list and
the drop lane read ``r5_discard && !r5_pass`` while
``evt_discard`` and the scan chain keep the flop itself. The register ``pass_late`` takes its name
and cell from the synthesized changed RTL, swapped for its scan flop as in the scan stage. Before
it returns, the script simulates again with ``pass_late`` free and compares the inputs of
``r5_pass``, ``r5_discard``, ``pass_late``, ``drop_residence_valid``, both ``evt_discard`` bits and
all 48 bits of the head time (54 in all) with the changed RTL.

Both checks were seen to fail on a bad input. With one class-3 pin rewired to a single credit
bit, ECO 1 stopped with ``class 3, no gate takes the credit count through a test against zero``.
With one head-time mux gate of the first revision swapped for its OA twin, ECO 2 stopped with
``random simulation differs from the changed RTL at load_time[2]``. The ECO 1 layout checked
against the unchanged RTL gave ``Verdict: NOT-EQUIVALENT (exit 1)`` after 133 s.

Results
-------

Slack of the changed paths is the worst slack through every added or rewired cell, read with
the flow's timer on each database with its own extraction, one corner a session (``make
eco1-paths``, ``make eco2-paths``). "Before" is the same cells, or the gates they replace, on
the database that the change started from. The limit for each cell count is 700, the
specification's 1% of a 70,000-cell slice (the base layout holds 76,434 instances without fill
and taps).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 8, 0, 0, 0
     - 12, 0, 7, 2
   * - cells from the change script, then from repair
     - 8 OA211, none
     - 11, then 1 buffer and 10 resized
   * - changed paths, setup at SS, before / after
     - +54.4 / +54.2 ps
     - +43.7 / +3.1 ps
   * - changed paths, hold at FF, before / after
     - +56.0 / +58.1 ps
     - +35.0 / +32.7 ps
   * - whole slice at SS, flow extraction, setup / hold at FF
     - +0.8 / +5.1 ps
     - +1.3 / +4.4 ps
   * - sign-off ``slack``, setup / hold
     - +1.4 / +5.4 ps (base +1.7 / +4.8)
     - +2.7 / +5.2 ps, ``electrical`` pass
   * - router violations after the change
     - 12, 0 after three passes
     - 12, 0 after five passes
   * - equivalence to the changed RTL (own job, sign-off ``equiv`` and ``rtl``)
     - equivalent (22 s), pass, pass
     - equivalent (30 s), pass, pass
   * - new cells from the gates they join
     - 0.27 to 0.89 um
     - 0.29 to 2.43 um, the input buffer at its pin
   * - new cells in the reserved boxes
     - none, 120 to 142 um away
     - none, 29 to 176 um away

The worst changed paths after the change, at SS:

* ECO 1, +54.2 ps: credit flop of class 4 through the rewired AO32 ``_059775_`` and the grant to
  ``u_heads.eligible[109]``. The new OA211 adds nothing to the slowest input of that gate.
* ECO 2, +3.1 ps: R4 registers through the late decision ``remap10647`` and the new AO31
  ``eco2_load_pass`` into the head load (``u_heads.head_valid[5]``). It was +43.7 ps before,
  and -28.3 ps at 196 endpoints before the repair step resized ten cells.
* ECO 2, +8.8 ps: ``r5_discard`` through the new AND2 ``eco2_discard_valid_0`` into the queue
  counts. It was +88.3 ps before. The AND2 reads ``r5_pass``, whose flop stands 130 um away.
* ECO 2, +13.7 ps: port ``ctrl[7]`` through its new input buffer and ``eco2_pass_late_reset`` to
  ``pass_late``. The pin is on the north edge and the flop next to the R4 pass logic at
  (41.8, 41.2) um, 150 um of wire that the buffer drives.

The new flop ``pass_late$_SDFF_PP0_`` hangs on the existing leaf ``clknet_leaf_65_core_clk``, which
now drives 26 clock pins (the widest leaf drives 29), with 36.4 ps of slew at SS and 26.3 ps at
TT. It sits in its chain right after ``u_recompute.r4_arrival[33]``, 0.3 um away, and
``build/ats_slice_eco2/scan_chains.json`` is traced again from the layout, so the chain count
stays three (chain 0 now holds 6,165 flops with 6,363 inversions). The scan shift simulation of
the ECO 2 netlist passed: 3 chains, 18,494 flops, 128 bits through each.

A few lines from the logs::

    eco1: class 4 enters at _059775_ (AO32x2_ASAP7_75t_SL), pins A2 now read eco1_class4_below_threshold
    eco1: 8 entries rewired, 8 cells added, 0 removed ()
    eco2: scheduler_late made at _044433_, net3999, net9673, late at net9590, r4_valid && !late at _044534_
    eco2: pass_late$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R) on leaf clknet_leaf_65_core_clk, 25 + 1 pins (widest leaf 29), ...
    eco2: 54 register inputs agree with the changed RTL on 128 random patterns
    [INFO RSZ-0051] Resized 10 instances: 5 up, 0 up match, 0 down, 5 VT
    route: 0 violations left by the router

What went wrong on the way
--------------------------

The first ECO 2 script wired ``evt_discard`` and the scan input straight to the QN of
``r5_discard``. That put 130 um of wire on an x1 flop output, and the queue counts missed by
503.5 ps. The script now splits the flop's existing buffer tree at the node where its readers
part, so every reader keeps its buffers. A copy of a gate that must give the inverted value is
now the complement cell (a NAND2 for the AND2x4) rather than a copy and an inverter, which took
20 ps off the late decision. Both revisions first failed the sign-off netlist reader because a
new cell and its output net had one name, so the procedures that add them now refuse a name that a cell or net
already has. Sign-off's ``electrical`` check then failed ``port_buffers`` on ``ctrl[7]``, which met
the new AND2 with no buffer between, and the script now copies the input buffer of ``ctrl[0]``
to the pin of ``ctrl[7]``. That also took the port path from +1.4 to +13.7 ps.

The reserved boxes were not used. The floorplan keeps its twelve boxes in a row at y 4.86 to
8.1 um along the south edge, where the plan put the selector and the R4 stage, but the placement
region of the south strip was dropped during closure, and the placer put the class-ready gates
at y 128 to 150 um and the R4 pass logic near (40, 40) um. Legalization put every new cell in
free sites next to its gate instead. That worked here at about 68% utilization, but it is not
the margin that the plan promised. The base would keep it by placing the reserve boxes after
global placement, next to the cells of ``u_selector`` and of R4 (``u_recompute.r4_*`` and their
cones), rather than at a fixed height. The ECO 2 paths at +3.1 and +8.8 ps also leave little margin
for the sign-off extraction. Taking ``r5_pass`` from a buffer of its own tree near the queues
would give some back. The head-load path lost about 70 ps to the change before repair, so the
base would need that much margin there, for example a synthesis path margin on the head-valid
registers like the one that the eligibility flags already get.

Second trial, on the base with spare sites next to the logic
------------------------------------------------------------

The first trial led to two changes of the base. The slice's placement stage now puts spare sites
where the changes land, right after global placement: a small hard blockage at the centroid of
each class's credit counter, one at the R4 time registers and one at the R5 discard flag, which
legalization clears. The final stage fills them as before, and keeps their boxes in the database
as the property ``spare_sites``. ``apply_eco`` reads that property, removes the fillers and moves
each added cell to the middle of the box nearest to where the change script put it before
legalization, so a new cell lands in the spare sites unless it is an input buffer at its pin.
The base slice came out better than before (flow setup +2.8 ps and hold +7.8 ps at FF, against
+1.0 and +4.6). Both changes were run again on it, at commit 8f41cf3, with the same scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - cells from the change script, then from repair
     - 8 OA211, none
     - 10, then 6 resized
   * - new cells in the spare sites
     - 8 of 8, each in the box of a class (classes 1 and 4 share the box of class 4)
     - 9 of 10: seven in the R4 box, two in the box of class 5, and the input buffer of
       ``ctrl[7]`` at its pin
   * - distance the cells were moved into a box
     - 1.7 to 7.0 um
     - 3.3 to 7.8 um
   * - changed paths, setup at SS, before / after
     - +69.7 / +69.6 ps
     - +36.1 / +2.3 ps
   * - changed paths, hold at FF, before / after
     - +66.7 / +69.6 ps
     - +28.6 / +28.4 ps
   * - whole slice, flow extraction, setup at SS / hold at FF
     - +2.8 / +7.8 ps
     - +2.3 / +7.7 ps
   * - router violations after the change
     - 0
     - 0
   * - equivalence to the changed RTL (own job)
     - equivalent
     - equivalent (15 s)

ECO 2 missed setup by 32.9 ps at 257 head-valid endpoints after the change, before the repair
step resized six cells. Its worst changed path after repair is the new port path from
``ctrl[7]`` through the input buffer at the north pin and 150 um of wire to ``pass_late`` in the
R4 box (+2.3 ps), and the head-load path through ``eco2_load_pass`` follows it. The flop stands by
the logic it feeds, so the wire is on the port path, which has the 252 ps that the port budget
leaves inside the slice. The new flop hangs on the existing leaf ``clknet_leaf_193_core_clk``
(24 + 1 pins, the widest leaf drives 29) and sits in chain 0 right after
``u_recompute.r4_arrival[35]``.

Sign-off of the changed revision
--------------------------------

``make signoff-eco SIGNOFF_FLAGS=--record`` ran on the clean clone that had just signed off the
base (commit 83fda0b, the base layouts of commit 8f41cf3 unchanged). It built both changes
and the top's merged GDS, and ran the whole sign-off run of each changed level.

``ats_slice_eco1`` passed: 29 checks, with ``frozen`` (ports, pins, pin order, outline and clock
tree unchanged against the base) and the cell-count goals (8 added, 0 removed, resized or moved,
against 700). Setup +6.3 ps, hold +7.6 ps, drop 0.44% and 0.45%, mutants 28 of 30 and 20 of 20,
and the extra bench's ``test=threshold`` passed in the coverage and mutant runs.

``ats_slice_eco2`` failed ``electrical``: the reset gate of the new ``pass_late`` flop read
the enable register's reset branch by the north pins, 150 um away, which gave 404 ps of slew at
SS against 320::

    fail slew/func/SS: 1 pins over; worst eco2_pass_late_reset/A 0.4038 ns (at most 0.32)

The change script now takes that reset from the branch of the ``rst_n`` tree, in the same
polarity, whose driver is nearest to the flop (43 um), and gives ``ctrl[7]`` a BUFx12f input
buffer for its 150 um wire. ``--only electrical,slack`` then passed (commit 9033eb8), and the
whole run of ECO 2 on the same clone passed: 29 checks, 10 cells added and 4 resized, none
removed or moved, setup +6.2 ps, hold +7.5 ps, drop 0.44% and 0.45%, mutants 28 of 30 and 20 of
20. The first ``make signoff-eco`` was stopped at that point, so ECO 2, the top and the ECO
benches ran in a second invocation of the same steps.

The top of the changed revision keeps the base's final DEF and is timed with the changed slice's
views and merged with its GDS. Its first run passed 29 checks and failed only ``frozen``, which
refuses a start that is the final layout itself, so its configuration has no ``[frozen]`` table
(commit 2c23e05). The run without it passed 29 checks (setup +25.1 ps, hold +13.0 ps, drop 0.56% and 0.50%).

Release run
-----------

``make release`` on a clean clone of commit a0d0d66 (*Sign-off runs*, Release 1.0) made both
changes again from the rebuilt base and gave the same final DEF for each, byte for byte. Under the
release bars ``ats_slice_eco1``, ``ats_slice_eco2`` and ``ats_top_eco`` each gave SIGNOFF PASS with
30 checks (the record check now compared their figures with ``runs/signoff.csv``), with the same
instance counts (8 added; 10 added and 4 resized), slack and drop as above. In the same run the
scan shift passed through the changed slice (3 chains, 18,494 flops) and the changed top (16
chains, 85,179 flops), and the changed revision's flat timing gave +3.3 ps of setup slack, on a
path through ``eco2_late_select_1``, and +7.8 ps of hold. ``make eco-bench`` passed 13 and 14 runs.

Release 1.1
-----------

Both changes were made again by the same scripts on the 1.1 base's routed slice, ECO 1 first and
ECO 2 on its result, after the duration split of review row P-1a (*Release 1.1: the duration split of review row P-1a*). The
new netlist forced changes in both scripts, since each finds its cells by logic function and
synthesis had built the logic differently. Each change is a commit of its own.

* ECO 1 stopped at class 1 (``no rewiring of _062842_ gives the threshold``). Synthesis handed
  that class's ready gate, an OA33, the count's test against zero in the other sense, so
  ``credit < 3`` fits no pin. The script now also tries the inverse compare, ``credit >= 3`` (an
  OAI211 on the same register outputs), and builds each compare only where a pin takes it. Class
  1 takes the inverse and the other seven the compare, 8 cells as before, and every class's gate
  is still checked against the threshold's table.
* ECO 2 found no gate making ``r4_valid && !late``. The head load is now made only as its
  complement, by an AO331 that reads ``r4_valid`` outside the R4 cones that the script searched,
  and ``r5_pass`` takes ``r4_valid``, the reset and ``!late`` in one AND3. The script now looks
  among the gates that read ``r4_valid`` too. Where it finds the complement, it ANDs it with
  ``!(pass_late && r4_valid)``, which equals the changed head load there and keeps the late
  decision, 75 ps later than the term's own inputs, out of that path. Where ``r5_pass`` reads
  the late decision itself, that pin takes ``late && !pass_late``.
* The random simulation then differed from the changed RTL at the head time registers, where
  synthesis had merged S with ``use_scheduler`` into the ceiling's select, ``use_scheduler &&
  !S``. That select now gains ``use_scheduler && pass_late``.
* The first version that passed the simulation missed setup by 176 ps before repair, and repair
  resized 1,745 cells, far over the 700 allowed. One AO21 in R VT drove all 22 mux selects of the
  load time. The new gates are now of the fastest threshold and serve four pins each, and the
  head load no longer waits for the late decision: the change then missed by 88 ps before repair,
  and repair resized 112 cells and added 2 buffers.

One failure of the script's own check was a fault in the script: a loop variable named ``group``
overwrote the words of ``r4_group`` that the check compares with, and the load time differed in
every bit. The check then caught a real fault in the next version, the missing ceiling select.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1, release 1.0
     - ECO 1, release 1.1
     - ECO 2, release 1.0
     - ECO 2, release 1.1
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 8, 0, 0, 0
     - 8, 0, 0, 0
     - 10, 0, 4, 0
     - 29, 0, 112, 1
   * - new cells in the spare sites
     - 8 of 8
     - 8 of 8
     - 9 of 10
     - 26 of 27 (the ``ctrl[7]`` input buffer stays at its pin)
   * - nets routed again (sign-off ``frozen``)
     - 48
     - 51
     - see the release 1.0 record
     - 334
   * - whole slice, flow: setup at SS / hold at FF
     - +2.8 / +7.8 ps (base)
     - +6.5 / +5.3 ps
     - see the release 1.0 record
     - +5.3 / +5.3 ps
   * - sign-off ``slack``, setup / hold
     - +6.3 / +7.6 ps
     - +7.7 / +4.8 ps
     - +6.2 / +7.5 ps
     - +8.2 / +4.9 ps
   * - router violations, sign-off DRC
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - drop, worse rail
     - 0.45%
     - 0.44%
     - 0.45%
     - 0.44%

The figures of release 1.1 are from the record run on a clean clone of commit 2743276
(*Release 1.1: the duration split of review row P-1a*), where ``ats_slice_eco1`` and ``ats_slice_eco2`` each gave SIGNOFF PASS
with 29 checks, the ``[frozen]`` table and the cell-count goals included, and equivalence with the
patched RTL proved by the sign-off command. ``ats_top_eco`` gave SIGNOFF PASS with 29 checks
(+12.0 / +3.4 ps, the base top's own layout with the changed slice's views). In the same run the
scan shift passed through the changed slice (3 chains, 18,494 flops) and the changed top (16
chains, 85,175 flops), the changed revision's flat timing gave +5.4 ps of setup and +5.3 ps of
hold, and ``make eco-bench`` passed all twelve runs of each revision.

Not run or not checked
----------------------

* In the first trial, the bench on the changed RTL and every check but ``frozen``, ``equiv``,
  ``rtl``, ``slack``, ``electrical`` and ``goals``. The whole runs of the changed revision above
  cover them since.
* Before commit 33df4ec, the scan shift simulation and flat timing of the changed revision, which
  ``make signoff`` ran for the base only. ``make eco-checks`` runs them since, within ``make
  signoff``, and they passed in the release run.
* Equivalence covers functional mode with ``scan_en`` held at 0, as for the base.
* Until release 1.1 the changes' own runs (``test=threshold``, ``test=pass_late``) stood in an
  extra bench, which the sign-off command does not count at a release, so release 1.0's runs of
  the changed revision judged coverage and mutants on the base runs alone. They now follow
  ``test=withhold`` and ``test=epoch_write`` in the changed revision's own twelve runs.
* The ``spare`` column of ``make eco1-paths`` and ``make eco2-paths`` reads the floorplan's old
  reserve row, not the boxes placed after global placement, so it shows no cell in a spare box.
  The counts above come from the change's own log.

Release 1.2
-----------

Both changes were made again by the same scripts on release 1.2's routed slice (commit f38c642,
laid out at 800 ps), ECO 1 first and ECO 2 on its result. Synthesis of that slice, at the longest
search with margins on the R2 to R4 paths, built the logic differently again, and both scripts
needed changes the netlist forced. The changes keep the function, and each is a commit of its own.

* ECO 1 found a class whose ready gate it replaces outright, and removed that gate
  (``remap8734``); freeing the locked cells again after legalization then touched the removed
  object and stopped the change. The flow now frees them by name and skips a removed one
  (commit 851c6db). 8 cells added, 1 removed.
* ECO 2 found no net for the late decision alone. The head load ``r4_valid && !(late &&
  !pass_late)`` equals the old term or ``r4_valid && pass_late``, so the script no longer needs
  it, and builds the second form (an AO21 in place of the AO31).
* It found no net for ``use_scheduler`` either. The ceiling's select gains ``use_scheduler &&
  pass_late``; within that select, ``use_scheduler && S``, which synthesis makes for the group
  select, gives the same function, and stands in for it.
* The script's random simulation then differed from the changed RTL at 14 of the 48 load-time
  bits (19 to 24, 33, 37 to 40, 42, 44 and 45): synthesis had folded their selects into per-bit
  gates, which no select net reaches. Those bits now get a 2:1 choice at the root of their tree
  to the head time registers, the ceiling when ``use_scheduler && S && pass_late``, else the
  value they had.
* That version agreed with the changed RTL on 128 random patterns, and the sign-off command's
  equivalence check found the same 14 bits wrong in all 128 head time registers (1,792 register
  inputs). Under plain random words a carry into bit 16 + k of the scheduler runs on in one
  pattern of 2^k, so a bit of the scheduler itself had passed for a high bit of its ceiling. The
  scheduler's words now get a run of ones of random length above a fraction that is not zero, and
  where a ceiling bit stands as no net it is rebuilt as the scheduler's bit XOR the incrementer's
  carry into it, from the longest carry prefix that stands as a net (commit 70aa8fd). The
  equivalence check then passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1, release 1.1
     - ECO 1, release 1.2
     - ECO 2, release 1.1
     - ECO 2, release 1.2
   * - cells added
     - 8
     - 8
     - 29
     - 70
   * - cells removed
     - 0
     - 1
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 112
     - 41
   * - cells moved
     - 0
     - 0
     - 1
     - 18
   * - setup / hold slack at 1.19 GHz (sign-off)
     - +7.7 / +4.8 ps
     - +16.9 / +3.8 ps
     - +8.2 / +4.9 ps
     - +19.4 / +4.2 ps
   * - drop VDD / VSS
     - 0.44% / 0.44%
     - 0.44% / 0.44%
     - 0.44% / 0.44%
     - 0.44% / 0.44%

The whole runs of ``ats_slice_eco1`` and ``ats_slice_eco2`` gave SIGNOFF PASS with 29 checks,
equivalence to the patched RTL proved at every register, and the ``[frozen]`` table and the
cell-count goals met (*Sign-off runs*, Record runs of release 1.2). The first whole run of
``ats_slice_eco2``, on the version before commit 70aa8fd, failed its equivalence check as above
and was stopped.
