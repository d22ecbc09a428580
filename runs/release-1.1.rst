Release 1.1: the duration split of review row P-1a
===================================================

Release 1.0 truncated the empty-to-full duration (ETF) to five fraction bits, so a flow's bucket
held up to 3.1% less than its committed burst, and the last frame of a burst that conforms exactly
could wait or be discarded (review row P-1a). Release 1.1 gives the two durations of the queue
entry a new split of the same 32 bits: ETF keeps 7 fraction bits and the length-recovery duration
(LRD) 14, in F15 units so that its largest exponent (31, from 16,383 bytes at the slowest word)
still fits five bits. The shortfall is now below 2^-7 (0.78%) of burst / rate, and LRD's rounding
below 2^-14 (0.0061%). The entry keeps its width, and the memories, ports and other fields are
unchanged.

The change
----------

The specification (section Duration formats and their accuracy), the interface's rate note, the
reference model with its accuracy table, and the duration vectors were changed first, then the RTL
(the arrival lane's encoder, the slice's decode and the package constants). The changed
specification went to a reviewer who had no part in it, with only the requirements, and the eight
findings are rows R-1 to R-8 of the design review. R-1 was the serious one: the MRT allowance must
also cover LRD's round-up over the burst, which is four times larger with 14 fraction bits, so the
specification now gives it as the encoded ETF's shortfall plus 2^-14 of burst / rate (0.79% in
all). Working the split through the model also showed that no format meets the 0.01% bound for an
LRD below one unit, because head times are whole units (row P-5).

.. list-table::
   :header-rows: 1

   * - Figure (reference model)
     - Release 1.0
     - Release 1.1
   * - ETF fraction bits, largest exponent
     - 5, 31
     - 7, 29
   * - LRD fraction bits, units, largest exponent
     - 16, F16, 30
     - 14, F15, 31
   * - ETF shortfall, bound
     - below 2^-5 (3.1%)
     - below 2^-7 (0.78%), worst seen 0.77519%
   * - LRD slowness, worst case
     - 0.00153% (799.98 Gb/s, 12,803 bytes)
     - 0.00611% (798,875,036,997 b/s, 6,391 bytes)
   * - P-1a's case: ETF against the exact 8,388,480 units, last frame's wait
     - 8,257,536, 87,162 units
     - 8,355,840, 0 units

The bench's rates run now sends P-1a's case and a 400 Gb/s burst that conforms exactly, and holds
the last frame's wait to the allowance. On release 1.0's RTL it failed::

    BENCH FAIL cycle 22001: P-1a: the last frame waits 87162 units, over the bound of 65536
    BENCH FAIL cycle 22180: 400G: the last frame waits 61 units, over the bound of 19

On the new RTL the waits are 0 and 13 units. *Verification: bench, coverage and mutants* has these runs, R-1's case
and the other new checks.

Re-implementation on the frozen floorplan
------------------------------------------

The arrival partition and the slice were built again from the changed RTL with the frozen
outline, floorplan, pins, macro places, power grids and clock structure, and the top with the new
partition views. The top's synthesized netlist is the same file as release 1.0's. Two flow
problems came up on the new netlists, and both fixes are in the stage scripts:

* The arrival's routed repair stopped in extraction with 32 open nets (``RCX-0577``). The setup
  repair had swapped pins and rebuilt cones on unchanged cells and taken those nets' wires out,
  while the stage routed again only the nets of added or resized cells. It now routes every
  signal net that has no wires after the repair.
* The arrival's port paths missed by 7.5 ps at the flow's slow corner. The placer had drawn the
  lane output registers up to 170 um north, toward the encoders, while the port budget leaves a
  register 252 ps to its pin. The lane output and credit registers are now kept in a 12 um strip
  along the south pins, and the arrival's worst flow slack went to +21.6 ps (release 1.0 +3.5).

The frozen parts were compared with release 1.0's final layouts, which were still on the machine.
The sign-off command's ``frozen`` check, run alone with release 1.0's DEF as the start and
``keep = ["ports", "pins", "pin_order", "outline"]``, passed 4 of 4 at each level. The die, the
rows, every macro's place and orientation, and the whole SPECIALNETS section (the power grid) of
each level's final DEF were compared line by line and are the same. The slice's spare sites are
placed after global placement by the same rule as before.

.. list-table::
   :header-rows: 1

   * - Level
     - ``frozen`` (ports, pins, pin order, outline)
     - Macros, same place
     - Power grid lines, same
   * - ``ats_slice``
     - 4 of 4
     - 20
     - 116,321
   * - ``ats_arrival``
     - 4 of 4
     - 8
     - 51,970
   * - ``ats_top``
     - 4 of 4
     - 5 partitions
     - 109,736

The base against release 1.0
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 2743276 with an empty
``build/`` from 09:56 to 12:37, and renewed ``runs/signoff.csv``. Every base level gave SIGNOFF PASS
with the locked limits, the outline goals included. The flow's figures are its own extracted
timing of the final database (setup at SS, hold at FF). Release 1.0's figures are from its release
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice 1.1
     - Arrival 1.0
     - Arrival 1.1
     - Top 1.0
     - Top 1.1
   * - sign-off setup / hold slack (ps)
     - +6.5 / +7.6
     - +8.5 / +4.8
     - +9.8 / +8.0
     - +25.5 / +7.9
     - +25.1 / +13.0
     - +12.0 / +3.4
   * - flow setup at SS / hold at FF (ps)
     - +2.8 / +7.8
     - +6.5 / +5.3
     - +3.5 / +8.6
     - +21.6 / +9.2
     - see *Runs*
     - +12.6 / +11.0
   * - synthesized cells
     - 56,003
     - 56,024
     - 27,447
     - 27,659
     - 5,204
     - 5,204 (the same netlist)
   * - cell area (um2)
     - 12,994
     - 13,057
     - 6,378
     - 6,265
     - 1,770
     - 1,820
   * - wire length (um)
     - 681,005
     - 686,815
     - 280,202
     - 296,548
     - 285,074
     - 287,823
   * - router violations, sign-off DRC
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - static drop, worse rail (limit)
     - 0.45% (0.5%)
     - 0.44% (0.5%)
     - 0.32% (0.5%)
     - 0.40% (0.5%)
     - 0.56% (1.5%)
     - 0.59% (1.5%)
   * - power in the workload's window at TT
     - 196.5 mW
     - 196.8 mW
     - 68.1 mW
     - 67.7 mW
     - 861.6 mW
     - 862.6 mW
   * - mutants, all / control
     - 28 / 20
     - 28 / 20
     - 29 / 17
     - 30 / 18
     - 26 / 19
     - 27 / 19
   * - coverage, lines / branches
     - 100% / 98.9%
     - 100% / 98.9%
     - 97.3% / 95.5%
     - 100% / 100%
     - 99.2% / 97.4%
     - 99.7% / 97.9%

The project's own checks passed in the same run: the scan shift through the slice's 3 chains
(18,493 flops), the arrival's 2 (9,288) and the top's 16 (85,171, four fewer than in release 1.0,
since each lane's A5 register keeps one LRD bit less), the floorplan and threshold checks at every
level, the four-state reset check, the bump check, and flat timing across the levels, which gave
+6.5 ps of setup and +5.3 ps of hold (release 1.0: +7.5 and +7.8).

Release run
-----------

``make release`` ran on a clean clone of commit 144c528 with an empty ``build/``, from 12:38 to
15:25, and exited 0: SIGNOFF PASS under the release bars at every level of both revisions (the
record check held every main figure within 2% of the record run's), the project's own checks of
both revisions, and the hand-off of both (45 and 53 files) with the handed constraints timed
against the project's. *Sign-off runs* (Release 1.1) has its table.

