Sign-off runs
=============

Whole runs
----------

Record runs of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts of release 1.4 were built from commit c572124 in the project's build (each level's
route, views and GDS with the threads of ``make all-routed``), and both late changes were made in
metal alone with the change flow and ECO 2's script of commit 9a38972 (``make eco1 eco2
eco-top``). ``signoff run signoff/NAME.toml --record`` then ran on each configuration below, one
whole run at a time, and wrote its figures to ``runs/signoff.csv``. The runs up to
``ats_slice_eco2`` read the testbench of commit 8986061, ``ats_slice_1250`` that of commit
03038a5, which adds the survivors' tests, and ``ats_top_1250``, ``ats_slice_eco1`` and
``ats_top_eco`` that of commit ce86c0d, which adds the checks for the top draw's survivor. The
last two ran on 28 December, on the same layouts and build, after the others. ECO 2's script of
commit 36016b6 then made the second change again on the same ECO 1 result (*ECO 2 at 800 ps on
release 1.4's slice*), and ``ats_slice_eco2`` and ``ats_top_eco`` ran once more on that layout,
with the testbench of commit ce86c0d; the table gives those runs, and the first two are in the
note below it.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Grade
     - Verdict
     - Checks passed
     - Setup / hold slack
     - Mutants, all / control
     - Ran
   * - ``ats_arrival``
     - 1.19 GHz
     - SIGNOFF PASS
     - 28
     - +19.2 / +5.8 ps
     - 30 / 18
     - 18:14 to 18:38
   * - ``ats_arrival_1250``
     - 1.25 GHz
     - SIGNOFF PASS
     - 28
     - +7.2 / +5.8 ps
     - 30 / 18
     - 18:38 to 19:00
   * - ``ats_slice``
     - 1.19 GHz
     - SIGNOFF PASS
     - 28
     - +15.0 / +4.7 ps
     - 27 / 20
     - 19:00 to 19:56
   * - ``ats_top``
     - 1.19 GHz
     - SIGNOFF PASS
     - 29
     - +41.8 / +5.8 ps
     - 27 / 19
     - 19:56 to 20:47
   * - ``ats_slice_1250``
     - 1.25 GHz
     - SIGNOFF PASS
     - 28
     - +3.0 / +4.7 ps
     - 29 / 20
     - 21:35 to 22:29
   * - ``ats_top_1250``
     - 1.25 GHz
     - SIGNOFF PASS
     - 29
     - +23.8 / +5.8 ps
     - 28 / 19
     - 22:29 to 23:22
   * - ``ats_slice_eco1``
     - 1.19 GHz
     - SIGNOFF PASS
     - 29
     - +15.0 / +4.4 ps
     - 29 / 20
     - 00:04 to 00:56
   * - ``ats_slice_eco2``
     - 1.19 GHz
     - SIGNOFF PASS
     - 29
     - +13.5 / +4.4 ps
     - 29 / 20
     - 04:12 to 04:55
   * - ``ats_top_eco``
     - 1.19 GHz
     - SIGNOFF PASS
     - 29
     - +41.8 / +5.8 ps
     - 28 / 19
     - 04:55 to 05:41

The arrival partition's figures equal release 1.3's in every one of the 21 recorded figures at
both grades. The top's worst setup path is now a port path from ``tod`` into its edge register
(+41.8 ps; release 1.3: +76.8 ps). ECO 2's frozen table passed all six items with no change, its
goals of zero cells added, removed, resized and moved held, and the frozen check counted 55 nets
routed again against ECO 1's slice (105 with the script of commit 9a38972). Its worst setup path
at 1.19 GHz is the base's port path from ``lane_valid`` into ``in_valid`` (+13.5 ps, +15.0 ps in the
base slice), and its mutants caught 29 of 30 with the survivors' tests (survivor 6, the
register-file forwarding bit, stands) and 20 of 20 control. Each bench check noted that the bench's runs took 91 to 109 s in all, against the
40 s above which the command calls its gate-level and mutant checks slow; the machine ran layouts
and simulations beside the first runs.

ECO 1's frozen table passed all six items against the base slice, and its goals of zero cells
added, removed, resized and moved held; its mutants caught 29 of 30 of the same draw as the base
slice's (survivors 0 and 29 of ``ats_slice``'s run are caught by the tests of commit 03038a5, and
survivor 6, a register-file forwarding bit, stands) and 20 of 20 control, and its coverage
was 100% of lines and branches. ``ats_top_eco``'s levels check judged its changed slices by the
whole run of ``ats_slice_eco2`` above and its arrival partition by that of ``ats_arrival``; its
slacks, drops, clock slew, area, wire and power (863.7 mW) equal the base top's; the bench
(27,243 cycles with the changed slices, against 27,259), the timed endpoints (11,348 against
11,340), coverage (99.7% of lines and 98.4% of branches, against 97.9%) and mutants (28 of 30
against 27) differ.

Excerpts of the whole runs' last lines::

    SIGNOFF PASS ats_arrival: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ats_arrival_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ats_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ats_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ats_slice_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ats_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ats_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ats_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ats_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first runs of ``ats_slice_eco2`` (20:47 to 21:35 on 27 December) and ``ats_top_eco`` (00:56 to
01:45 on 28 December), on ECO 2 of commit 9a38972, both gave SIGNOFF PASS with 29 checks, at
+14.8 / +4.5 ps with 27 of 30 and 20 of 20 mutants (testbench of commit 8986061) and at +41.8 /
+5.8 ps with 28 of 30 and 19 of 20.

Record runs of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts of commit 52db6e2, with their spare cells, were built once at the 1.25 GHz grade in the
project's build (``make all-routed``, each level's GDS), and both late changes were made in metal
alone with the change flow of commit 600eecd (``make eco1 eco2 eco-top``). ``signoff run
signoff/NAME.toml --record`` then ran on each configuration, one whole run at a time, and renewed
``runs/signoff.csv``. A first whole run of ``ats_slice`` from 05:47 was stopped by the machine's
memory running out (other runs were side by side with it) and was run again.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Grade
     - Verdict
     - Checks passed
     - Setup / hold slack
     - Mutants, all / control
     - Ran
   * - ``ats_slice``
     - 1.19 GHz
     - SIGNOFF PASS
     - 28
     - +13.8 / +5.2 ps
     - 28 / 20
     - 06:09 to 06:48
   * - ``ats_arrival``
     - 1.19 GHz
     - SIGNOFF PASS
     - 28
     - +19.2 / +5.8 ps
     - 30 / 18
     - 06:48 to 07:11
   * - ``ats_top``
     - 1.19 GHz
     - SIGNOFF PASS
     - 29
     - +76.8 / +7.8 ps
     - 28 / 19
     - 07:11 to 07:47
   * - ``ats_slice_eco1``
     - 1.19 GHz
     - SIGNOFF PASS
     - 29
     - +14.0 / +5.2 ps
     - 28 / 20
     - 07:47 to 08:14
   * - ``ats_slice_eco2``
     - 1.19 GHz
     - SIGNOFF PASS
     - 29
     - +14.8 / +4.2 ps
     - 28 / 20
     - 08:14 to 08:39
   * - ``ats_top_eco``
     - 1.19 GHz
     - SIGNOFF PASS
     - 29
     - +76.8 / +7.8 ps
     - 28 / 19
     - 08:39 to 09:10
   * - ``ats_slice_1250``
     - 1.25 GHz
     - SIGNOFF PASS
     - 28
     - +1.8 / +5.2 ps
     - 28 / 20
     - 09:10 to 09:38
   * - ``ats_arrival_1250``
     - 1.25 GHz
     - SIGNOFF PASS
     - 28
     - +7.2 / +5.8 ps
     - 30 / 18
     - 09:38 to 09:50
   * - ``ats_top_1250``
     - 1.25 GHz
     - SIGNOFF PASS
     - 29
     - +58.8 / +7.8 ps
     - 28 / 19
     - 09:50 to 10:22


Each whole run gave ``record`` as not applicable (figures written, not compared). The changed
slices' frozen tables passed all six items (base layers, ports, pins, pin order, outline, clock
tree) with no change, and their goals of zero cells added, removed, resized and moved held; the
frozen check counted 57 nets routed again for ECO 1 and 89 for ECO 2. At every level the bench
check noted that the bench's runs took 48 to 77 s in all, against the 40 s above which the
sign-off command calls its gate-level and mutant checks slow; the machine ran other jobs beside
the first runs. The drc check ran the kit's deck on the command's default sample of windows (309
of 1,541 at the top).

Own checks on the same layouts: the scan shift through the slice (3 chains, 18,561 flops), the
arrival partition (2 chains, 9,316) and the top (16 chains, 85,537), the floorplan and threshold
checks, the four-state check, the bump check with its rejected bad case, and flat timing and the
clock report at both grades (*Release 1.3: spare cells in every level*). On the changed revision: the scan shift
through the changed slice (18,561 flops) and the changed top (85,537), flat timing at 1.19 GHz
(+31.3 ps setup, +3.1 ps hold), the bench with each change's patches (every run passed), and the
800 ps timing (-8.7 ps, recorded without a bar).

Release 1.2, 1.19 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is commit 1560124. Its two release runs ran on that commit, each on a clean clone with
an empty ``build/`` of its own: ``make release-1250`` (below) and ``make release-1190``, which ran
from 23:35 on 26 December to 03:11 on 27 December (215 minutes) and exited 0. ``make release-1190``
built every level to GDS, made both late changes again on the clone's routed slice (ECO 1: 8 cells
added, 1 removed; ECO 2: 70 added), ran the whole run of every level of both revisions at 1.19 GHz
with ``--release`` (nothing may be open, and the record check holds every main figure within 2% of
``runs/signoff.csv`` from the record runs below), the own checks of both revisions, and the
hand-off of both revisions at 1.19 GHz. The final DEFs of ``ats_slice``, ``ats_arrival``,
``ats_top``, ``ats_slice_eco1`` and ``ats_slice_eco2`` have the same SHA-256 as those of the record
runs' build: the release rebuilt the signed-off layouts byte for byte. (The 1.25 GHz release run's
build was cleared for disk space before its DEFs were compared; its slacks equal the record's.)

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks passed
     - Setup / hold slack
     - Mutants, all / control
     - Finished
   * - ``ats_slice``
     - SIGNOFF PASS
     - 29 (record 23 of 23)
     - +16.9 / +3.8 ps
     - 28 / 20
     - 00:14
   * - ``ats_arrival``
     - SIGNOFF PASS
     - 29 (record 23 of 23)
     - +20.4 / +6.6 ps
     - 30 / 18
     - 00:25
   * - ``ats_top``
     - SIGNOFF PASS
     - 30 (levels 2 of 2, record 25 of 25)
     - +39.1 / +5.9 ps
     - 28 / 19
     - 00:53
   * - ``ats_slice_eco1``
     - SIGNOFF PASS
     - 30 (record 23 of 23)
     - +16.9 / +3.8 ps
     - 28 / 20
     - 01:33
   * - ``ats_slice_eco2``
     - SIGNOFF PASS
     - 30 (record 23 of 23)
     - +19.4 / +4.2 ps
     - 28 / 20
     - 01:59
   * - ``ats_top_eco``
     - SIGNOFF PASS
     - 30 (levels 2 of 2, record 25 of 25)
     - +39.1 / +5.9 ps
     - 28 / 19
     - 02:29

Excerpt of the run's log (the verdict lines)::

    SIGNOFF PASS ats_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ats_arrival: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ats_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ats_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ats_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ats_top_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At every level the bench check noted that the bench's runs took 42 to 63 s in all (45 s in the
slice, 46 in the arrival partition, 42 at the top, 63, 48 and 51 in the changed revision's three),
over the 40 s above which the command's gate-level and mutant checks are slow (README, Open). The
figure varies with the machine's load; the 1.25 GHz release run read 40 s.

Own checks in the same run: flat timing of the base at 1.19 GHz (func setup +39.2 ps, hold +7.0 ps
at the fast corner; shift-mode hold +4.2 ps) and of the changed revision (setup +23.1 ps, hold +7.2
ps; shift-mode hold +4.2 ps); the flat clock report at 1.19 GHz; the scan shift through the slice
(3 chains), the arrival partition (2), the top (16), the changed slice (3) and the changed top (16),
each SCAN PASS; the floorplan and threshold checks; the four-state reset check (XCHECK PASS); the
bump check (PASS on the top's bumps, and FAIL on its edited copy, as it must); ``make eco-bench``
twelve runs of each late change, every run passed. Hand-off: 45 files (base) and 53 (changed), and
each level's handed constraints gave the same clock period, worst and total slack and port-path
slack as the project's (top 1,003 setup and 1,001 hold endpoints, slice 350 in the base and 351 in
the changed revision, arrival 992).

Release 1.2, 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release-1250`` ran on a clean clone of commit 1560124 with an empty ``build/``, from 21:32
to 23:06 on 26 December, and exited 0. It built every level to GDS at 800 ps, ran the whole run of each base level
at 1.25 GHz with ``--release`` (nothing may be open, and the record check holds every main figure
within 2% of ``runs/signoff.csv`` from the record runs below), the grade's own checks, the changed
revision's 800 ps timing, and the hand-off of the base revision at 1.25 GHz.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks passed
     - Setup / hold slack
     - Mutants, all / control
     - Finished
   * - ``ats_slice_1250``
     - SIGNOFF PASS
     - 29 (record included)
     - +4.9 / +3.8 ps
     - 28 / 20
     - 22:03
   * - ``ats_arrival_1250``
     - SIGNOFF PASS
     - 29 (record included)
     - +8.4 / +6.6 ps
     - 30 / 18
     - 22:12
   * - ``ats_top_1250``
     - SIGNOFF PASS
     - 30 (record included)
     - +21.1 / +5.9 ps
     - 28 / 19
     - 22:39

Own checks in the same run: flat timing at 1.25 GHz (setup +13.7 ps, hold +7.0 ps, shift-mode hold
+4.2 ps) and the flat clock report at 1.25 GHz passed. The changed revision, made again on the
clone's slice (ECO 2: 70 cells added, as in the record runs), timed at 800 ps at -16.9 ps in the
slice alone and flat, recorded without a bar. The hand-off of the base revision at 1.25 GHz (45
files) gave the handed constraints the same clock period, worst and total slack and port-path
slack as the project's at every level (top 1,003 setup and 1,001 hold endpoints, slice 350, arrival
992).

Together with ``make release-1190`` above, on the same commit, this declares release 1.2.

Record runs of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts of commit f38c642 were built once, at the 1.25 GHz grade, in the project's build
(``make ci-flow`` and each level's GDS, 17:07 to 17:14), and both late changes were made on the
routed slice with the scripts of commit 70aa8fd. ``signoff run signoff/NAME.toml --record`` then
ran on each configuration, one whole run at a time, and renewed ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Grade
     - Verdict
     - Checks passed
     - Setup / hold slack
     - Mutants, all / control
     - Ran
   * - ``ats_slice_1250``
     - 1.25 GHz
     - SIGNOFF PASS
     - 28
     - +4.9 / +3.8 ps
     - 28 / 20
     - 17:15 to 17:46
   * - ``ats_slice``
     - 1.19 GHz
     - SIGNOFF PASS
     - 28
     - +16.9 / +3.8 ps
     - 28 / 20
     - 17:46 to 18:12
   * - ``ats_arrival_1250``
     - 1.25 GHz
     - SIGNOFF PASS
     - 28
     - +8.4 / +6.6 ps
     - 30 / 18
     - 18:12 to 18:28
   * - ``ats_arrival``
     - 1.19 GHz
     - SIGNOFF PASS
     - 28
     - +20.4 / +6.6 ps
     - 30 / 18
     - 18:28 to 18:40
   * - ``ats_top_1250``
     - 1.25 GHz
     - SIGNOFF PASS
     - 29
     - +21.1 / +5.9 ps
     - 28 / 19
     - 18:40 to 19:04
   * - ``ats_top``
     - 1.19 GHz
     - SIGNOFF PASS
     - 29
     - +39.1 / +5.9 ps
     - 28 / 19
     - 19:04 to 19:34
   * - ``ats_slice_eco1``
     - 1.19 GHz
     - SIGNOFF PASS
     - 29
     - +16.9 / +3.8 ps
     - 28 / 20
     - 19:34 to 19:58
   * - ``ats_slice_eco2``
     - 1.19 GHz
     - SIGNOFF PASS
     - 29
     - +19.4 / +4.2 ps
     - 28 / 20
     - 20:25 to 20:47
   * - ``ats_top_eco``
     - 1.19 GHz
     - SIGNOFF PASS
     - 29
     - +39.1 / +5.9 ps
     - 28 / 19
     - 21:01 to 21:32

Each whole run gave ``record`` as not applicable (figures written, not compared). The first whole
run of ``ats_slice_eco2``, from 19:58, failed its equivalence check on 14 load-time bits and was
stopped (*ECO trial: both late changes on the routed slice*, Release 1.2). The first whole run of ``ats_top_eco``, from 20:47,
stopped at 20:57 when the machine's disk filled (a test of the test command in another checkout);
the run from 21:01 is the one in the table. Excerpts::

    ats_slice_1250: ir drop/VDD 0.45757 % (at most 0.5), 3.2 mV at g_bank[3].u_low.u_macro
    ats_slice_1250: ir drop/VSS 0.46657 % (at most 0.5), 3.27 mV at g_bank[3].u_low.u_macro
    ats_arrival_1250: ir drop/VSS 0.48329 % (at most 0.5), 3.38 mV at clkbuf_leaf_3__09801_
    ats_top_1250: ir drop/VDD 0.60971 % (at most 1.5), 4.27 mV at clkbuf_0__03199_
    ats_slice_eco1: goals cells_added 8 (at most 700), cells_removed 1 (at most 700)
    ats_slice_eco2: goals cells_added 70, cells_resized 41, cells_moved 18 (at most 700 each)
    every run: drc deck ran 258 rules, 0 violations, on the command's default sample of windows

Own checks on the same layouts: the scan shift through the slice (3 chains, 18,493 flops), the
arrival partition (2, 9,288) and the top (16, 85,171), the four-state reset check and the bump
check with its rejected bad case passed. Flat timing passed at both grades (functional mode,
setup +39.2 ps at 1.19 GHz and +13.7 ps at 1.25 GHz, hold +7.0 ps; shift mode hold +4.2 ps), and
so did the flat clock report at both grades (``make clock-report GRADE=1190`` and ``1250``).
On the changed revision: the scan shift through the changed slice (3 chains, 18,494 flops) and the
changed top (16 chains, 85,175 flops) passed, and flat timing at 1.19 GHz gave +23.1 ps of setup and
+4.2 ps of hold slack. Its timing at 800 ps, recorded without a bar, is in *Speed grade 1.25 GHz*
(The changed revision at 800 ps).

Release 1.1
~~~~~~~~~~~

``make release`` ran on a clean clone of commit 144c528 with an empty ``build/``, from 12:38 to
15:25, and exited 0. It ran the same steps as release 1.0's release run, with ``--release`` at every
level of both revisions, so that each record check compared the main figures with
``runs/signoff.csv`` from the record run below.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Setup / hold slack
     - Mutants, all / control
     - Finished
   * - ``ats_slice``
     - SIGNOFF PASS
     - 29 (record 23 of 23)
     - +8.5 / +4.8 ps
     - 28 / 20
     - 13:05
   * - ``ats_arrival``
     - SIGNOFF PASS
     - 29 (record 23 of 23)
     - +25.5 / +7.9 ps
     - 30 / 18
     - 13:15
   * - ``ats_top``
     - SIGNOFF PASS
     - 30
     - +12.0 / +3.4 ps
     - 28 / 19
     - 13:39
   * - ``ats_slice_eco1``
     - SIGNOFF PASS
     - 30
     - +7.7 / +4.8 ps
     - 28 / 20
     - 14:05
   * - ``ats_slice_eco2``
     - SIGNOFF PASS
     - 30
     - +8.2 / +4.9 ps
     - 28 / 20
     - 14:23
   * - ``ats_top_eco``
     - SIGNOFF PASS
     - 30
     - +12.0 / +3.4 ps
     - 28 / 19
     - 14:48

Own checks in the same run: scan shift through the slice (3 chains, 18,493 flops), the arrival (2,
9,288), the top (16, 85,171), the changed slice (3, 18,494) and the changed top (16, 85,175); the
floorplan and threshold checks at every level; the four-state reset check; the bump check; flat
timing +6.5 / +5.3 ps (base) and +5.4 / +5.3 ps (changed); ``make eco-bench`` twelve runs of each
revision. Hand-off: 45 files (base) and 53 (changed), each level's handed constraints timed
against the project's by ``make handoff-timing``.

Record run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 2743276 (release 1.1's
netlist freeze) with an empty ``build/``, from 09:56 to 12:37. It built every level to GDS,
ran the whole run of each base level with ``--record``, the project's own checks, both late
changes on the routed slice, the whole runs of the changed revision with ``--record``, the bench
with each change's patches and the changed revision's own checks, and renewed ``runs/signoff.csv``.
Every whole run gave SIGNOFF PASS, with ``record`` not applicable (figures written, not compared):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Setup / hold slack
     - Finished
   * - ``ats_slice``
     - SIGNOFF PASS
     - 28
     - +8.5 / +4.8 ps
     - 10:31
   * - ``ats_arrival``
     - SIGNOFF PASS
     - 28
     - +25.5 / +7.9 ps
     - 10:41
   * - ``ats_top``
     - SIGNOFF PASS
     - 29
     - +12.0 / +3.4 ps
     - 11:15
   * - ``ats_slice_eco1``
     - SIGNOFF PASS
     - 29
     - +7.7 / +4.8 ps
     - 11:42
   * - ``ats_slice_eco2``
     - SIGNOFF PASS
     - 29
     - +8.2 / +4.9 ps
     - 12:05
   * - ``ats_top_eco``
     - SIGNOFF PASS
     - 29
     - +12.0 / +3.4 ps
     - 12:33

The bench of this run is that of commit 2743276. The checks of review row R-1 and of the seed-2
draws came later (*Verification: bench, coverage and mutants*), and ``signoff run --only bench`` on the slice with
them gave the same recorded bench figures (the workload run's cycles and windows, the latencies).

Release 1.0
~~~~~~~~~~~

``make release`` ran on a clean clone of commit a0d0d66 with an empty ``build/``, from 02:44 to
05:29, and exited 0, with no other run on the machine. It built every level to GDS, ran the
sign-off command's whole run of each base level with ``--release``, the project's own checks, both
late changes on the routed slice, the whole runs of the changed revision with ``--release``, the
bench with each change's patches and the changed revision's own checks, then the hand-off of both
revisions and their timing against the project's constraints. ``--release`` applies the release
bars: nothing may be open (``signoff/pending`` is empty) and an extra bench does not count. The
run had no ``--record``, so each record check compared the main figures with ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks passed
     - Not applicable
     - Finished
   * - ``ats_slice``
     - SIGNOFF PASS
     - 29
     - frozen, antenna, rebuilt, levels, faults
     - 03:11
   * - ``ats_arrival``
     - SIGNOFF PASS
     - 29
     - frozen, antenna, rebuilt, levels, faults
     - 03:21
   * - ``ats_top``
     - SIGNOFF PASS
     - 30
     - frozen, antenna, rebuilt, faults
     - 03:46
   * - ``ats_slice_eco1``
     - SIGNOFF PASS
     - 30
     - antenna, rebuilt, levels, faults
     - 04:10
   * - ``ats_slice_eco2``
     - SIGNOFF PASS
     - 30
     - antenna, rebuilt, levels, faults
     - 04:29
   * - ``ats_top_eco``
     - SIGNOFF PASS
     - 30
     - frozen, antenna, rebuilt, faults
     - 04:53

``frozen`` has nothing to judge at a base level or at the changed top, whose layout is the base's
final DEF. ``antenna``: the kit has no antenna rules. ``rebuilt`` and ``faults``: no committed view
and no project fault is listed. ``levels``: a partition has no level below it.

Excerpts (items of each run's report)::

    ats_slice       record 23 of 23 figures as recorded; setup_slack_ns=0.006483 hold_slack_ns=0.007648
                    ir drop/VDD 0.43643 %, drop/VSS 0.445 % (at most 0.5)
                    mutants all 93.333 %, 28 of 30; control 100 %, 20 of 20
                    coverage lines 100 %, 296 of 296; branches 98.889 %, 89 of 90
                    drc: the deck ran on 54 of the die's 266 windows
    ats_arrival     record 23 of 23; setup_slack_ns=0.009848 hold_slack_ns=0.008005
                    ir drop/VDD 0.25286 %, drop/VSS 0.322 %; mutants 29 of 30, control 17 of 20
                    drc: the deck ran on 36 of the die's 171 windows
    ats_top         record 25 of 25; setup_slack_ns=0.025132 hold_slack_ns=0.012992
                    ir drop/VDD 0.56314 %, drop/VSS 0.49829 % (at most 1.5)
                    mutants all 86.667 % (at least 85), 26 of 30; control 95 %, 19 of 20
                    levels ats_slice, ats_arrival: their runs say PASS
                    goals die_area_um2 1.5039e+05 (at most 1.504e+05), die_aspect_ratio 2.9659
                    drc: the deck ran on 309 of the die's 1541 windows
    ats_slice_eco1  frozen ports, pins, pin_order, outline, clock_tree: 0 changes
                    goals cells_added 8, cells_removed 0, cells_resized 0, cells_moved 0 (at most 700)
                    record 23 of 23; setup_slack_ns=0.006298 hold_slack_ns=0.007648
    ats_slice_eco2  frozen: 0 changes; clock_tree: frozen.except allows 1 changes (pass_late)
                    goals cells_added 10, cells_removed 0, cells_resized 4, cells_moved 0 (at most 700)
                    record 23 of 23; setup_slack_ns=0.006181 hold_slack_ns=0.007462
                    mutants all 28 of 30, control 20 of 20
    ats_top_eco     levels ats_slice: build/signoff/ats_slice_eco2/report.json says PASS
                    record 25 of 25; setup_slack_ns=0.025132 hold_slack_ns=0.012992
                    mutants all 26 of 30, control 19 of 20; all_levels_cells=260077

Own checks in the same run::

    scan shift ats_slice: PASS, 3 chains, 18493 flops, 128 bits through each
    scan shift ats_arrival: PASS, 2 chains, 9292 flops, 128 bits through each
    scan shift ats_top: PASS, 16 chains, 85175 flops, 128 bits through each
    check_floorplan: ats_slice, ats_arrival, ats_top: PASS (0 failed)
    check_vt: SLVT 6.6% (slice), 12.2% (arrival), 15.1% (top); SLVT limit 32%
    XCHECK PASS
    flat timing (base): func slow setup +7.5 ps, func fast hold +7.8 ps: PASS
    clock report: PASS
    check-bumps: the configuration with a point dropped was rejected
    make eco-bench ECO=eco1: 13 runs, every run passed (test=threshold among them)
    make eco-bench ECO=eco2: 14 runs, every run passed (test=threshold, test=pass_late)
    scan shift ats_slice (changed): PASS, 3 chains, 18494 flops
    scan shift ats_top (changed): PASS, 16 chains, 85179 flops
    flat timing (changed): func slow setup +3.3 ps, func fast hold +7.8 ps: PASS

Hand-off in the same run (``make handoff`` and ``make handoff-timing`` for each revision): 45 files
listed in the base manifest and 53 in the changed revision's (with the change scripts and
patches), each with its size and SHA-256. Each level timed with its handed constraints and with the
project's, functional mode, on the handed netlist and parasitics::

    base  ats_top.setup.slow: worst and total slack and 1003 port-path endpoints the same (+25.888 ps)
    base  ats_top.hold.fast: ... 1001 endpoints the same (+12.070 ps)
    base  ats_slice.setup.slow: ... 350 endpoints the same (+5.008 ps)
    base  ats_slice.hold.fast: ... 350 endpoints the same (+7.038 ps)
    base  ats_arrival.setup.slow: ... 992 endpoints the same (+7.971 ps)
    base  ats_arrival.hold.fast: ... 992 endpoints the same (+9.167 ps)
    eco   ats_top: +25.888 / +12.070 ps, 1003 and 1001 endpoints the same
    eco   ats_slice: +3.970 / +7.703 ps, 351 and 351 endpoints the same (ctrl[7] is read now)
    eco   ats_arrival: +7.971 / +9.167 ps, 992 and 992 endpoints the same

The final DEF of every level, and of both changed slices, is byte for byte the one that the
earlier sign-off runs judged (netlist freeze, and the changed revision's runs after the fix to
ECO 2). The GDS files of the slice, the changed slice and the top differ from those only in the
dates of their library and structure records (compared record by record with the dates left out).

After the release run, on the same clone and layouts, ``signoff run --only drc --seed N`` drew
other windows (each draw in its own folder, SIGNOFF PARTIAL with drc passed and no marker outside
the rules that stock blocks break). ``scripts/drc_windows.py`` counted the distinct windows over
the draws from their clips:

.. list-table::
   :header-rows: 1

   * - Level
     - Draws (seeds)
     - Windows a draw
     - Distinct windows run
   * - ``ats_slice``
     - default, 2, 3, 4
     - 54 of 266
     - 146 of 266 (55%)
   * - ``ats_slice_eco2``
     - default, 2
     - 54 of 266
     - 96 of 266 (36%)
   * - ``ats_arrival``
     - default, 2, 3
     - 36 of 171
     - 75 of 171 (44%)
   * - ``ats_top``
     - default, 2, 3
     - 309 of 1,541
     - 626 of 1,541 (41%)

The other windows were not run against the deck.

The changed revision's flat setup slack, +3.3 ps, is on a path in ``u_slice3`` from
``u_recompute.r4_deadline[2]`` through ``eco2_late_select_1`` to a head's time register
(``u_heads.g_head[91].time_register[35]``). The slice's own run gives +6.2 ps as its worst setup
slack; flat, the slice's clock comes through the top's trunk and the top's parasitics, and this
path was not compared with the slice's own report.

Base revision at netlist freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 8f41cf3 with an empty
``build/``, from 22:13 to 23:18. It built every level from the RTL to GDS, ran the sign-off
command's whole run of each level in turn, then the scan shift, floorplan, threshold, four-state,
flat timing, clock and bump checks, and exited 0. The figures below are its own.

**ats_slice.** SIGNOFF PASS, 28 checks in 20 minutes::

            ir drop/VDD 0.43643 % (at most 0.5), 3.05 mV at g_bank[3].u_low.u_macro
            ir drop/VSS 0.445 % (at most 0.5), 3.12 mV at g_bank[3].u_low.u_macro
            mutants all 93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20 caught
            clocks slew/func/TT 26.129 ps (at most 60); port_skew/func/SS 0.016385 ns (at most 0.042)
            coverage lines 100 %, branches 98.889 %
            goals die_area_um2 25335 (at most 25340)
    figures: synth_cells=56003 die_area_um2=25335 cell_area_um2=12994 power_mw=196.49
             setup_slack_ns=0.006483 hold_slack_ns=0.007648
    SIGNOFF PASS ats_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

**ats_arrival.** SIGNOFF PASS, 28 checks in 9 minutes::

            ir drop/VDD 0.25286 %, VSS 0.322 % (at most 0.5)
            mutants all 96.667 %, 29 of 30 caught; control 85 %, 17 of 20 caught
            coverage lines 97.297 %, branches 95.455 %; not rtl/ats_duration_encode.sv:49 (elsif)
            goals die_area_um2 14865 (at most 14870)
    figures: synth_cells=27447 cell_area_um2=6377.5 power_mw=68.067 setup_slack_ns=0.009848
             hold_slack_ns=0.008005
    SIGNOFF PASS ats_arrival: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

**ats_top.** SIGNOFF PASS, 29 checks in 26 minutes, the levels check reading the two runs above::

            ir drop/VDD 0.56314 % (at most 1.5), 3.94 mV at clkbuf_0__03197_ (324.81, 20.79)
            ir drop/VSS 0.49829 % (at most 1.5), 3.49 mV at clkbuf_0__03198_ (318.222, 21.06)
            mutants all 86.667 % (at least 85), 26 of 30 caught; control 95 %, 19 of 20 caught
            goals die_area_um2 1.5039e+05 (at most 1.504e+05)
            goals die_aspect_ratio 2.9659 (2.8 to 3.2)
            goals bench_max_successor_latency_cycles 6 (at most 7); bench_throughput_pct 100
            levels ats_slice build/signoff/ats_slice/report.json says PASS
            levels ats_arrival build/signoff/ats_arrival/report.json says PASS
    figures: all_levels_cells=256461 power_mw=861.59 setup_slack_ns=0.025132
             hold_slack_ns=0.012992 clock_slew_ps=27.388
    SIGNOFF PASS ats_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks in the same run::

    scan shift ats_slice: PASS, 3 chains, 18493 flops, 128 bits through each
    scan shift ats_arrival: PASS, 2 chains, 9292 flops, 128 bits through each
    scan shift ats_top: PASS, 16 chains, 85175 flops, 128 bits through each
    check_floorplan: ats_slice, ats_arrival, ats_top: PASS (0 failed)
    check_vt: SLVT 6.6% (slice), 12.2% (arrival), 15.1% (top); SLVT limit 32%
    XCHECK PASS
    flat timing: func slow setup +7.5 ps, func fast hold +7.8 ps, shift fast hold +7.8 ps: PASS
    check-bumps: the configuration with a point dropped was rejected

The drc check of each level ran the kit's deck on the command's default sample of windows (54 of
266 in the slice, 36 of 171 in the arrival partition and 309 of 1,541 at the top). The first try
of this run, at commit 5bb2a47 in a clone outside the project's parent folder, was stopped: its
lock check had no lock to compare, and the slice's whole run was then killed by the kernel for
memory while a trial of the late changes ran beside it. No run of this section shared the machine.

Changed revision
~~~~~~~~~~~~~~~~

On the same clone, after the base: ``make signoff-eco SIGNOFF_FLAGS=--record`` at commit 83fda0b,
then, after the fix to ECO 2 in commit 9033eb8, its remaining steps (``make eco2 eco-top``, the
runs of ``ats_slice_eco2`` and ``ats_top_eco``, ``make eco-bench`` for both changes), and a last
run of ``ats_top_eco`` at commit 2c23e05 without the ``[frozen]`` table. *ECO trial: both late changes on the routed slice* has
the story.

**ats_slice_eco1.** SIGNOFF PASS, 29 checks::

            frozen ports, pins, pin_order, outline, clock_tree: 0 changes
            goals cells_added 8, cells_removed 0, cells_resized 0, cells_moved 0 (at most 700)
            mutants all 28 of 30 caught; control 20 of 20 caught
            ir drop/VDD 0.43643 %, VSS 0.445 % (at most 0.5)
    figures: synth_cells=55895 setup_slack_ns=0.006298 hold_slack_ns=0.007648 power_mw=196.49
    SIGNOFF PASS ats_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

**ats_slice_eco2.** The first run failed ``electrical`` on the slew at the reset gate of
``pass_late`` (404 ps at SS, limit 320). After the fix, SIGNOFF PASS, 29 checks::

            frozen ports, pins, pin_order, outline, clock_tree: 0 changes; clock_tree: frozen.except allows 1 changes
            goals cells_added 10, cells_removed 0, cells_resized 4, cells_moved 0 (at most 700)
            mutants all 28 of 30 caught; control 20 of 20 caught
            ir drop/VDD 0.43643 %, VSS 0.445 % (at most 0.5)
    figures: synth_cells=56915 setup_slack_ns=0.006181 hold_slack_ns=0.007462 power_mw=196.49
    SIGNOFF PASS ats_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

**ats_top_eco.** The first run passed 29 checks and failed ``frozen``, which refuses a start that is
the final layout itself (``error run: frozen.start is the final layout itself``). The last run, without the table, gave SIGNOFF PASS, 29 checks, with the levels
check reading the run of ``ats_slice_eco2``::

            levels ats_slice build/signoff/ats_slice_eco2/report.json says PASS
            levels ats_arrival build/signoff/ats_arrival/report.json says PASS
            ir drop/VDD 0.56314 %, VSS 0.49829 % (at most 1.5)
    figures: setup_slack_ns=0.025132 hold_slack_ns=0.012992 power_mw=861.61
    SIGNOFF PASS ats_top_eco

``make eco-bench`` passed for both changes: 13 runs with ECO 1 and 14 with ECO 2, the successor
release latency 6 cycles in each.

Earlier runs
~~~~~~~~~~~~

The layouts of commit b2967ca (new power grids, the top's clock trunk) with the bench of commit
b15f506 and the configuration of commit 0f2da82 are the current ones. The earlier runs follow.

**ats_slice, at 17:57, with --record.** SIGNOFF PASS, 27 checks passed in 22 minutes::

    PASS lock, placement, size, structure, design, crossings, macros, grid, equiv, bench,
         coverage, electrical, parasitics, slack, corners, lvs, routing, rtl, gatesim, drc,
         mutants, power, ir, exceptions, clocks, constrained, sdc
            mutants all 90 % (at least 85), 27 of 30 caught
            mutants control 100 % (at least 70), 20 of 20 caught
            ir drop/VDD 0.43643 % (at most 0.5), 3.05 mV at g_bank[3].u_low.u_macro
            ir drop/VSS 0.44486 % (at most 0.5), 3.11 mV at g_bank[3].u_low.u_macro
            clocks slew/func/TT 46.946 ps (at most 60); port_skew/func/SS 0.030166 ns (at most 0.042)
    figures: ... power_mw=196.62 setup_slack_ns=0.001674 hold_slack_ns=0.004756 ...
    SIGNOFF PASS ats_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

**ats_arrival, at 18:25, with --record.** SIGNOFF PASS, 27 checks passed in 10 minutes, with
static drop 0.239% on VDD and 0.279% on VSS, mutants 28 of 30, setup slack +9.9 ps, hold slack
+8.1 ps and 66.7 mW in the workload's window.

**ats_top, at 18:35, with --record.** SIGNOFF PASS, 29 checks passed in 28 minutes, the levels
check reading the two runs above::

    PASS lock 2 of 2          PASS slack 36 of 36       PASS macros 11 of 11
    PASS size 2 of 2          PASS corners 11 of 11     PASS coverage 3 of 3
    PASS structure 7 of 7     PASS bench 14 of 14       PASS routing 6 of 6
    PASS equiv 6 of 6         PASS gatesim 20 of 20     PASS ir 2 of 2
    PASS design 14 of 14      PASS grid 7 of 7          PASS lvs 7 of 7
    PASS rtl 6 of 6           PASS clocks 16 of 16      PASS drc 3 of 3
    PASS placement 4 of 4     PASS constrained 19 of 19 PASS mutants 2 of 2
    PASS crossings 3 of 3     PASS exceptions 3 of 3    PASS levels 2 of 2
    PASS electrical 13 of 13  PASS sdc 21 of 21         PASS goals 2 of 2
    PASS parasitics 3 of 3    PASS power 4 of 4
            ir drop/VDD 0.52643 % (at most 1.5), 3.68 mV at clkbuf_0__03197_ (324.486, 20.79)
            ir drop/VSS 0.45529 % (at most 1.5), 3.19 mV at clkbuf_0__03198_ (317.898, 21.06)
            note: VDD at the 608 points of power.sources; VSS at the 703 points of power.sources
            note: each ats_slice counts with the 196.6 mW of its own run
            mutants all 90 % (at least 85), 27 of 30 caught; control 95 %, 19 of 20 caught
            levels ats_slice build/signoff/ats_slice/report.json says PASS
            levels ats_arrival build/signoff/ats_arrival/report.json says PASS
    figures: ... power_mw=861.1 setup_slack_ns=0.034242 hold_slack_ns=0.010121 clock_slew_ps=28.053 ...
    SIGNOFF PASS ats_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top is timed with the partitions as their Liberty views. Flat timing on the same layouts
(``make flat-timing``) passes: setup +8.0 ps (functional mode, slow corner) and hold +7.2 ps (both
modes, fast corner). The scan shift passes at every level, and the four-state check passes.

The test command on a clean clone of commit 016afd2 (``.ci/run``, 29 minutes, exit 0) rebuilt the
same final DEF at every level, byte for byte, as the layouts these runs judged.

The drc check of each ran the deck on a sample of the die's windows (54 of 266 in the slice, 36
of 171 in the arrival partition and 309 of 1,541 at the top), as the command does by default.

**ats_arrival, at 14:27 on the layout of commit b7bc164, with the bench of commit 7bc8999.**
SIGNOFF FAIL with 25 checks passed and only the static drop failing, recorded in
``runs/signoff.csv``::

    PASS placement 4 of 4     PASS grid 7 of 7          PASS macros 7 of 7
    PASS size 2 of 2          PASS structure 6 of 6     PASS design 14 of 14
    PASS crossings 2 of 2     PASS equiv 6 of 6         PASS lvs 7 of 7
    PASS electrical 13 of 13  PASS parasitics 3 of 3    PASS corners 11 of 11
    PASS slack 36 of 36       PASS routing 6 of 6       PASS coverage 3 of 3
    PASS bench 13 of 13       PASS gatesim 20 of 20     PASS drc 3 of 3
    PASS exceptions 3 of 3    PASS constrained 19 of 19 PASS clocks 10 of 10
    PASS sdc 20 of 20         PASS mutants 2 of 2       PASS power 3 of 3
    PASS rtl 7 of 7
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 0.70629 % (at most 0.5), 4.94 mV at g_lane[3].u_lane.u_a5_gate.u_icg (59.13, 97.47)
            fail drop/VSS: 0.83043 % (at most 0.5), 5.81 mV at clkbuf_macro_g_lane_2_u_lane_g_table_1_u_table_u_macro (59.994, 140.94)
    figures: ... power_mw=66.585 period_ns=0.84 setup_slack_ns=0.005271 hold_slack_ns=0.008971 ...

Its first whole run, at 11:00 on the layout of commit 65b0503, had failed the bench (the testbench
was being changed in the same working tree while the run read it, and bench, coverage, mutants,
gatesim, power and ir all rest on the workload run), port buffers on five ports and setup by 1 ps.
Commit 8d5cd18 fixed the last two.

**ats_slice, at 12:57 on the layout of commit 8d5cd18.** The run's main process was stopped by the
machine's out-of-memory killer four minutes in, while other runs held most of the memory, so it
left no verdict. The reserved control bits, which its structure check failed on, are now listed
as unread inputs in the slice's configuration.

**ats_slice, at 13:49 on the same layout, with the bench of commit 7bc8999.** SIGNOFF FAIL with 23
checks passed, written to ``runs/signoff.csv`` by ``--record``. Lines from its report::

    PASS  placement    4 of 4 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    FAIL  lvs          6 of 7 items passed
            fail wells: 36 n-wells reach no tap (fill every row): 81.756,7.29 um, 34.776,7.29 um, ...
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 63.333 % (at least 85), 19 of 30 caught
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.06 % (at most 0.5), 7.42 mV at g_bank[7].u_low.u_macro (72.652, 167.184)
            fail drop/VSS: 1.1459 % (at most 0.5), 8.02 mV at rebuffer1354 (79.029, 90.72)
    figures: ... power_mw=196.57 period_ns=0.84 setup_slack_ns=0.007306 hold_slack_ns=0.003013 ...
    SIGNOFF FAIL ats_slice (not signed off): 23 passed; failed: mutants, ir, lvs

The n-wells without a tap are the rows of the sites kept free for the two late changes, which had
no filler. The final stage now fills them too (commit b7bc164), and a late change removes that
filler first. On the refilled slice, ``--only lvs,drc`` passes both: lvs 7 of 7 items, drc 3 of 3. The
static drop is twice the slice's share of 0.5%: the slice's grid needs more M5 and M6 straps over
the register-file columns, with the same pins at the top. The mutants drawn at the slice's level
(19 of 30) are fewer than the 25 of 30 drawn over the whole design, because the slice's draw falls
on per-queue and per-bit logic that the short runs reach only in part.

**ats_top, at 15:33 on the layouts of commit b7bc164, with the configuration of commit e613ac3.**
SIGNOFF FAIL with 26 checks passed, in 49 minutes (drc alone 46 of them, on 309 of the die's 1,541
windows). It ran from a copy of the final files, without ``--record``::

    PASS lock 2 of 2          PASS slack 36 of 36       PASS gatesim 20 of 20
    PASS size 2 of 2          PASS crossings 3 of 3     PASS power 4 of 4
    FAIL structure 4 of 6     PASS corners 11 of 11     PASS ir 2 of 2
    PASS equiv 6 of 6         PASS clocks 16 of 16      PASS lvs 7 of 7
    PASS rtl 6 of 6           PASS constrained 19 of 19 PASS drc 3 of 3
    PASS design 14 of 14      PASS exceptions 3 of 3    OPEN mutants 1 of 2
    PASS placement 4 of 4     PASS sdc 21 of 21         FAIL levels 0 of 2
    PASS parasitics 3 of 3    PASS grid 7 of 7          PASS goals 2 of 2
    PASS electrical 13 of 13  PASS bench 14 of 14       ERROR record 0 of 1
    PASS macros 11 of 11      PASS routing 6 of 6       PASS coverage 3 of 3
            fail constant_output: ... s_axi_bresp[0], s_axi_rresp[0]
            fail unread_input: ... s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
            fail all: 83.333 % (at least 85), 25 of 30 caught
            fail ats_slice: no run of its own has judged this GDS
            fail ats_arrival: no run of its own has judged this GDS
            error run: runs/signoff.csv has no row for ats_top
    figures: ... power_mw=7.829 period_ns=0.84 setup_slack_ns=0.040706 hold_slack_ns=0.004239 ...

The six structure items are the AXI4-Lite byte offset, which the slave does not read, and bit 0 of
both responses, which is 0 because the slave answers OKAY or SLVERR only. The interface
specification now says both, and the top's configuration lists them with that reason (commit
a743079). The levels check needs a passing or open whole run of each partition on the same GDS,
and the copy held none. Because of that, the partitions' power came from their Liberty views only,
so this run's power (7.8 mW) and its static drop (fed over all 31 M9 pin shapes of each net, not
from bumps) cover the top's own logic and say nothing about the partitions' current through the
top's grid. The mutants are the same 25 of 30 as in the top's draw of the verification record.

Timing runs of each routed level
--------------------------------

``--only slack,electrical,clocks`` on the final layouts of commit 8d5cd18, one level at a time:

.. list-table::
   :header-rows: 1

   * - Level
     - slack
     - electrical
     - clocks
     - Setup / hold slack (ns)
   * - ats_slice
     - PASS, 36 of 36
     - PASS, 13 of 13
     - PASS, 10 of 10
     - +0.006919 / +0.001523
   * - ats_arrival
     - PASS, 36 of 36
     - PASS, 13 of 13
     - PASS, 10 of 10
     - +0.005271 / +0.008971
   * - ats_top
     - PASS, 36 of 36
     - PASS, 13 of 13
     - PASS, 16 of 16
     - +0.031945 / +0.001942

The top is timed here by the partitions' Liberty views, not flat.

Flat timing
-----------

``make flat-timing`` on the same layouts (each level's final netlist and parasitics, one session a
corner and mode)::

    mode   corner  setup WNS ps  setup TNS ps  hold WNS ps  hold TNS ps  result
    func   slow    -29.8         -115.5        -16.2        -21.4        fail
    func   fast    183.5         0.0           -24.5        -1791.2      fail
    shift  slow    7550.2        0.0           -35.0        -1523.4      fail
    shift  fast    7763.5        0.0           -26.7        -2997.6      fail

Every miss is at a top-level port. The setup misses run from the last flop of a scan chain to its
``scan_out`` pin in functional mode (for example ``u_slice0/u_pending.g_entry[100]`` to
``scan_out[0]``, -27.1 ps, with 498.8 ps of clock latency at the launching flop), and the hold
misses run from inputs (``s_axi_bready``, ``arr3_desc``, ``scan_in[15]``) into the top's first
registers. In the flat session the port budgets count from the mean clock arrival over the
registers of every level, and the partitions' registers sit later on the tree than the top's own,
so the reference moves against the top-alone run, which passes. No path between two levels is among
the misses. The chain outputs need a register of their own at the top, and the flat session needs
the top's own reference; both stay open.

The top's designed clock trunk and the flat script's reference fixed these misses since (run record
"Top clock trunk and flat timing").
