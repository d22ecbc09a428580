Release 1.4: the withhold and AXI reset mends
=============================================

Release 1.4 mends two faults of release 1.3's RTL, lays the slice and the top out again on the
frozen floorplan, makes both late changes again in metal alone on the new slice, and signs the
levels off again. The arrival partition's netlist and layout are release 1.3's. The RTL is that of
commit c572124, the testbench that of commit 8986061 with the survivors' tests of commit 03038a5 and
later, and the layouts were built once at 800 ps from the flow scripts of release 1.3, which did not
change.

A new head starved in the pending list
--------------------------------------

The specification bounds a new head's wait in the pending list to 16,385 cycles, and S withholds
a grant so that the list can move. S decided the withhold on the picked queue's count at the start
of S (``has_successor``, a count above 1), while R1 reads the count after S's enqueue. A stream of
one 64-byte frame a cycle to six queues of classes 7 and 6 in turn settles into a phase in which
every frame is enqueued in the S cycle of its queue's only entry. S then saw a count of 1 and did
not withhold, and R1 saw a successor, so every R1 slot went to a successor and the list never got
one. A new head of queue {7,9} behind that stream waited without bound.

The queues now give the selector ``successor_next``: two or more entries, or one and an entry
accepted to the queue in that cycle, which is the count that R1 will see. R1 and the discard's
successor still read ``has_successor``. The plan's third withhold condition and its derivation of
the bound say the same (*Dryden-ATS interleaved regulator: specification*, Pending list and the withhold rule). The successor
latency stays at six cycles, seven with a withhold.

``test=starvation`` (run as ``+test=pending +then=starvation``) drives the stream with a head of
flow 300 whose bucket lies 67 ms ahead, so the head must be discarded once it is evaluated. On the
RTL before the mend it failed::

    BENCH FAIL cycle 24047: starvation: the new head of queue {7,9} was not discarded within 16402 cycles of its arrival
    BENCH FAIL cycle 24047: starvation: 16373 cycles in a row with a release while the pending list was starved, and no withhold

After it the head is discarded 34 cycles after its arrival, after one withhold. The phase needs no
alignment: every lead of 6 to 30 frames and every rotation of the six queues starved the old
selector.

An AXI reset ran the last access again
--------------------------------------

The register bank cleared ``request_seen`` at the first ``core_clk`` edge after ``axi_reset_n``
fell, which can lie in the middle of an ``axi_clk`` cycle, while the AXI slave cleared
``request_toggle`` at its next edge, one core cycle later. After an odd number of accesses since
the last reset the toggle and its copy differed in that cycle, and ``take`` ran the request still
held in the slave's registers again: a table command read or wrote the table once more (lane 1's
arrival credit then came a cycle late), a CTRL or data write was written again, and a counter's LO
read renewed its HI snapshot.

``take`` is now qualified by ``handshake_reset_n``, so the core side takes no request while either
reset is asserted. The same window existed when ``core_rst_n`` asserted at an ``axi_clk`` edge
(the bank cleared its copy one core cycle before the slave saw the reset), where the reset itself
hid the repeated access; the qualification closes it too. The other handshake flops have no such
window: the slave's ``acknowledge_seen`` and state change only at ``axi_clk`` edges, where its
reset has priority over an answer, and at the release of either reset both toggles and both copies
are already 0. Review row DR-6 and the plan's Clocking section describe the design as it now is.

``test=axi_reset`` (run as ``+test=registers +then=axi_reset``) streams lane 1 on flows of table
2, makes three accesses ending in a table read, three ending in a table write, and four, then
holds ``axi_rst_n`` low for 8 ``axi_clk`` cycles at both phases of ``axi_clk``. On the RTL before
the mend every odd case failed at both phases, for example::

    BENCH FAIL cycle 8277: AXI reset after 3 accesses ending in TABLE_COMMAND = 2, reset at an axi_clk edge: lane 1 without an arrival credit in 1 cycles, the first 12 cycles after axi_rst_n fell

and the even case passed. After the mend no arrival credit is missing after any of the six
resets. A CTRL or data write run again writes the value the register already holds, and a renewed
HI snapshot shows only after the low word wraps, so the lane's credit is the consequence that the
test sees at the pins.

Survivors of the new draws
--------------------------

The mutant draws follow the RTL, so release 1.4's whole runs drew new sets. Their survivors:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Answer
   * - slice 0 (and ``ats_slice_eco2``)
     - ``in_queue[3]`` stuck at 1 in one queue's compare of ``successor_next``: queue 35 never
       counts its own entry enqueued in the S cycle, so a withhold that the rule asks for is missed
     - ``test=withhold_enqueue`` (after ``test=successor``): 32 rounds on every port in which each
       queue's grant must be withheld once and another queue's grant, whose entry of that cycle
       went to a queue one bit away, must not be; the first cycle without a release must come
       exactly 32 cycles after the waiting head arrives. On the mutated copy: ``BENCH FAIL cycle
       6333: port 1 round 3: the first cycle without a release came 40 cycles after the new head,
       where the withhold of queue 35's grant with its next entry enqueued in that cycle shows
       after 32``
   * - slice 29 (and ``ats_slice_eco2``)
     - ``r5_flow[4]`` stuck at 0 in flow 286's compare in the epoch branch of ``flow_this``
     - ``test=epoch_write`` covers flow 286, but its time-of-day step was written just after a
       rising edge, which the sign-off command's simulator applies one cycle earlier than the
       project's, so there the write never fell in the epoch cycle. The step is now written at a
       falling edge, and each round checks that the first frame leaves exactly 9 cycles after the
       new time reaches the pins. On the mutated copy: ``BENCH FAIL cycle 4249: port 2 flow 286:
       2 releases before the bucket written at the epoch change allows``
   * - top 29
     - ``enable`` dropped from one queue's term of ``successor_next`` in ``u_slice1``: an arrival
       dropped at a disabled port counts as a successor
     - the draw's mutant in fact forces ``(count == 1) && in_valid`` of queue 72 (class 4, ingress
       port 8), so the queue counts a cycle with no arrival as an enqueue whenever the port's last
       arrival went to it. ``test=withhold_enqueue`` now ends with two checks on every port: a
       one-entry grant in a cycle with no arrival after the port's last arrival went to that queue,
       and a one-entry grant that meets an arrival dropped at a disabled port. Neither may be
       withheld. On the mutated copy: ``BENCH FAIL cycle 10290: port 1: the grant of queue 72 was
       withheld, while it held one entry and the port's last enqueue, in an earlier cycle, went to
       it``
   * - slice 6, top 8
     - the queue bank's forwarding data and select
     - stand: a bank never reads and writes one slot in the same cycle (*Verification: bench, coverage and mutants*,
       Survivors that stand)
   * - top 12
     - bit 26 of ``s_axi_rdata``'s reset value
     - stands: the read data has no meaning while ``s_axi_rvalid`` is low (interface
       specification, Access rules)
   * - top control 102
     - ``!table_busy`` stuck at 1 in ``take``
     - stands: a request reaches the bank only after the answer to the one before, and the answer
       to a table command comes in the cycle that ends the access. After an AXI reset drops that
       answer the access still ends within 6 cycles, well inside the reset's 8 ``axi_clk`` cycles,
       and no request is taken during the reset
   * - arrival
     - the same survivors as release 1.3's draw (30 of 30, control 18 of 20)
     - as before

The tests came after the whole runs of ``ats_arrival``, ``ats_slice``, ``ats_top`` and
``ats_slice_eco2``. Each was seen to fail on a hand-mutated copy of the RTL and to pass on the RTL,
in the project's simulator and in the sign-off command's bench check. The whole run of
``ats_slice_1250``, with the testbench of commit 03038a5, judges the same draw of the slice (the
draw follows the RTL), and there slice survivors 0 and 29 are caught: 29 of 30, with survivor 6
alone left. The whole run of ``ats_top_1250``, with the testbench of commit ce86c0d, judges the
top's draw and catches 28 of 30 and 19 of 20 of its control logic; survivor 29 is caught, and 8, 12
and control 102 stand.

Layouts
-------

``make all-routed`` and each level's GDS on this machine, with the threads of the record layouts
(slice 8, arrival and top 4). The slice and the top were synthesized and laid out again. The
arrival partition's synthesis ran again, since every RTL file is its input, and gave the same
netlist byte for byte, so its floorplan and later stages were not run again, and its sign-off
figures equal release 1.3's in all 21 recorded figures at both grades.

.. list-table::
   :header-rows: 1

   * - ``ats_slice``
     - Release 1.3
     - Release 1.4
   * - cells from synthesis
     - 55,505
     - 56,069
   * - cells placed and routed, spares and ties included
     - 79,003
     - 80,210
   * - spares and ties
     - 1,028 and 310
     - 1,005 and 303
   * - standard-cell area
     - 13,283.4 um2
     - 13,388.0 um2
   * - starting utilization with spares
     - 58.62%
     - 58.72%
   * - flops in the scan chains
     - 18,561
     - 18,559

The spread of general spares depends on where placement leaves room, and one 24 um tile fewer
took a group (31 groups of 23 cells, against 32), so the slice has 23 spares fewer. The class,
R4, discard and boundary groups, which the late changes claim from, are the same.

The late changes again
----------------------

ECO 1 ran unchanged on the new slice: 8 spares claimed (the class-ready ``OA211x2`` of each class
group), 8 cells rewired, 55 nets routed again, and its slack at 800 ps is the base's.

ECO 2's first run on the new slice missed 800 ps by 114.0 ps (TNS -119.0 ns) and 840 ps by 74.0
ps flat. The worst path ran from ``u_recompute.r4_group[31]`` through the late decision into the
head time registers. Every new select gate read the root of its select's buffer tree, so the late
decision's ``AND2x2`` drove 9 pins where it had driven 2, and each of the 13 ceiling selects also
read ``use_scheduler``, which took the ``AO332x2`` that makes it from 4 loads (41.4 ps) to 17
(92.1 ps). Each late and ceiling select now reads the net of the tree that fed the pins that it
takes over, in that net's own polarity, so no ``AOI21x1`` is needed, and the ceiling selects share
one gate for ``use_scheduler && pass_late`` and one for its complement (commit 9a38972). A run with
the first of these fixes alone missed 800 ps by 59.5 ps, with the ``AO332x2`` still at 17 loads.

That script passed 840 ps but missed 800 ps by 30.0 ps (TNS -2.3 ns in the slice, -9.2 ns flat),
where release 1.3's changed revision had missed by 8.7 ps. The ceiling and late selects of the
gates that make ``use_scheduler && !S`` and ``use_scheduler && S`` were second selects in series,
since those gates read S's own selects already. The script of commit 36016b6 leaves them out, puts
the head load's pass term on that term's inputs, and gives the discard splits ``!r5_pass`` from a
buffer by its flop (*ECO 2 at 800 ps on release 1.4's slice*). The figures below are its own.

.. list-table::
   :header-rows: 1

   * - Change
     - Spares claimed
     - Cells rewired
     - Nets routed again
     - Layers changed
   * - ECO 1
     - 8
     - 8
     - 55
     - M2 to M6, V1 to V5
   * - ECO 2
     - 16
     - 31
     - 43
     - M2 to M6, V1 to V5

No cell is added, removed, resized or moved, every front-end layer, V0 and M1 are unchanged
(``make layer-diff``), and 981 of the slice's 1,005 spares are still free after both changes.
Timed at 800 ps, which this release records without a bar, the changed revision misses by 4.4 ps
in the slice alone and flat (TNS -7.7 ps in the slice, -30.9 ps flat); release 1.3's missed by
8.7 ps. The worst path runs from ``u_recompute.r4_deadline[8]`` through S and ECO 2's late select
``spare_r4_2_7_AND2x2`` into the group select ``_092468_`` of the load time, where the base's path
holds +20.9 ps.

Record runs
-----------

*Sign-off runs*, Record runs of release 1.4, has every run with its times and verdict lines.
Recorded figures of the slice, the top and the changed slice at 1.19 GHz, release 1.3 (commit
26295f1's ``runs/signoff.csv``) against release 1.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ats_slice``, 1.3
     - ``ats_slice``, 1.4
     - ``ats_top``, 1.3
     - ``ats_top``, 1.4
     - ``ats_slice_eco2``, 1.3
     - ``ats_slice_eco2``, 1.4
   * - setup slack
     - +13.8 ps
     - +15.0 ps
     - +76.8 ps
     - +41.8 ps
     - +14.8 ps
     - +13.5 ps
   * - hold slack
     - +5.2 ps
     - +4.7 ps
     - +7.8 ps
     - +5.8 ps
     - +4.2 ps
     - +4.4 ps
   * - cells from synthesis
     - 55,505
     - 56,069
     - 5,200
     - 5,224
     - 55,652
     - 56,487
   * - standard-cell area
     - 13,283.4 um2
     - 13,388.0 um2
     - 1,963.8 um2
     - 1,912.8 um2
     - 13,283.4 um2
     - 13,388.0 um2
   * - wire length
     - 640,972 um
     - 674,971 um
     - 290,414 um
     - 291,663 um
     - 641,798 um
     - 675,528 um
   * - power at TT in the workload's window
     - 196.4 mW
     - 196.9 mW
     - 861.9 mW
     - 863.7 mW
     - 196.4 mW
     - 196.9 mW

The slice's wire grew 5.3% with its new placement. The top's worst setup path is now the port
path from ``tod`` into its edge register, 35 ps below release 1.3's worst; it still passes at
both grades.

The other changed configurations: ``ats_slice_eco1`` +15.0 / +4.4 ps (release 1.3: +14.0 / +5.2
ps) and ``ats_top_eco`` +41.8 / +5.8 ps (release 1.3: +76.8 / +7.8 ps), both SIGNOFF PASS with 29
checks, ECO 1 with its frozen table and goals of zero held, and ``ats_top_eco`` on the changed
slice of commit 36016b6.

Own checks
----------

On the final layouts of every level (``make own-checks``, ``make grade-checks`` at both grades,
``make ci-equiv``, ``make eco-checks`` and ``make eco-timing-1250``): the scan shift passes 128
bits through the slice's 3 chains (18,559 flops, 66 of them spares), the arrival partition's 2
(9,316) and the top's 16 (85,527, 356 spares); the project's equivalence check proves each level's
final netlist equal to the RTL, and both changed slices equal to their patched RTL; the four-state check passes (1,059 cycles); the floorplan,
threshold and bump checks pass and reject their bad cases; the flat clock report finds no clock
pin over its limit at either grade.

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Setup, func, SS
     - Hold, FF (func and shift)
     - Release 1.3 setup / hold
   * - base, 1.19 GHz
     - +30.1 ps
     - +4.8 ps
     - +48.5 / +3.1 ps
   * - base, 1.25 GHz
     - +6.3 ps
     - +4.8 ps
     - +8.5 / +3.1 ps
   * - changed, 1.19 GHz
     - +29.4 ps
     - +4.8 ps
     - +31.3 / +3.1 ps
   * - changed, 800 ps (recorded)
     - -4.4 ps
     - +4.8 ps
     - -8.7 ps

The flat setup at 1.19 GHz is a functional-mode path from the last flop of a slice's scan chain
to ``scan_out[4]``, whose output budget leaves +30.1 ps (+29.4 ps in the changed revision, where
the worst path through ECO 2's gates leaves +35.6 ps), and the flat hold is now the same in both
modes. The changed revision's scan shift passes through the changed slice (18,559 flops) and the
changed top (85,527), and the bench passes with each change's patches (``make eco-bench``).

What is open
------------

* The survivors' tests came after the whole runs of ``ats_arrival``, ``ats_slice`` and ``ats_top``,
  and those draws were not run again with them; the runs of ``ats_slice_1250``, ``ats_top_1250``,
  ``ats_slice_eco1``, ``ats_slice_eco2`` and ``ats_top_eco`` ran with them.
* S withholds a grant even in the cycle in which the starved head is already leaving the pending
  list, which costs a release slot. The plan's rule does not say whether it should; the tests
  were built around it.
* The changed revision misses 800 ps by 4.4 ps (release 1.3: 8.7 ps) and is signed off at 1.19
  GHz only.
* Found while the specification was corrected, and not changed: the testbench's time-of-day steps
  reach 1.94 x 2^44 units a cycle and, in a few tests, 2^44 to 2^45, above the corrected limit;
  the other users of the testbench's time-of-day tasks write just after a rising edge, where the
  two simulators differ by a cycle; the plan's stage table puts the durations' decode in R3, where
  the RTL decodes them in R2.
* The hand-off was not built again on the new layouts, and the release runs on clean checkouts
  have not run.
