Dryden-ATS design review
========================

The plan was reviewed against the requirements before design work started, and each finding was
shown with a failing case (DR-1 to DR-10). A second review then read the revised plan against the
requirements, without simulation, and found five more cases (SR-1 to SR-5). Rows P-1 onwards are faults
that the project found later. The reciprocal format that fixed P-1 was reviewed by one reviewer
who had no part in it and was given only the requirements and the changed plan, and rows P-1a to
P-1f are that review's findings. Rows P-2 to P-4 are the findings of a review of the layouts
before netlist freeze. Release 1.0 (commit a0d0d66) shipped with P-1a open. Release 1.1 fixes it
with a new split of the queue entry's durations, which was reviewed in the same way by another
reviewer, and rows R-1 to R-8 are that review's findings. Row P-5 was found while the split was
worked through the model, and P-6 by a second draw of mutants. The specification carries every fix below, and the last column names the
bench run or check that covers it. What the late changes' layouts met is in the record of the ECO
runs. Release 1.3's plan for spare cells was reviewed once before its record layouts by one
reviewer who had no part in it, given the requirements, the plan and release 1.2's ECO record and
the layouts and change runs made with the plan's first spare mix. Rows S-1 to S-7 are that
review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With one eligible queue and four class-7 credits, F reloads the flag on the edge of the
       grant, so S grants the same head again in the next cycle and the head behind it is
       overwritten and never released.
     - blocks function
     - The grant clears the queue's eligible and head-valid bits on the same clock edge.
     - ``test=successor``, one eligible head with eight credits leaves exactly once
   * - DR-2
     - A line-rate flood into a full queue and a chain of over-residence heads give two drops a
       cycle against one release slot, so conforming frames stop and a full discard FIFO loses a
       descriptor whose buffer then leaks.
     - blocks function
     - Drops go back to the buffer manager on lanes of their own that take no release slot. The
       discard FIFO and evaluation stop first chosen were replaced by two drop lanes (SR-1).
     - ``test=drops``
   * - DR-3
     - With backlogged queues granted every cycle, a class-7 frame landing in an empty queue waits
       about 120,000 cycles for an evaluation slot, and giving discard successors priority instead
       pushes a release successor to cycle 8.
     - blocks function
     - Release successors keep the slot. New heads and discard successors wait in the pending list,
       and the selector withholds a grant for them, at most once in 128 cycles (SR-2).
     - ``test=pending``, ``test=successor``
   * - DR-4
     - When ``core_rst_n`` ends with the time of day at 0xA000_0000_0000, the reset ``GET`` and the
       random flow-state words read as hours ahead, so every first frame is discarded, its queue
       never recovers, and the drop decision is unknown in four-state simulation.
     - blocks function
     - Age bits in flops, cleared by reset. A time whose two bits are clear is left out of the
       arithmetic.
     - ``test=epoch``, a reset with the time of day 2^46 away from the stored times and one frame
       a queue in the first cycle, and the four-state simulation with unknown SRAMs
   * - DR-5
     - With a slot-based scrub that gets no idle slot at line rate, a flow idle for 2.44 h reads its
       bucket-empty time as the future and loses every later frame, and a head without credits for 3
       h reads its own time as 1.9 h ahead.
     - blocks function
     - No scrub. Age bits with an epoch of 2^45 units cover ``BET`` and ``GET``, and a sticky
       eligible bit holds a head's flag once it has passed.
     - ``test=epoch``, time steps past 2^47 + 2^45 units under full load and with credits
       withheld
   * - DR-6
     - After one write, ``axi_rst_n`` alone clears the request toggle, so the core side runs a
       request that was never issued, and ``core_rst_n`` during a read clears the acknowledge side,
       so the slave answers OKAY with stale data.
     - blocks function
     - Either reset clears the handshake flops on both sides, and the core side takes no request
       while either reset is asserted. The two sides clear their toggles up to one core cycle
       apart, and in that cycle the toggle and its copy differ. An access in flight when
       ``core_rst_n`` asserts ends with SLVERR unless it was answered before the reset reached the
       slave.
     - ``test=resets``, each reset in every core cycle of a read and a write; ``test=axi_reset``,
       ``axi_rst_n`` alone at both ``axi_clk`` phases after an odd and an even number of accesses
   * - DR-7
     - With 12 fraction bits in the reciprocal and an integer bucket-empty time (7.4% slow at 800
       Gb/s with 64-byte frames), a 100 Gb/s flow sending at its committed rate overflows its queue
       after about 32,000 frames.
     - degrades regulation, blocks it at high rates
     - A 32-bit reciprocal with 16 fraction bits (since P-1 a 28-bit mantissa and a 4-bit
       exponent), 16 fraction bits in the bucket-empty time, and a length-recovery duration of 17
       significant bits rounded up (since P-1a 15, in F15 units).
     - ``test=rates``, with the time of day slowed so that 800 Gb/s with 64-byte frames can be
       offered above its rate
   * - DR-8
     - An enqueue drop and a residence discard in one cycle give one discard pulse for two frames.
     - degrades the counters
     - ``evt_discard`` is a two-bit count, and the counter adds it.
     - ``test=drops``, the discard counter against the drop-lane transfers
   * - DR-9
     - Grant to successor grant takes six cycles against a limit of seven, but the plan claimed no
       spare stage.
     - minor
     - The specification states the spare stage and keeps it for whichever stage fails timing
       last.
     - ``test=successor``, largest latency at most 7
   * - DR-10
     - The plan's 58% and 62% count cells over the area less macros, while the sign-off command
       counts macros too and reads 67% and 80% for the same floorplan.
     - minor
     - The specification states its base and gives both figures. The floorplan script prints both
       and holds the design to the plan's.
     - the floorplan check in CI on the first placed database
   * - SR-1
     - With one drop lane for full-queue drops and residence discards, a flood into one full queue
       holds the 8-entry discard FIFO at six, so the evaluation stop never lifts and head evaluation
       stops for the whole slice.
     - blocks function
     - Two drop lanes per port, one for enqueue drops and one for residence discards, with no FIFO
       and no evaluation stop.
     - ``test=drops``, a flood into a full queue while other queues release and chains of heads
       are discarded
   * - SR-2
     - Once many new heads have waited 16 cycles, the selector withholds a grant every cycle, so no
       frame is released for over 100 cycles.
     - blocks function
     - At most one withhold in any 128 cycles, and only from a queue that has a successor in R1,
       counting an entry enqueued in the S cycle. A new head then waits at most 16,385 cycles, and
       withholds cost at most one release slot in 128.
     - ``test=pending`` for the wait and the withhold spacing, ``test=starvation`` for a stream
       enqueued in the S cycle of each queue's only entry, ``test=withhold_enqueue`` for that
       withhold on every queue, ``test=workload`` for throughput
   * - SR-3
     - With the 39-bit arrival time rebuilt as the time nearest ``now``, a stamp 20 s old after an
       egress stall becomes 14.4 s in the future, and ``GET`` blocks its queue for another 14 s.
     - blocks function
     - The rebuild takes the latest time not after ``now`` over the full 2^39 range. ``now`` trails
       the pins by four cycles and a stamp reaches R3 after twelve or more, so ``now`` is not
       older than any stamp there.
     - ``test=epoch``, a 20 s stall
   * - SR-4
     - Neither credit link stated the credits held after reset or when the first transfer may
       come, so a sender could send into a block still in reset or count credits that never come.
     - blocks function
     - The buffer manager starts with 16 credits a lane and the slice's counters with 8 a class,
       pulses return only used credits, and senders wait 16 core cycles after ``core_rst_n``
       rises.
     - ``test=epoch``, credits after reset, and ``test=resets``
   * - SR-5
     - A 1 Gb/s flow whose burst is one 1518-byte frame gets an ETF of 192,512 units against an LRD
       of 194,304, so every on-time frame waits 112 ns and the flow runs 0.9% slow until its queue
       overflows.
     - degrades regulation
     - The covers bit. When the burst is at least the frame length, R3 uses ``max(ETF, LRD)``.
     - ``test=rates``, a one-frame burst at 1 Gb/s
   * - P-1
     - A flow at 799.98 Gb/s with 12,885-byte frames runs 0.0108% slower than committed, beyond
       the 0.01% that the plan promises, because rounding the reciprocal up to 16 fraction bits
       costs up to 0.0095% near 800 Gb/s. Found by working the formats through, not by a test.
     - degrades regulation
     - The reciprocal in the same 32 bits becomes a 28-bit mantissa with 27 fraction bits and a
       4-bit exponent, rounded up by software with the smallest exponent that fits. Its rounding
       costs less than 0.0000047% up to 800 Gb/s, and the slowest rate stays 1.95 Mb/s. The case
       then ran 0.00023% slow, and the worst row of the check 0.00153%. With the duration split of
       P-1a they are 0.00478% and 0.00611%.
     - the reference model's accuracy check, rows ``P-1`` and ``worst``, and ``test=rates``, a
       flow at 799.98 Gb/s with 12,885-byte frames. The review of the change found no fault in the
       format itself (P-1a to P-1f are faults elsewhere).
   * - P-1a
     - A 1 Gb/s flow with 1518-byte frames and a 65,535-byte burst gets an ETF of 8,257,536 units
       against the exact 8,388,480 (1.56% short), because ETF keeps 5 fraction bits and is
       truncated. Of 43 frames sent back to back 247 units apart, the last waits 87,162 units
       (5.45 us) where the exact rule releases it on arrival, and it is discarded with an MRT of 85
       (5.44 us) or less. The shortfall reaches 3.1% of burst / rate. It predates P-1.
     - degrades regulation
     - Release 1.1. ETF keeps 7 fraction bits and LRD 14, in F15 units so that its largest
       exponent (31) still fits five bits. The shortfall is below 2^-7 (0.78%), and the LRD rounding
       stays below 2^-14 (0.0061%). The case's ETF is now 0.39% short and its last frame is eligible
       on arrival. Release 1.0 shipped with the fault.
     - ``test=rates``: this case and a 400 Gb/s burst of five 1518-byte frames against the exact
       token bucket, within 2^-7 of burst / rate. On release 1.0's RTL the run fails (87,162 and 61
       units). The reference model's accuracy check and the duration vectors hold the new split.
   * - P-1b
     - The accuracy table lists 64-byte flows at 400, 780 and 800 Gb/s, but one queue releases at
       most every six cycles (5.04 ns). 64-byte frames therefore reach at most 101.6 Gb/s in real
       time, and 800 Gb/s needs frames of at least 504 bytes.
     - minor
     - The specification says at the table that these rows are the arithmetic of a backlogged flow
       and that the bench offers them with the time of day slowed 10.5 times.
     - ``test=rates``, 400 and 800 Gb/s with 64-byte frames at 1.28 units a cycle
   * - P-1c
     - The plan gave 2^-16 as 0.0015%, though it is 0.001526%, and said the block adds less than
       0.0015%, which the 12,803-byte row's LRD rounding alone exceeds. The 0.01% bound that the
       accuracy text referred to was stated only in the test plan.
     - minor
     - 0.00153% wherever the figure appears, and the accuracy bound stated once, where the accuracy
       is discussed.
     - the reference model's accuracy check, row ``worst`` (0.00153%, since P-1a the 6,391-byte row
       at 0.00611%)
   * - P-1d
     - The plan said that every rate above 64 Gb/s has exponent 0, but at 64,000,000,100 b/s
       ``ceil(2^34 * 10^9 / R)`` is 2^28, so ``e = 1`` and ``M = 2^27`` (``0x1800_0000``). The same
       holds up to 64.00000024 Gb/s.
     - minor
     - Exponent 0 is stated from 64,000,000,239 b/s up, with 64 Gb/s as an example of exponent 1.
     - the duration vectors at 63.99, 64 and 64.000000239 Gb/s
   * - P-1e
     - At 1,953,125 b/s the mantissa at exponent 15 is exactly 2^28, so the software rule gives no
       exponent, and the plan said nothing of slower rates. In double precision,
       R = 799,956,844,095 b/s gives ``M = 21,475,995`` where the exact ceiling is 21,475,996, a
       reciprocal faster than committed.
     - minor
     - The rule is written in integer arithmetic, which software must use. Rates below
       1,953,126 b/s are not supported and must not be programmed, and the block takes any word as
       written.
     - the reference model's rule, which is integer and rejects slower rates. Software computes
       the word, so no bench run covers it.
   * - P-1f
     - LRD and ETF at exponent 0 and both LRD carries were reached by no named test, and the plan
       did not say whether lengths below 64 bytes are legal. A 6-byte frame at
       768,011,032,262 b/s (``M = 22,369,301``, ``P = 65,535.06``) carries from ``0xFFFF`` at
       exponent 0 into exponent 1, and 64-byte frames at 1,953,126 b/s carry from exponent 22 into
       23.
     - minor
     - Every length from 0 to 16,383 bytes is legal and encoded exactly, and the specification says
       which short frames reach these paths. The test plan names the rows that ``test=rates``, the
       accuracy check and the duration vectors cover.
     - the duration vectors of every bench run, which now hold these cases at real rates. In the
       RTL, ``test=workload`` reaches exponent 0 of both durations, and since release 1.1
       ``test=rates`` sends 1-, 3- and 6-byte frames that reach LRD's branch below its normal range
       and its carry into exponent 1 (3 bytes at 768.01 Gb/s in the new split). The carry from
       exponent 23 into 24 is reached in the arithmetic only.
   * - P-5
     - A backlogged flow whose LRD is shorter than one time unit cannot meet the 0.01% bound,
       whatever the format, because the head time and the group time are whole units. 6-byte frames
       at 800 Gb/s (LRD 0.96 units) run 0.16% slow, and 1-byte frames get one frame about every 0.5
       units instead of every 0.16. Found by working the new split through the reference model; it
       predates P-1a.
     - degrades regulation of frames below 7 bytes at 800 Gb/s
     - None. The specification states the accuracy bound for an LRD of one unit or more, which is
       every frame of at least R / 128 Gb/s bytes, so every Ethernet frame at every supported rate,
       and gives the figures below it. No Ethernet frame is that short.
     - the reference model's accuracy check, rows ``unit`` (7 bytes, 0.00501%) and ``short``
   * - R-1
     - The MRT guidance left out LRD's round-up, which adds up over a burst and is four times larger
       with 14 fraction bits. At 1,983,036 b/s (word ``0xFFC2_37DF``) with 260-byte frames and a
       65,520-byte burst, ETF is 1,293,232 units short, but the last of 252 conforming frames 95
       units apart waits 1,524,443 units. An MRT of 1263 computed from the encoded ETF discards it;
       it needs 1489.
     - degrades regulation
     - The specification gives the allowance as the encoded ETF's shortfall plus 2^-14 of burst /
       rate, or 0.79% of burst / rate, and a frame at the end of a conforming burst may wait up to
       that.
     - ``test=rates``, this case with MRT 1516 from the allowance (every frame released, the last
       at the head time of the testbench's arithmetic). With MRT 1263 the last frame is discarded
       and the run fails. The reference model's check has the case too.
   * - R-2
     - The text said that the format is not the cause of the bound's failure below one unit, but
       in F15 units the LRD rounding alone gives 1-byte frames up to 0.0191% (799,981,689,872 b/s),
       where F16 units stayed below 0.0095%.
     - minor
     - Reworded, with the rate from which the rounding exceeds 0.01% (419,472,343,041 b/s with the
       reciprocal's rounding).
     - the reference model's accuracy check (LRD below half a unit)
   * - R-3
     - The 6-byte row of the accuracy table gives 0.159%, where the head-time grid gives exactly 26
       frames every 25 units, 0.1603% slow.
     - minor
     - The row says that 0.159% is the model's measured window and 0.160% the long-run figure.
     - the reference model's accuracy check, row ``short``
   * - R-4
     - No run reached the carries or the largest exponents (LRD 31, ETF 29) in the RTL, and the
       scoreboard checks only that no frame leaves early, so a decoder that raised the exponent
       without clearing the fraction would release frames late and pass.
     - minor
     - The rates run's short-frame chains hold each frame to its head time from both sides (the
       time of day stops one unit before it and at it), which catches such a carry out of exponent
       0 (3 bytes at 768.01 Gb/s). The carry from exponent 23 into 24 and the largest exponents are
       reached in the testbench's arithmetic and the model only; no run offers frames of 8,192 bytes
       or more at 1.95 Mb/s.
     - ``test=rates``, the 768.01 Gb/s chain; the rest stands as a gap
   * - R-5
     - The test plan said that ``test=workload`` reaches LRD at exponent 0 with "products from 2^6",
       which reads as frames at 800 Gb/s, where 4- to 6-byte frames no longer reach exponent 0.
     - minor
     - The test plan names the products in F16 units and the rates run's 1-, 3- and 6-byte chains.
     - ``test=rates``
   * - R-6
     - The covers bit's excess over the burst, "under one byte", holds at the programmed reciprocal
       only. At the committed rate, 16,382-byte frames with a 16,382-byte burst at 511,906,267,162
       b/s exceed it by 1.00018 bytes.
     - minor
     - The bound is given at both: ``length * 2^-14`` and ``length * (2^-14 + 1 / M)`` bytes.
     - the figure from the reference model's encoding
   * - R-7
     - The example of 37 frames of 1773 bytes 247 units apart is faster than one 800GbE ingress port
       can send (918.6 Gb/s). At the line rate (287 units) the last frame waits 30,756 units.
     - minor
     - The example uses 287 units and 30,756 units.
     - the reference model (``burst_end_wait``)
   * - R-8
     - The specification named "release 1.0", which the requirements do not define.
     - minor
     - It speaks of the split before this one, with release 1.0 in parentheses.
     - none needed
   * - P-2
     - The outline was not fixed. The floorplan sized each partition from its synthesized area on
       every run, so a resynthesis, a tool update or a late change's netlist would have moved a
       die that the plan calls fixed at RTL freeze.
     - blocks the freeze
     - Each level's die and core are numbers in its setup (slice 136.944 x 185.000 um, arrival
       80.352 x 185.000 um, top 667.872 x 225.180 um), the top derives its partition origins and
       channels from them, and utilization is measured and held within 2% of its target.
     - the floorplan check at every level in CI and its two bad cases (a die 0.432 um wider, a
       core at the wrong margin), and the sign-off command's die-area and aspect-ratio goals
   * - P-3
     - Two mutants of the slice survived with no test: the withhold counter's reset value, and
       the age bits of a single flow whose bucket-empty time is written in the cycle of an epoch
       change.
     - weak test
     - Directed tests from the specification. The pending list section now says from which cycle
       a head's wait counts and that reset clears the withhold history.
     - ``test=withhold`` (a starved head leaves 17 cycles after a lone frame; a counter reset to
       64 gives 23 and fails) and ``test=epoch_write`` (flow 286's write in the epoch cycle lost:
       fails)
   * - P-4
     - Both late changes land in the slice's tightest logic, but the spare sites stood in a row
       along the south edge, 29 to 176 um from the credit compares and the R4 decision, so the
       first trial's new cells went into free sites elsewhere. ECO 2 also missed setup by 28 to
       33 ps at the head-valid registers before repair.
     - degrades the late changes
     - The slice places spare sites right after global placement at the credit counter of each
       class, the R4 time registers and the R5 discard flag, keeps their boxes in the database,
       and the change moves each new cell into the nearest box. The repair step after a change
       clears the setup miss with six resized cells.
     - the second ECO trial: 17 of 18 new cells in the spare sites (the other is the input buffer
       at the pin of ``ctrl[7]``), changed paths +69.6 ps (ECO 1) and +2.3 ps (ECO 2) at SS and
       +69.6 and +28.4 ps at FF
   * - P-6
     - A second draw of mutants (``--seed 2``) caught 19 of 30 in the slice, 22 of 30 in the arrival
       partition and 24 of 30 at the top, where the default draws had passed. The bench checked one
       lane, one queue or one bit position of structures that have many: the head-time compare
       trees, the per-flow age bits, the selector's per-class logic and three lanes' encoders.
     - weak test
     - Tests from the specification for each survivor that a test can see (withhold rounds over
       every class, full load queues, the round-robin order per class and after reset, compare
       probes at more bit positions, an own-write probe, the stale pass in both directions, duration
       chains on every lane), and for the rest the reason it stands. The interface now states that
       descriptors are don't-cares while their valid is low.
     - the seed-2 draws run again: slice 25 of 30 (its five survivors change nothing that a test can
       see, so the draw stays below its bar), arrival 28 of 30, top 28 of 30.
       *Verification: bench, coverage and mutants*, The draws of seed 2
   * - S-1
     - The discard group stood at the ``r5_discard`` flop, 19 to 36 um from the readers where ECO 2
       splits the flop's buffer tree, and an LVT ``INVx1`` of the spread drove its ``OR2`` 38.5 um
       away. ``r5_pass`` to ``u_queues.count[7][3]`` then missed setup by 71.1 ps at 800 ps and
       about 31 ps at 840 ps, which no metal-only change can recover.
     - blocks sign-off
     - Each class group, which stands beside those readers, holds an ``OR2x2`` and an ``AND2x2``,
       the discard group two ``INVx2``, and ECO 2 shares one ``INVx2`` by ``r5_pass`` among its
       splits.
     - ``make eco2`` on the release base: every discard split claimed 7 to 14 um from its readers,
       and the changed slice's timing at 1.19 GHz (ECO record)
   * - S-2
     - A metal-only change may not resize or move a cell and the change flow has no repair, while
       ECO 2 needed repair in every earlier release (6 cells in 1.0, 114 in 1.1, 59 in 1.2). The
       plan stated no margin that the base leaves for the changes.
     - blocks sign-off
     - The changes are signed off at 1.19 GHz on a base laid out at 800 ps, so every path of the
       base has at least 40 ps for them. A path that still misses is fixed in the change script by
       claiming a spare buffer or delay cell. No such fix was needed.
     - the changed slice's sign-off runs at 1.19 GHz with the frozen goals at zero (ECO record)
   * - S-3
     - ECO 2's ceiling selects feed load-time mux gates among the head time registers, 20 to 35 um
       north of the R4 groups, and six of nine ``AO21x2`` selects were claimed 22 to 34 um from
       their readers.
     - degrades the late changes
     - Left as it is. No query at placement finds those gates before the change script's
       simulation, and the changed slice meets 1.19 GHz with the selects where they are. The plan
       states the distance.
     - the claim log of ``make eco2`` (20.8 to 23.6 um on the release base) and the changed slice's
       path report
   * - S-4
     - Each cell is claimed near its own wanted place, past 20 um the nearest spare anywhere is
       taken, and a weaker drive or slower threshold can be given without a report.
     - degrades the late changes
     - The claim log gives the asked cell, the spare given, its distance and the wanted place. A
       cell whose function no spare offers is built from two-input spares rather than stopping
       the change. Claiming a fragment's cells together is not done.
     - a probe that asked for a ``NAND3`` on the release base: five spares, the function equal on
       128 random patterns
   * - S-5
     - The claim took the nearest spare flop whatever its clock, and every spare flop at the top
       was on ``core_clk``, so a change adding an ``axi_clk`` register would get a flop on the
       wrong clock. South-band tiles with 43 to 127 of the top's cells had no group.
     - degrades the late changes
     - A group's flops take in turn the clocks of the registers within 30 um, and a claim takes
       only a flop on the clock that the change names (``core_clk`` for both changes). The top's
       tiles need 0.5% of logic, which gives 33 groups.
     - a probe that asked the slice for an ``axi_clk`` flop stopped with no spare on that clock;
       the top's spare report
   * - S-6
     - The plan counted only claimed spares against 1% of the instances, while ECO 2 also rewired
       73 existing cells, and the frozen goals of zero say nothing of either.
     - weak plan text
     - A change's instance count is its claimed spares plus the existing cells whose connections
       changed. The change flow stops past 700 and prints both.
     - a probe with the limit set to 3 stopped at 5; the ECO record gives both counts of each
       change
   * - S-7
     - The plan's utilization figures did not add up, the arrival partition has only 0.14 points
       left to its band, and the slice's twelve south-strip boxes (168 um2) serve no metal-only
       change.
     - weak plan text
     - The plan gives the measured netlist figures (57.90% and 62.58%), the spares' share and the
       room left. The boxes stay with the frozen floorplan and are described as room for a change
       in all layers.
     - the floorplan check's print-out on the release base
