Verification: bench, coverage and mutants
=========================================

The testbench had ten runs (``design.json``), written from the specification and checked against
the reference model's case vectors. Two more came later, in the last section. At commit 7bc8999
all ten pass on the RTL in the sign-off command's bench check (14 of 14 items), with 100%
throughput in the workload's steady window and a successor latency of 6 cycles. The bench of this record keeps the same ten runs and adds its new
checks to the successor, epoch and collisions runs.

Coverage of the whole design from all ten runs (``--only coverage`` at the top, commit 7bc8999):
99.3% of lines (594 of 598) and 97.4% of branches (187 of 192), with no exclusion. What stays
uncovered: the AXI slave's ``default`` state arm, which no input reaches; the arrival-time rebuild
when the stamp's low 39 bits wrap; the forwarding mux of the queue memories; TABLE_INDEX writes
with strobe byte 0 or 1 clear.
With the new checks (``--only coverage`` at the top) the figures are the same, 594 of 598 lines
and 187 of 192 branches, with the same places uncovered.

The bench's faults found on the way, none of them in the RTL: the arrival stamp was taken one cycle
early (frames with a zero residence time showed false mismatches), the drain waited for dropped
entries, and the register test's flow word was also used by the random traffic, which put one flow
in two queues.

Stored times against the time of day
------------------------------------

The mutants that survived the earlier bench sat in logic that only a stored time close to a
boundary of the time of day can reach, so the epoch run now ends with two probes.

The compare probe puts a head into every queue of ports 0 to 2 whose eligibility time is
``H = T + 2^14 - 1``, with ``T = 5 * 2^45`` an epoch boundary. Each queue's workload flow is set
to one unit a byte with no burst, so two frames of 64 and ``L`` bytes into an idle flow give the
second frame ``H`` exactly ``64 + L`` units after the first frame's arrival. Port 3 is left out
because its 128 table words would cost about 2,600 cycles. The time of day then holds
still at a few chosen values, each long enough for the flags to settle. The first frames, due at
the held time itself, must leave before any of this.

.. list-table::
   :header-rows: 1

   * - Time of day
     - First bit in which it differs from ``H``
     - Expected
   * - ``T - 8``
     - 45
     - no release
   * - ``H - 2^k``, k from 13 down to 0
     - k (the only one)
     - no release
   * - ``H + 1``
     - 14, with every lower bit of ``H`` set
     - every head released
   * - ``H + 1``, a third frame of each flow
     - none (bucket written before the epoch change at ``T``)
     - no release until ``H + 64 + L``

So every queue's compare tree sees a head that is later than now in each of the bits 0 to 13 and
45 alone, and one that is earlier with all lower bits in its favour. The third frame checks that a
bucket-empty time written in the epoch before still counts.

The stale-state probe uses the workload's flows of port 0 and two more flows for every queue
``q``, ``4q + 1`` and ``4q + 2``, which reach every bit of the flow index. Once their
bucket-empty times are written, the time of day moves on by about ``3 * 2^46`` units in steps
below an epoch. A stale value, if the slice still used it, would then lie ``2^46`` units ahead of
the next frame and discard it, where the model releases it. The probe runs twice, with the frames one
cycle later in the second round, because a fault can make an age bit change every cycle.

The epoch run writes the probe's word into its own load's flows from the start, so the compare
probe needs no tables of its own on ports 0 and 1.

The successor run now also checks the round-robin order of the specification's example in every
class of every port. Eight grants of ingress port 3 leave the class's pointer at 4 and its credits
used up, and of two eligible heads at ports 3 and 9 one credit must release port 9 and the next
port 3. The collisions run checks the saturated credit counter on every port, in classes 0, 5, 7
and 2, where it checked port 3 alone.

Bench time
----------

Table writes cost most of the bench's time, at about 20 core cycles a word. The new checks add 384
words to the epoch run, so we took time out of the other runs.

* A word that the run has already written is not written again. The collision run's repeated
  credit set-ups wrote the same eight words 28 times.
* The workload's 128 flows a port are written one rate at a time, so that the upper data register
  changes three times a port, not every flow.
* The random flows of the resets, registers and collisions runs use one word for each flow index
  on all ports.

We ran the bench before and after these changes side by side, both builds on one machine at a
load average of about 10, each run twice, and kept the shorter time of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles before
     - Core cycles after
     - Seconds before
     - Seconds after
   * - workload
     - 31,085
     - 26,085
     - 5.93
     - 5.11
   * - successor
     - 2,689
     - 4,507
     - 0.60
     - 0.86
   * - rates
     - 12,829
     - 12,829
     - 2.44
     - 2.33
   * - drops
     - 18,801
     - 18,801
     - 3.61
     - 3.53
   * - pending
     - 6,755
     - 6,755
     - 1.47
     - 1.34
   * - epoch
     - 15,611
     - 23,243
     - 3.02
     - 4.24
   * - resets, seed 1
     - 11,637
     - 10,603
     - 2.27
     - 1.97
   * - resets, seed 2
     - 11,527
     - 10,919
     - 2.24
     - 2.21
   * - registers
     - 7,259
     - 6,321
     - 1.42
     - 1.23
   * - collisions
     - 15,983
     - 10,125
     - 3.03
     - 1.91
   * - all ten
     - 134,176
     - 130,188
     - 26.0
     - 24.7

The bench is 3% shorter in cycles and 5% shorter in time. Scaled from the 39.2 s that the
earlier bench took under the sign-off command on a loaded machine, that is about 37.2 s against
the 40 s allowed, a margin of about 7%. In the sign-off command's own bench check at a load
average of about 8 the ten runs took 30.4 s together. With one of our mutant draws running beside
it, the same check took 40 s and warned, so the margin depends on the load. A further check should
bring its own savings.

Mutants
-------

Drawn over the whole design at the top (``signoff run signoff/ats_top.toml --only mutants``) and
in the slice's own draw (``signoff run signoff/ats_slice.toml --only mutants``):

.. list-table::
   :header-rows: 1

   * - Bench
     - Top, all modules (bar 26 of 30)
     - Top, control logic (bar 14 of 20)
     - Slice's own draw (bar 26 of 30)
   * - first bench (commit 8a29a57)
     - 19
     - 13
     -
   * - every queue, table and encoder range driven (commit 7bc8999)
     - 25
     - 19
     - 19
   * - stored-time probes, round-robin order, saturation on every port (this record)
     - 27
     - 19
     - 27

The slice's own draw also catches all 20 of its control mutants (19 before). In that draw the
mutated slice stands in for all four slices. The mutants that the new checks catch are these.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Caught by
   * - slice
     - queue 87, bit 45 of the ``greater`` leaf stuck at 0
     - compare probe at ``T - 8``
   * - slice
     - queue 52, the ``greater`` leaf of bit 3 inverted in its pair
     - compare probe, first frame due at the held time never leaves
   * - slice
     - queue 108, ``equal & greater`` of bits 11 and 10 stuck at 0
     - compare probe at ``H - 2^10``
   * - slice
     - queue 109, ``equal`` leaf of bit 14 stuck at 1
     - compare probe at ``H + 1``
   * - slice
     - round-robin pointer of class 2 held at 0
     - round-robin order
   * - slice
     - "this epoch" bit of flow 413 always set
     - stale-state probe
   * - slice
     - "last epoch" bit of flow 285 or 430 changing every cycle
     - stale-state probe, in one of its two rounds
   * - slice, control
     - class 0's credit counter wrapping at 15
     - saturation on port 0
   * - top
     - slice 2, queue 50, ``equal`` leaf of bit 29 stuck
     - compare probe on port 2
   * - top
     - slice 1, queue 85, ``equal`` leaf of bit 12 stuck at 0
     - compare probe on port 1

The survivors of the last runs, and why each stands:

* The forwarding of a queue memory, ``ats_regfile_128x64`` in queue bank 4 of slice 1 (top) and
  bank 3 of slice 0 (slice). No input sequence shows it, because a queue bank never reads and
  writes one slot in the same cycle. R1 reads either a successor, in a queue that held at least
  two entries at the start of the cycle, or a pending head, at least one cycle after its push. An
  enqueue in that cycle writes slot ``rd_ptr + count`` with a count below 8, which is never the
  slot read. The forwarding serves the flow-state memories.
* ``s_axi_rdata`` bit 26 of its reset value (top). The interface specification, section Access
  rules, now states that ``s_axi_rdata`` is a don't-care while ``s_axi_rvalid`` is low, after reset
  included, as AXI4 gives read data no meaning outside a valid cycle. The mutant changes the bus
  only in such cycles, so it changes nothing that the specification defines.
* The register bank's guard against a second table command while one is in flight (top, control).
  A request can meet a running table access only after an AXI reset, and the 8-cycle minimum
  reset outlasts the 6-cycle access, so no input within the specification reaches it.
* The reset value of the withhold spacing counter (slice), which starts at 64 instead of 0, and
  the "this epoch" bit of flow 286 (slice), whose update in the cycle of an epoch change never
  matches. Both now have runs of their own (see below), which catch each of them applied by hand.
  The draw itself has not been run again.
* The epoch shift of the "last epoch" bit of flow 421 in slice 1 (top). The compare probe's third
  frames checked this shift on the workload's 128 flows of ports 0 to 2 only. The shift rounds of
  the section below now check it for every flow of every slice, and this mutant applied by hand
  fails the rates run.

The first three are equivalent for every input that the specification allows, the second by the
interface's statement on read data. The last one was a missing test, which the shift rounds now
give. Both draws passed their bars, and neither has been run again since.

The first withhold and writes in the epoch cycle
------------------------------------------------

Two runs now cover the slice's two survivors that had no test. Each was checked against its
mutation applied by hand to a copy of the RTL outside the checkout, with the simulator, and then
on the RTL itself.

``test=withhold`` starts a stream of grants with successors on port 0 as soon as the senders may
send after a core reset. Each of six queues in classes 0 to 5 gets two frames of a slow flow, whose
second frame is held for 21 cycles while fast frames pile up behind it, and a class-7 head arrives
just after the stream has started. The time of day runs at exactly 16 units a cycle, so that the
held heads become eligible one cycle apart. The head then waits in the pending list until the first
withhold, which comes about 58 cycles after the slice leaves reset. A lone frame into the idle
slice is measured first on the same pins.

``test=epoch_write`` holds the time of day 100 units before an epoch boundary, sends two 64-byte
frames of a fresh flow (one unit a byte, no burst) on each port, and moves the time of day past
the boundary so that the slice's ``now`` changes bit 45 in the first frame's R5 cycle. That cycle
is taken as five cycles before a lone frame reaches the release pins, measured at the start of
the run. The second frame must then wait for the bucket-empty time that the first wrote. 32 rounds
cover flows 256 to 383, a quarter on each port. Flow 286 is among them, and that range was
chosen for it. Every flow costs a table word and a round, about 65 cycles, so all 512 flows would
add about 25,000 cycles to the bench.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Mutation applied by hand
     - RTL
     - Mutated copy
   * - ``test=withhold``
     - 855
     - ``withhold_wait`` reset to 64
     - head 37 cycles after arrival, a lone frame 20 (17 more)
     - 43 cycles (23 more), fails
   * - ``test=epoch_write``
     - 5,891
     - ``flow_this[286]`` not set by a write in the epoch cycle
     - 128 flows, none early
     - flow 286 on port 2 released early, fails
   * - ``test=epoch_write``
     - 5,891
     - the same for every flow
     - 128 flows, none early
     - fails from the first round

In the sign-off command's bench check of the slice all twelve runs pass (15 of 15 items). Run one
after another from its Verilator build at a load average of about 10, ``test=withhold`` takes
0.21 s and ``test=epoch_write`` 1.03 s, and the twelve runs 28.3 s together against the 40 s
allowed. Twelve is also the most runs that the bench check takes, so a further run must join an
existing one.

A third mutation, which leaves flow 300's age bits neither shifted nor cleared at an epoch change,
is not seen by ``test=epoch_write``, because a write then still sets the bit. ``test=epoch``
catches it, since its idle flow 300 is discarded after the steps of the time of day.

Limits of the two runs:

* A reset value of the spacing counter below about 58 cannot be told apart, because the senders
  wait 16 cycles after reset and the head must then wait 16 more.
* ``test=withhold`` runs on port 0 alone, because one CTRL write is all that fits between the
  reset and the senders' first cycle. A fault in one slice of the top's draw is seen only in slice 0.
* The other 384 flows have no check of a write in the epoch cycle.

What the specification left open, and now states:

* The pending list section did not say from which cycle a head's wait counts. The RTL takes a
  lone head into R1 in the first cycle in which it stands in the list, and a starved head 17
  cycles after that, so the starved head leaves 17 cycles after a lone frame would, not 16. The
  section now says so, and that reset clears the withhold history.
* The Recompute engine and release section said that a lone frame is in R1 in cycle 10 and on the
  release pins in cycle 19. Both runs see it leave 20 cycles after it stood on the arrival pins, one
  cycle later, and the section now gives that figure. No run fails on the absolute latency.

ETF shortfall and short frames
------------------------------

Release 1.0 truncates ETF to 6 significant bits, so a frame at the end of a burst that conforms
exactly can wait up to 3.1% of burst / rate (review row P-1a). The format change of the queue entry
keeps 8, which brings the ETF's shortfall below 2^-7. The rates run now ends with three such bursts.
The first is P-1a's own case, a 1 Gb/s flow with 1518-byte frames and a 65,535-byte burst, whose 43
frames (65,274 bytes) arrive 247 units apart on a full bucket, with the time of day running at 247
units every 8 cycles. The second is a 400 Gb/s flow whose 7,590-byte burst is used up by five
1518-byte frames arriving in one unit, with the time of day held. We chose it because release 1.0
loses 2.5% there. The third is review row R-1's case, in which the ETF is only slightly short but
each of 252 short frames adds the round-up of its LRD.

The bench runs IEEE 802.1Qcr's token bucket with the exact rate and burst in 64-bit integers, which
makes every frame of these cases eligible on arrival. It then takes the last frame's wait from its
own queue-entry arithmetic and holds it to the allowance of the specification (section Duration
formats and their accuracy), which is the encoded ETF's shortfall plus 2^-14 of burst / rate, both
taken at the programmed reciprocal and rounded up to whole units. The flow's MRT is that allowance
rounded up to MRT's 1024 units, as software would program it, and every frame of the burst must be
released. The time of day is also held one unit before each frame's head time and at it, and the
frame must still be queued at the first stop and gone at the second. Before R-1 the bench held the
wait to 2^-7 of burst / rate plus one unit and ran the bursts with MRT 0xFFFF.

.. list-table::
   :header-rows: 1

   * - Case
     - Allowance (MRT)
     - Release 1.0
     - 14 and 7 fraction bits
   * - 1 Gb/s, 43 frames of 1518 bytes 247 units apart, burst 65,535 bytes
     - 33,152 units (33)
     - 87,162 units, over its bound of 65,536
     - 0 units
   * - 400 Gb/s, 5 frames of 1518 bytes in one unit, burst 7,590 bytes
     - 13 units (1)
     - 61 units, over its bound of 19
     - 13 units
   * - 1,983,036 b/s, 252 frames of 260 bytes 95 units apart, burst 65,520 bytes
     - 1,551,368 units (1516)
     - not run
     - 1,524,443 units, released

On release 1.0's RTL the rates run failed with these lines, and 87,162 units is the specification's
figure for P-1a::

    SHORTFALL P-1a: 43 frames of 1518 bytes at 1000000000 b/s, 247 units apart, burst 65535: the last waits 87162 units, the exact rule 0, bound 65536
    BENCH FAIL cycle 22001: P-1a: the last frame waits 87162 units, over the bound of 65536
    SHORTFALL 400G: 5 frames of 1518 bytes at 400000000000 b/s, 0 units apart, burst 7590: the last waits 61 units, the exact rule 0, bound 19
    BENCH FAIL cycle 22180: 400G: the last frame waits 61 units, over the bound of 19

The block released every frame at the head time of the bench's arithmetic on both RTLs, so the
failure on release 1.0 is the format's, as the specification had stated.

The R-1 flow has the word ``0xFFC2_37DF``. Its ETF is 4,227,858,432 units, 1,293,240 units short of
burst times the programmed reciprocal (the specification's 1,293,232 is taken against the committed
rate). Each LRD is rounded up by 1,012 units, 99% of the 2^-14 limit, which adds 255,048 units over
the 252 frames, and the 95-unit spacing refills 23,845 of them. The last frame therefore waits
1,524,443 units, the specification's figure, against an allowance of 1,293,240 + 258,127 units. The
bench computes MRT 1516 and the block releases the frame at its head time. The least MRT that
releases it is 1489, and the ETF's shortfall alone gives 1263.

To see the new checks fail we ran the rates run twice more, each on a copy of the testbench outside
the checkout. In the first copy the allowance leaves out the 2^-14 term, as the guidance before R-1
did, so R-1 runs with MRT 1263 and a bound of 1,293,241 units. In the second only R-1's MRT is 1263.
Both runs fail on R-1 alone. The block discards the last frame on its residence lane, in agreement
with the scoreboard's model, and the chain check reports the frame gone (its message says
"released" for either exit). The first run printed::

    SHORTFALL R-1: 252 frames of 260 bytes at 1983036 b/s, 95 units apart, burst 65520: the last waits 1524443 units, the exact rule 0, allowance 1293241 units (MRT 1263)
    BENCH FAIL cycle 24348: R-1: the last frame waits 1524443 units, over the allowance of 1293241
    BENCH FAIL cycle 24348: R-1: frame 251 with head time 0300036a7e1f released at 030003533bb5
    BENCH FAIL cycle 24383: R-1: frame 251 with head time 0300036a7e1f released at 0300036a7e1e
    BENCH FAIL cycle 24419: R-1: 251 of 252 frames released, 1 dropped or discarded

The second run printed the last three of these lines and no bound failure. The reference model's
check carries the same case and fails if the wait exceeds the allowance or does not exceed the ETF's
shortfall alone::

    R-1: ETF 1,293,240 units short (MRT 1263), allowance 1,551,367 (MRT 1516); the last of 252 frames of 260 bytes 95 units apart waits 1,524,443 units (MRT 1489)       ok

Copies of the model with the allowance cut to the shortfall, and with the frames 1,100 units apart
(a wait of 1,272,188 units), printed ``FAIL`` on that line and ``MODEL FAIL``.

The R-1 burst takes about 2,260 cycles, but the table words of the shift rounds go in beside it, so
that 118 are left for the rounds instead of 197. The rates run therefore grows by 52 cycles in each
tree, and no other run changes. All twelve runs pass in each tree (``make bench`` and ``make
eco-bench`` with two simulations at a time). We have not run the sign-off command on the changed
bench.

.. list-table::
   :header-rows: 1

   * - Tree
     - Rates run before
     - Rates run after
   * - base
     - 30,533 cycles
     - 30,585 cycles
   * - ECO 1
     - 30,517 cycles
     - 30,569 cycles
   * - ECO 2
     - 30,517 cycles
     - 30,569 cycles

The LRD encoder's branch for a value below its normal range with bits set below the kept LSB
(``below_normal && ROUND_UP && below`` in ``rtl/ats_duration_encode.sv``) and its carry into
exponent 1 were reached by no run in the RTL. Two chains of eight frames with no burst now reach
both, one on each of ports 0 and 1 after the bursts above: 1-byte frames at 800 Gb/s, and 3- and
6-byte frames alternating at 768,011,032,262 b/s (reciprocal 0x0155_5415 from the reference model).
With no burst each frame waits for the LRD of the frames before it. The 3-byte frames carry from
fraction 0x3FFF into exponent 1 in the new format, and the 6-byte frames from 0xFFFF in release
1.0's. As above, the time of day stops one unit before and at each frame's head time.

The simulator has no coverage report, so we confirmed the branch with a ``$display`` in it, in a
copy of the RTL outside the checkout, and dropped the carry in a second copy (exponent held at 0 in
that branch).

.. list-table::
   :header-rows: 1

   * - RTL
     - Values in the branch (probe)
     - Carry dropped
   * - release 1.0
     - 10,485 (port 0), 32,767 and 65,535 with carry (port 1)
     - fails, frames 3 to 6 of the 768 Gb/s chain leave one unit early
   * - 14 and 7 fraction bits
     - 5,242 (port 0), 16,383 with carry (port 1)
     - fails, frames 3 and 4 of the 768 Gb/s chain leave one unit early

The sign-off command's coverage check has not been run on these runs.

Epoch shift of every flow
-------------------------

Each flow has a "this epoch" and a "last epoch" age bit in every slice, and an epoch change shifts
the first into the second. A mutant of one flow's shift touches that flow's bits alone, so the
survivor of flow 421 in slice 1 can only be answered by a check of every flow in every slice,
2,048 in all. Until now the compare probe checked the 128 workload flows of ports 0 to 2 and the
stale-state probe 320 flows of port 0.

A shift round gives every queue one flow and two frames of it, A and B, which arrive in the same
unit, 32 units before an epoch boundary. The credits of every class are used up beforehand by
frames of the round's own flows, and the time of day then moves on by three epochs so that their
flow state is stale. A is evaluated at once, writes its flow's bucket-empty time and waits for a
credit. The time then steps past the boundary and the credits return, so B is evaluated in the next
epoch and must still see A's bucket-empty time through the "last epoch" bit. With a maximum
residence time of 0, B is then discarded instead of released, whatever the time of day has done
since. With the workload's words and 16,383-byte frames, B instead waits 4,587 to 18,349 units
while the time of day is held, and is checked by the scoreboard and by a count of the frames still
queued.

.. list-table::
   :header-rows: 1

   * - Flows on every port
     - Run
     - Word
   * - 0 to 63, 320 to 383
     - ``test=workload``, after the throughput window
     - the workload's (800, 400 and 200 Gb/s, 4,096-byte burst), B held
   * - 192 to 255, 448 to 511
     - ``test=drops``, after the queue sweep
     - the sweep's discard word, B discarded
   * - 64 to 191 (first round), 256 to 319 and 384 to 447 (second round)
     - ``test=rates``, after the bursts above
     - the sweep's discard word, B discarded

The first two runs already write those words, so their rounds cost only frames. The rates run must
write 1,024 words, at about 28 cycles each (TABLE_INDEX and TABLE_COMMAND, since the data registers
keep the shared word). It writes them from a background process while it waits for its rate
measurements, its bursts and the stale pass below, where the bus is otherwise idle. In the
simulator 747 of the 1,024 went in during the rate measurements and 80 beside the bursts and the
stale pass, and the rest beside the first round or just before the second.

This check needs a known word, because A's bucket must hold B back. A flow whose word was never
written would not do, since the gate-level runs start the tables from random values, and with a
random word B can be eligible at once.

The stale pass at the end of the rates run needs no word. Every flow of every port takes one frame,
and the time of day then moves on by 3 * 2^46 units in steps below an epoch, so that a bucket-empty
time still taken as valid would lie 2^46 units ahead of the next frame of its flow and discard it.
Each flow then takes a second frame, which must be released. A frame of an idle flow is eligible on
arrival whatever its word, so this holds for the flows that the run never wrote too.

We applied four mutations by hand to copies of the RTL outside the checkout, each in one slice
only, and ran the run that should catch it with the simulator. The real RTL passes all three runs.

.. list-table::
   :header-rows: 1

   * - Mutation
     - Run
     - Result
   * - "last epoch" bit of flow 421 in slice 1 not shifted (the survivor)
     - ``test=rates``
     - fails, port 1 queue 101 released where the model discards
   * - the same for flow 200 in slice 3
     - ``test=drops``
     - fails, port 3 queue 16 released where the model discards
   * - the same for flow 30 in slice 3
     - ``test=workload``
     - fails, port 3 queue 30 released before its eligibility time
   * - "this epoch" bit of flow 300 in slice 2 not cleared at an epoch
     - ``test=rates``
     - fails in the stale pass, port 2 queue 44 discarded where the model releases

Bench time after these checks
-----------------------------

The table gives the simulator's cycle counts (``make bench``) of the release 1.0 bench on release
1.0's RTL and of the new bench on the new RTL. Three runs grew. The others moved by up to 64 cycles,
because the format change alters the durations of some random flows.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
     - Added
   * - workload
     - 29,267
     - 30,441
     - 1,174, the shift round
   * - rates
     - 21,539
     - 30,533
     - 1,370 for the bursts and short frames, 7,624 for the shift rounds, the stale pass and the
       words that did not fit in beside other work
   * - drops
     - 21,353
     - 22,573
     - 1,220, the shift round
   * - all twelve
     - 161,266
     - 172,550
     - 11,284 (7.0%)

The sign-off command's bench took 31.3 s at the release, on its own cycle counts, which run below
the simulator's (144,900 against 161,266, since an AXI access takes fewer cycles there). Scaled by
the simulator's cycles, the new bench would take about 33.5 s against the 40 s allowed. We have not
run the sign-off command on it. A Verilator build of our own (``--binary --timing``) ran the
twelve runs one after another in 26.6 s at a load average of about 2, with 152,512 cycles against
the release run's 144,900 (5.3% more). The rates run grows less there (21,457 to 26,319 cycles),
because more shift words fit beside the rate measurements. The same build passed the workload,
rates and drops runs from three random starts of every memory and register
(``+verilator+rand+reset+2``), as the gate-level runs will start them.

The ECO revisions
-----------------

``make eco-bench ECO=eco1`` and ``ECO=eco2`` apply the patches in ``eco/`` in order to a copy of
``rtl/`` and ``tb/`` and run the changed revision's own twelve runs there with the simulator, as
``designs/ats_slice_eco1.json`` and ``designs/ats_slice_eco2.json`` list them (``ats_top_eco.json``
lists the same runs as the second). ``test=threshold`` (ECO 1) runs as the second test of the
withhold run, and ``test=pass_late`` (ECO 2) as the second test of the epoch_write run, selected by
``+then``. The sign-off configurations of the changed revision have no extra bench any more, so
the release bars count both tests, and the base's ``design.json`` does not run them. The tb patches
were made again on the new testbench with the same content, since the dispatch of tests moved.

.. list-table::
   :header-rows: 1

   * - Run
     - Base revision
     - ECO 1
     - ECO 2
   * - ``test=withhold``, then ``test=threshold`` in both ECOs
     - 855 cycles
     - 2,561 cycles (1,706 added)
     - 2,561 cycles
   * - ``test=epoch_write``, then ``test=pass_late`` in ECO 2
     - 5,891 cycles
     - 5,891 cycles
     - 8,541 cycles (2,650 added)

All twelve runs pass in both trees on the new RTL, and the successor latency is 6 cycles in both.
On the base RTL the ECO 1 tree's withhold run fails in its second test (class 2 released without a
credit), so a second test's failure fails its run. The bench takes the release threshold from one
parameter, so that every run checks that a class never has more releases outstanding than its
8 credits allow (8 at a threshold of 1, 6 at 3), and the pending run spreads its load over as many
classes as it needs to release every cycle (two after ECO 1). Before the fold, with the two tests in
an extra bench, these results held:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``test=threshold``
     - ``test=pass_late``
   * - ECO 1 bench on the base RTL (threshold 1)
     - fails, 8 releases on the credits of a reset where 6 are allowed
     -
   * - ECO 1
     - passes
     -
   * - ECO 2 with ``ctrl[7]`` ignored in the slice
     - passes
     - fails, late heads discarded where the model releases them
   * - ECO 2 counting late passes only as passes
     -
     - fails, discard counter +0 where 40 are expected
   * - ECO 2
     - passes
     - passes, 48 releases and no residence drop with the bit set, 8 releases and 40 residence
       drops with it clear, discard counter +40 either way

With ECO 1's tree on the base RTL, the successor, drops, pending, epoch and collisions runs also
failed, because they expect the new threshold. The ECO trees ran in the simulator only, and the
folded runs have not been through the sign-off command.


The draws of seed 2
-------------------

The default draws passed their bars at every level. With ``--seed 2`` the sign-off command draws
other mutants, and at first the slice's draw caught 19 of 30, the arrival partition's 22 of 30 and
the top's 24 of 30. The control draws caught 20, 18 and 17 of 20. Most survivors sat where the bench
checked one lane, one queue or one bit position of a structure that has many: the compare trees
of the head times, the per-flow age bits, the selector's per-class logic, and the duration encoders
of lanes 1 to 3.

.. list-table::
   :header-rows: 1

   * - Draw
     - All logic, first
     - All logic, now
     - Control, first
     - Control, now
   * - slice (``--only mutants --seed 2``, run again)
     - 19 of 30
     - 25 of 30
     - 20 of 20
     - 20 of 20
   * - arrival partition (run again)
     - 22 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
   * - top (run again)
     - 24 of 30
     - 28 of 30
     - 17 of 20
     - 17 of 20

The top's draw was run again with the sign-off command after the merge of these checks
(``--only mutants --seed 2``) and passed with 28 of 30 and 17 of 20, its survivors 11 and 15 and
control 91, 95 and 99 as answered below. The slice's draw stays below its bar of 26 caught, which allows four survivors, because its five
survivors change nothing that a test of the specifications can see. One of them rests on a rule
that the interface specification now states (slice 25 below).

New checks
~~~~~~~~~~

* ``test=withhold`` takes six rounds, each from a core reset. The stream's queues keep their
  ingress ports and their classes turn by one a round, so that the first withhold falls on the
  grant of class 0, 1, ..., 5 at ingress port 1 in turn. Each round must release the class-7 head
  17 cycles after a lone frame.
* ``test=pending`` keeps its load queues full (8), so that every release from a full queue meets
  the next arrival, which must be accepted.
* The round-robin check of ``test=successor`` gives each class its two heads and its two credits in
  turn, from class 0 up, so that a pointer that moves with another class's grant shows. It is then
  followed by a core reset, after which a head at port 9 and then one at port 3 arrive in each of
  classes 6 to 0 while a backlog of class-7 heads holds the selector. Once class 7's credits come
  back, every class must release port 3 first, as the specification's reset of the round-robin
  pointers to port 0 requires (section Resets). The backlog keeps the lower classes from a grant
  for six cycles, so the check holds when class 7's credits come back 8 to 13 cycles after the
  lower heads were queued, and the run takes 10. Port 9 arrives first, so a class that was
  granted before its second head became eligible fails the check.
* The compare probe of ``test=epoch`` runs again at bits 17 to 41 in steps of 4 and at bit 44,
  without its steps below bit 14 and its third frames, and each queue's two frames now go in
  together. With bits 0 to 13 and 45, every node of the compare tree from two bits wide up then
  sees a head that is later than ``now`` first in its own bits, and the pair under bit 45 sees it
  in each half. Each added bit costs about 530 cycles.
* An own-write probe of ``test=epoch`` moves the time of day three epochs on and sends two frames
  of each workload flow of one parity of its number (64 flows, ports 0 to 2), and then does the same
  for the other parity. The second frame must wait 128 units for the bucket that the first wrote.
  A flow whose number differs from another in one bit has the other parity, so its write cannot
  stand in for the flow's own.
* The stale pass of ``test=rates`` runs its second round from flow 511 down, so that each flow is
  evaluated once after the writes of every higher flow and once after those of every lower one.
* ``test=rates`` ends with chains on every lane whose head times are held to the queue-entry
  arithmetic one unit before and at each head time: 4- to 6-byte frames at 800 Gb/s (the smallest
  normal LRD exponent), 1-byte and 8-byte frames of the word ``0x0800_0200`` (an LRD of one unit
  that only the bits below the kept LSB round up, and one of eight units that a single dropped bit
  rounds up, so that each moves the next head time by a unit), a one-frame burst at 1 Gb/s, five
  1518-byte frames in a 7,590-byte burst at 400 Gb/s, and two 256-byte frames in a 512-byte burst at
  ``M = 2^28 - 1`` (64,000,000,239 b/s), where ETF is 1020 units of an exact 1024 because the
  product lies just below a power of two.

Survivors answered by a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new check failed on its mutant and passes on the RTL. The slice's draw ran again in the
sign-off command and the arrival partition's too, and the top's mutants ran in the simulator on
that draw's mutated netlist with ``+signoff_mutant=N``.

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - What it changes
     - Caught by
   * - slice 2
     - class 1's test of whether its pick has a successor inverts the term of ingress port 1,
       so a grant of port 1 with a successor is not withheld
     - ``test=withhold`` round 1, the class-7 head leaves after 38 cycles where 37 is the most
   * - slice 9
     - class 3's round-robin pointer keeps its value through a core reset
     - pointers after a reset, class 3 releases port 9 before port 3 on every port
   * - slice 10
     - queue 75, the compare node over bits 20 to 23 stuck at 0
     - compare probe at bit 21, queue 75 released 16,423 units early on ports 0 to 2
   * - slice 16
     - flow 156's "this epoch" bit is also set by a write of flow 412
     - stale pass from flow 511 down, flow 156 discarded where the model releases it
   * - slice 20
     - flow 24's "this epoch" bit is set by a write of flow 28 and not by its own
     - stale pass from flow 511 down, and the own-write probe (flow 24 released 128 units early)
   * - slice 27
     - queue 2's count goes from 8 to 15 instead of 7 at a release, for one retire
     - ``test=pending``, an arrival to queue 2 dropped with 7 ahead
   * - arrival 3
     - lane 1, bit 27 of the upper partial product of ETF stuck at 0
     - lane chains, port 1: the 512-byte and the 7,590-byte bursts
   * - arrival 13
     - lane 3, the LRD round-up from the bits below the kept LSB is lost
     - lane chains, port 3: the second 1-byte frame one unit early
   * - arrival 18
     - lane 1, bit 1 of the burst inverted in the covers compare
     - lane chains, port 1: covers set with no burst (the second 1-byte frame one unit early) and
       clear for the one-frame burst of 1518 bytes
   * - arrival 28
     - lane 1, bit 9 of the lower partial product of ETF stuck at 1
     - lane chains, port 1: ETF of the 512-byte burst 1024 units, the second frame 4 units early
   * - arrival 29
     - lane 2, the LRD encoder normalizes a value whose top bit is 14 by 14 places instead of 30
     - lane chains, port 2: the 4- to 6-byte frames still queued at their head times
   * - arrival 30
     - lane 3, dropped bit 26 of the normalized LRD no longer rounds up
     - lane chains, port 3: the second 8-byte frame one unit early
   * - top 7
     - slice 1, class 0's pointer moves with the other classes' grants and not with its own
     - round-robin order, port 1 class 0 releases port 3 before port 9
   * - top 24
     - slice 0, the compare node over bits 40 and 41 stuck at 0
     - compare probe at bit 41, port 0 queue 28
   * - top 25
     - slice 1, the compare node over bits 36 to 39 stuck at 0
     - compare probe at bit 37, port 1 queue 55
   * - top 26
     - slice 1, the lower-half term of the node over bits 44 and 45 stuck at 0
     - compare probe at bit 44, port 1 queue 86

Survivors that stand
~~~~~~~~~~~~~~~~~~~~

These change nothing at the ports for any input that the specifications allow, change an output
only where the interface gives it no meaning, or need more than a short test. One (top control 91)
has a check that is not written yet.

* Slice 1, the read pointer of queue 30 not reset (and top 95, the same in slice 0). A queue's
  slots are only ever addressed relative to its read pointer: an enqueue writes
  ``read pointer + count``, a successor is read at ``read pointer + 1``, and a pending entry carries
  the slot that was written. The count is reset, so any start value of the pointer gives the same
  entries in the same order, and no port shows the pointer itself.
* Slice 5, bit 11 of the forwarding register of the queue bank of class 5. A queue bank never reads
  and writes one slot in the same cycle (interface specification, section Meetings on one
  resource), so the forwarded word is never selected. This is the bank survivor of the default
  draw again.
* Slice 11, ``a != b`` stuck at 1 in "the scheduler is later than the group time". It differs only
  when ``BET + LRD`` equals ``GET`` exactly, fraction included. The R4 logic then takes the
  scheduler branch instead of the group branch. The head time is ``ceil(SET) = GET`` either way,
  the late decision compares the same value with the deadline, and the new bucket-empty time is
  ``SET + (LRD - ETF)`` when the covers bit is clear and LRD is the larger, or ``SET`` otherwise, in
  both branches. So it is equivalent for every input.
* Slice 22, bit 0 of queue 34's count stuck at 1 in ``count > 1``. A 4-bit count is above 1 exactly
  when one of its bits 3 to 1 is set, so bit 0 does not matter.
* Slice 25, the reset of the bank select in R1. In the first cycle of a core reset the select can
  keep the bank of the last read, and the only output that follows it is
  ``drop_residence_desc`` three cycles later, while ``drop_residence_valid`` is held at 0. The
  interface specification, section Drop lanes, now states that the descriptor buses are
  don't-cares while their valid is low, in reset included, as the Access rules state for
  ``s_axi_rdata``.
* Arrival 9, the partition's configuration valid register not reset. A table access that the top
  issued in the last cycle before its reset then still reaches the table in the partition's first
  reset cycle. The interface specification, section Meetings on one resource, leaves exactly this
  open: "A table write that was in flight may or may not have reached the table, so software
  writes the entry again." A read in flight loads no register, and the lane FIFOs are empty in
  reset, so no lookup meets it.
* Arrival 24 and arrival control 99, a lane FIFO's full flag never set. A push into a full FIFO
  needs a 17th descriptor without a credit, and the buffer manager "sends only while it has one" of
  its 16 (section Arrival lane).
* Arrival control 108, the configuration read register also loaded after a write. The register
  bank takes ``cfg_read_data`` only in the ``cfg_done`` cycle of a read, which is the only cycle in
  which the interface specification gives it a value (section Arrival partition).
* Top 11, entry 8 of lane 0's FIFO loaded whenever the write pointer stands at it. That entry holds
  data only when the FIFO is full, with the read pointer also at it. With 16 credits and the credit
  loop of 9 cycles (specification, section FIFO depth and arrival credits), the FIFO is full only if
  the lane has not popped for nine cycles, while a table access takes a lane for at most one cycle
  and at most one access runs at a time, each within 6 cycles. In the bench the lanes hold at most
  4 entries.
* Top 15, the carry of port 0's discard counter into its high word stuck at 0. The carry is set
  only when the 32-bit low word wraps, after 2^32 discards, and the counters cannot be written.
  No short test reaches it.
* Top control 91, queue 107 of slice 1 counts down when an arrival meets a release or discard of
  the same queue, where the count must hold. The bench meets a retire with an arrival in the
  collisions run (queue 66 of port 1, at every offset) and in the flood (nine queues a port), but
  not in every queue. A check of all 128 queues on every port, with its own credits and an arrival
  timed to each release, would cost about 1,900 cycles a run, and it is not written yet.
* Top control 99, the next value of the register bank's pending-answer flag stuck at 1. The flag
  is read only when a table access reports done, and every such report follows a table command,
  which sets the flag anyway. A report after an AXI reset had dropped the answer would differ, but
  the access ends before the minimum AXI reset does (section Meetings on one resource).

Bench time
~~~~~~~~~~

The sign-off command's own cycle counts (Verilator), from its bench builds of the first slice draw
and of the draw run again:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - Cycles after
   * - workload
     - 27,259
     - 27,259
   * - successor
     - 4,507
     - 5,305
   * - rates
     - 26,319
     - 27,433
   * - drops
     - 19,989
     - 19,989
   * - pending
     - 6,755
     - 6,771
   * - epoch
     - 23,243
     - 28,023
   * - resets, seed 1 and seed 2
     - 21,788
     - 21,788
   * - registers
     - 6,225
     - 6,225
   * - collisions
     - 10,343
     - 10,343
   * - withhold
     - 759
     - 1,277
   * - epoch_write
     - 5,325
     - 5,305
   * - all twelve
     - 152,512
     - 159,718 (4.7% more)

The compare probe's eight added bits are about 4,200 of the 7,200 cycles. In the sign-off
command's bench check of the slice (``--only bench``, 15 of 15 items passed) the twelve runs took
37.7 s together against the 40 s allowed, at a load average of 12 to 16. Scaled by cycles from the
31.3 s of the release, at its lower load, the bench would take about 34.5 s, so a further check
should bring savings of its own.

With ``make bench`` all twelve runs pass in the simulator, 179,916 cycles against 172,550 before,
and ``make eco-bench`` passes all twelve runs of ECO 1 and of ECO 2, with the tb patches made again
on the new line numbers. What was not run: the top's draw again, the gate-level and coverage
checks on the new runs, and the sign-off command's bench check of the changed revisions.

Time-of-day steps within the integration limit
----------------------------------------------

The integration notes (*Dryden-ATS integration notes*, Time of day) require that ``tod`` advance by
less than 2^44 units in any cycle and never step back. The bench broke that rule itself: its hold
task stepped by up to ``0x1F00_0000_0000`` units (1.94 x 2^44) a cycle, the sweeps' move to an
epoch boundary and the epoch run's move to just before one stepped by up to 2^45 units in one
cycle, and the epoch run's ten steps under full load were ``2^44 + 77 s`` units each.

* The bench's step limit is now ``2^44 - 2^20`` units, which leaves room for the rate's own
  advance (at most 2^18 units a cycle, in the sweeps). ``tod_step`` makes a larger step over as
  many consecutive cycles as the limit needs, and the epoch run's ten steps are ``limit - 77 s``
  units, nearly 2^47 + 2^45 in all.
* A new bench check fails every cycle out of core reset in which ``tod`` advances by 2^44 units or
  more; a step back reads as an advance of nearly 2^48 and fails too. On the bench of commit
  5a8ab5c with only this check added, the epoch run fails (first at cycle 14,025, an advance of
  ``0x1000_0000_000d`` units) and so does the workload run (cycle 17,524, ``0x1F00_0000_0000``).
* Every time-of-day task (step, set and rate) now writes at the falling edge, as the epoch-write
  run's step already did, so that both simulators take the change at the same rising edge. A write
  just after a rising edge could land one cycle apart in the two simulators, and the rate task's
  remainder write met the accumulator's own write at the same edge.

Runs with the changed bench (commit 6656a68 of the bench, the RTL unchanged):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench`` (the simulator)
     - all twelve runs pass; workload throughput 100%, successor latency 6 cycles, the same
       figures as before; up to 112 cycles fewer a run, since each sequence of time-of-day calls
       returns half a cycle sooner
   * - sign-off bench check of ``ats_top`` (``--only bench``)
     - 16 of 16 items passed; the runs took 100 s; cycles within 94 of the bench before (epoch
       27,929 against 28,023)
   * - ``make eco-bench ECO=eco1`` and ``ECO=eco2``
     - all twelve runs of each changed revision pass, the tb patches applying as they stand
   * - sign-off bench check of ``ats_slice_eco1`` and ``ats_slice_eco2`` (``--only bench``)
     - 15 of 15 items passed in each
   * - sign-off mutants check of ``ats_top`` (``--only mutants``)
     - 28 of 30 (at least 85%) and 19 of 20 control (at least 70%), as with the bench before;
       survivors 8, 12 and control 102 stand, and survivor 29 is caught (1,444 s)

What was not run with the changed bench: the slice's and the arrival partition's mutant draws, the
gate-level and coverage checks, and whole sign-off runs. The release runs of release 1.4 (commit
07687c2) ran the bench before this change.
