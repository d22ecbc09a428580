ECO 2 at 800 ps on release 1.4's slice
=======================================

Release 1.4 made both late changes again in metal alone on the new slice, and the changed revision
passed sign-off at 1.19 GHz. At 800 ps, which the release times without a bar, it missed by 30.0 ps
where release 1.3's had missed by 8.7 ps. The base slice itself lost little with its new placement,
so the late changes now cost almost three times what they cost before. We mended ECO 2's script
alone and made the change again on release 1.4's routed slice (ECO 1's result, which is unchanged).
The figures below are the slice alone at 800 ps, functional mode, slow corner, from the final
stage's report of ``make eco2`` and from ``make eco-timing-1250``, which agree.

.. list-table::
   :header-rows: 1

   * - Slice at 800 ps
     - Base, slow
     - Changed, slow
     - TNS of the changed slice
     - Cost of the two changes
   * - release 1.3 (commit 26295f1)
     - +2.4 ps
     - -8.7 ps
     - -10.2 ps
     - 11.1 ps
   * - release 1.4, ECO 2 of commit 9a38972
     - +0.8 ps
     - -30.0 ps
     - -2,289.3 ps
     - 30.8 ps

ECO 1 costs nothing at 800 ps (its result times at +0.8 ps, as the base does), so all of the time
went in ECO 2.

The worst path
--------------

The worst path ran from ``u_recompute.r4_group[31]`` through the R4 compare into
``use_scheduler`` and out through ECO 2's ceiling select into the load time of the head time
registers::

    762.1 ^ _060378_/Y (AO332x2_ASAP7_75t_SL)          use_scheduler, 6 loads
    790.6 ^ _092469_/Y (AND2x2_ASAP7_75t_SL)           use_scheduler && !S
    809.6 ^ rebuffer21170/Y (BUFx6f_ASAP7_75t_SL)
    839.0 ^ spare_r4_3_38_OR2x2/Y (OR2x2_ASAP7_75t_SL)  eco2_ceiling_select_12
    893.3 ^ _092615_/Y (AO332x2_ASAP7_75t_SL)          load time, bit 44
    ...
   1075.5 ^ u_heads.g_head[20].time_register[44]/D     slack -30.0 ps

Release 1.4's synthesis makes the ceiling select ``use_scheduler && !S`` (``_092469_``,
``_060387_``) and ``use_scheduler && S`` (``remap10928``, ``remap10836``) from S itself. The
late selects on S's leaves had already changed those gates, since they reach the head time
registers: ``_092469_`` read ``!S || pass_late`` and so made ``use_scheduler && (!S ||
pass_late)``, which is the changed ceiling select. The script had found the gates as roots on the
unchanged netlist, though, and put a second select after each: ceiling selects 8 to 20, with
``eco2_scheduler_pass`` and its complement loading ``use_scheduler``, and late selects 6 and 7.
Those gates changed no value and sat in series on the load time, and the slack of
``use_scheduler`` at ``_092469_`` fell from +14.5 ps in the base to -30.0 ps. Release 1.3's worst
changed path ran through another select into ``u_heads.age_this[95]``; its netlist was not
searched for the same structure.

Two more costs stood behind the -30.0 ps paths and came out once they were gone. A discard split
of the AND form read the QN of ``r5_pass`` on a wire of about 70 um to its spare, which took the
flop's slew to 184 ps and cost its own readers (``flow_this``) 115 ps, and the head load's pass
term was an ``AND2x4`` after the gate that makes ``!r4_valid || late``, claimed 5.9 um away, which
cost ``age_this`` and ``head_valid`` 29 ps.

Attempts
--------

Each attempt is a commit of ``eco/eco2/change.tcl``, run with ``make eco2`` on the same ECO 1
database (4 threads), and timed by the final stage's report.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Setup WNS / TNS
     - Spares claimed, instances changed
     - Worst path after
   * - before
     - 9a38972
     - -30.0 / -2,289.3 ps
     - 32, 111
     - ceiling select 12 into the head time registers
   * - 1, no second select
     - 03d95cb
     - -11.1 / -126.6 ps
     - 15, 45
     - ``r5_pass`` QN into ``flow_this`` (21 endpoints)
   * - 2, pass term on inputs, buffered ``!r5_pass``
     - 89747de
     - -4.4 / -7.7 ps
     - 16, 47
     - late select 2 into the group select (3 endpoints below zero)
   * - 3, inverter bypass
     - 36c2caa
     - -6.9 / -33.1 ps
     - 16, 47
     - late select 3, its root slowed
   * - 2 again
     - 36016b6
     - -4.4 / -7.7 ps
     - 16, 47
     - late select 2 into the group select

Attempt 1 takes the roots in order of logic depth and, before it puts selects on a root's leaves,
simulates the root again. A root that carries the changed value already takes no select, and one
that carries neither the old nor the changed value stops the change::

    eco2: _023083_ carries the changed late decision already and takes no select
    eco2: net10525 carries the changed late decision already and takes no select
    eco2: _055283_ carries the changed ceiling select already and takes no select
    eco2: _023091_ carries the changed ceiling select already and takes no select

Attempt 2 reads the timing of the database that the change starts from, with that database's own
extraction, and puts the head load's pass term on inputs of ``remap21422`` (which makes ``!r4_valid
|| late``) or of the gates that feed it alone. Random simulation lists every single input and pair
that gives the changed term, and the pair whose worst input has most slack is taken. Late enters
that gate twice, as ``use_scheduler && S`` and as the group's own late compare, so one input
takes ``pass_late`` ORed in and the other ``!pass_late`` ANDed in::

    eco2: the head load's pass term goes on remap21422/A1 (or), remap21421/A1 (and), worst slack 27.7 ps before the change

Splits of the AND form now take ``!r5_pass`` from one ``BUFx4`` by the flop, as the OR form took
``r5_pass`` from an inverter there since release 1.3.

Attempt 3 aimed at what was left. Late select 2 is an ``AND2x2`` after the inverter
``rebuffer9216``, which serves the group select ``_092468_`` alone, and the pair costs 25.3 ps
over the base's path (+20.9 ps there). A ``NOR2`` reading the inverter's input in its place saves
a stage, but the nearest ``NOR2`` spare stands 3.9 um away in the spare strip, so its wire moved
onto the root ``_060272_`` (3 loads and 3.3 fF before, 4 and 5.2 fF after), the root slowed, and
the path through late select 3 fell from +0.9 to -6.9 ps. The R4 spare groups stand 3 to 4 um
from these gates, so the inverter's stage is cheaper than that wire on the root, and attempt 3 was
taken back.

Result
------

The change of commit 36016b6, as built for the record runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (9a38972)
     - After (36016b6)
   * - slice alone at 800 ps, setup WNS / TNS
     - -30.0 / -2,289.3 ps
     - -4.4 / -7.7 ps
   * - flat at 800 ps, setup WNS / TNS
     - -30.0 / -9,157.0 ps
     - -4.4 / -30.9 ps
   * - slice alone at 800 ps, hold at the fast corner
     - +4.2 ps
     - +4.5 ps
   * - flat at 1.19 GHz, setup / hold (own check)
     - +10.0 / +4.8 ps
     - +29.4 / +4.8 ps
   * - spares claimed by ECO 2
     - 32
     - 16
   * - cells rewired, nets routed again
     - 79, 75
     - 31, 43
   * - spares free after both changes
     - 965 of 1,005
     - 981 of 1,005

Every select into the head time registers and the head load, by the worst slack at 800 ps through
the gate that it feeds, on the base slice and after the change (``make eco2-paths``, slow corner).
No ceiling select of its own is left, since the gates that make the ceiling select read late
select 1:

.. list-table::
   :header-rows: 1

   * - Select
     - Feeds
     - Base
     - After
   * - late select 1, ``OR2x2``, ``!S || pass_late``
     - ceiling select gates ``_092469_`` and ``_060387_``
     - +14.5 and +26.6 ps
     - +4.3 and +16.3 ps
   * - late select 2, ``AND2x2``, ``S && !pass_late``
     - group select ``_092468_``
     - +9.6 ps
     - -4.4 ps
   * - late select 3, ``AND2x2``
     - ``use_scheduler && S`` gates ``remap10928`` and ``remap10836``
     - +15.2 and +52.7 ps
     - +0.9 and +37.5 ps
   * - late select 5, ``OR2x2``
     - load-time gate ``_092475_``
     - +93.1 ps
     - +78.8 ps
   * - pass term, ``OR2x2`` and ``AND2x2``
     - head load ``remap21422`` and ``remap21421``
     - +19.4 ps
     - +1.1 ps

The changed revision now misses 800 ps by 4.4 ps, inside release 1.3's 8.7 ps, in the slice alone
and flat (four slices, so four times the TNS). It does not meet 800 ps, so it is signed off at
1.19 GHz only. What is left is late select 2, on 3 head time register endpoints, where the base
path holds +20.9 ps and a gate and two 3.6 um wires to the spare strip cost 25.3 ps. The next
paths are the base's own (+1.1 ps and above) and the changed paths through late select 3 (+0.9 ps)
and the pass term (+1.1 ps).

No cell is added, removed, resized or moved. Only M2 to M6 and V1 to V5 differ from the base
slice's GDS (``make layer-diff``), the router left no violation, and the change's own random
simulation agrees with the changed RTL at all 54 register inputs it compares. With the pass term's
validity test taken out of a copy of the script, the same simulation stopped the change with
``random simulation differs from the changed RTL at r5_pass``: the plan then took
``remap21421/B`` ANDed with ``!pass_late`` alone, the input with most slack, which does not give
the changed term. The scan shift passes through the changed
slice (3 chains, 18,559 flops) and the changed top (16, 85,527).

The project's equivalence check of the changed slice had no answer on this layout, nor on that of
commit 9a38972: the flop that holds ``pass_late`` is a claimed spare and keeps its spare's name, so
the checker paired it with no register of the RTL and found no relation between the registers
(exit 2 after 333 s). The job now names each claimed flop of its netlist copy after the register it holds
(commit ec8b306), and proves ECO 2 equal to its patched RTL in 44 s and ECO 1 in 49 s. The same job
on ECO 2's netlist with one ``AND2`` turned into an ``OR2`` ends not equivalent (exit 1).

Sign-off
--------

``signoff run signoff/ats_slice_eco2.toml --record`` ran from 04:12 to 04:55 on 28 December on this
layout, and ``signoff run signoff/ats_top_eco.toml --record`` from 04:55 to 05:41, one after the
other, with the testbench of commit ce86c0d. Items of the first run's ``report.json``, and the
last lines of both runs::

    frozen   base_layers      pass  0 changes (ports, pins, pin_order, outline, clock_tree alike)
    frozen   nets_rerouted          55
    goals    cells_added      pass  0 (at most 0) (cells_removed, cells_resized, cells_moved alike)
    rtl      registers        pass  18652 of 18652 registers' next states proved equal to the RTL
    slack    setup/func/SS    pass  0.013462 ns (at least 0), lane_valid to in_valid$_SDFF_PP0_/D
    mutants  all              pass  96.667 % (at least 85), 29 of 30 caught
    mutants  control          pass  100 % (at least 70), 20 of 20 caught
    SIGNOFF PASS ats_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ats_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path of the changed slice at 1.19 GHz is the base's port path from ``lane_valid``
(+13.5 ps, against +15.0 ps in the base slice; the first changed slice's run gave +14.8 ps), and
in flat timing at 1.19 GHz the worst path through ECO 2's gates holds +35.6 ps. ``ats_top_eco``
judged its changed slices by this run of ``ats_slice_eco2`` and gave SIGNOFF PASS at +41.8 / +5.8
ps, with 28 of 30 and 19 of 20 mutants, as its first run did.

What was not run: ``ats_slice_eco1`` was not signed off again, since ECO 1's script, its inputs
and its result are unchanged (its stamp matched and it was not rebuilt). The RTL and testbench
patches are unchanged, so ``make eco-bench`` was not run again. The hand-off of the changed
revision was not built again, and the release runs on clean checkouts have not run for release
1.4.
