Dryden-ATS interleaved regulator: specification
===============================================

The block regulates the traffic of four 800GbE egress ports of the switch under the interleaved
regulator rule of IEEE 802.1Qcr. The egress buffer manager hands it one 48-bit descriptor per port
and cycle. The block stamps each descriptor with the time of day, looks up the committed rate, burst
and maximum residence time of its flow, and queues it with the other frames of the same ingress port
and class. Only the head of each queue is evaluated, and it blocks the frames behind it. Once the
time of day has passed a head's eligibility time, the selector may release it to transmission
selection. Frames that find their queue full or fail the residence check go back to the buffer
manager on drop lanes, so that their buffers are freed.

One frame shows the path. A 1000-byte frame of a 100 Gb/s flow arrives on lane 2, class 5 from
ingress port 3, flow 17. The arrival partition stamps it with the time of day, reads word 17 of
table 4 (lane 2 owns tables 4 and 5, and flow bit 8 picks one), and computes how long the flow's
bucket needs to earn back 1000 bytes (80 ns). Slice 2 writes the frame into queue {5, 3}. If that
queue was empty, the frame becomes its head at once, the recompute engine computes its eligibility
time, and the selector can grant it as soon as that time has come and class 5 holds a credit. It
leaves on release lane 2 with the descriptor it came with.

The clock is 1.19 GHz (840 ps) because one 800GbE minimum frame with preamble and gap (84 bytes)
takes exactly 840 ps. Every slice therefore accepts one descriptor and releases one descriptor a
cycle. A faster speed grade of the same layout runs at 1.25 GHz (800 ps), which gives the egress
pipeline 5% overspeed over the minimum-frame rate (see the 1.25 GHz grade below).

Levels and sizes
----------------

The block has three levels. The slice is hardened once and placed four times, and slice ``P``
serves egress port ``P``.

.. list-table::
   :header-rows: 1

   * - Level
     - Module and instances
     - Contents
     - Planned cells
     - Macros
   * - top
     - ``ats_top``
     - AXI4-Lite slave and register bank, pass and discard counters, edge registers, reset
       synchronizers
     - 20,000
     - none
   * - partition
     - ``ats_arrival`` as ``u_arrival``
     - four arrival lanes, eight 256x64 single-port flow tables, duration precompute
     - 30,000
     - 8
   * - partition
     - ``ats_slice`` as ``u_slice0`` to ``u_slice3``
     - 128 queues in sixteen 128x64 two-port SRAMs, flow state in four more, recompute engine,
       selector, release and drop lanes
     - 70,000 each
     - 20 each

The sizing parameter is ``CLASSES``, the regulated classes per ingress port. It is 8, and 4 to 8 are
accepted. A slice has ``16 * CLASSES`` queues. The queue index is ``q = {class, ingress_port}``, with
the class in the upper bits, so queue 83 is class 5 of ingress port 3. At 8 classes the block has 88
macros and about 330,000 cells.

Time and formats
----------------

Time
~~~~

Time is the chip's 48-bit time of day in units of 1/16 ns (62.5 ps). A core cycle is 13.44 units.
Times are compared modulo 2^48. For N-bit values, ``a`` is later than ``b`` when
``(a - b) mod 2^N`` lies in the open range from 0 to 2^(N-1), and ``a <= b`` means that ``a`` is not
later than ``b``. A stored time therefore keeps its meaning for 2^47 units (2.44 hours), and the age
bits below make sure that no older time is ever compared.

Durations and bucket-empty times carry 16 fraction bits of the time unit. We call these F16 units.
An extended time is 64 bits, 48 integer and 16 fraction bits.

Descriptor
~~~~~~~~~~

The descriptor is the same 48 bits on the arrival, release and drop lanes.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``buffer``
     - 47:30
     - buffer handle of the buffer manager, carried unchanged
   * - ``length``
     - 29:16
     - frame length in bytes
   * - ``flow``
     - 15:7
     - one of the 512 flows of the egress port
   * - ``ingress_port``
     - 6:3
     - ingress port, 0 to 15
   * - ``class``
     - 2:0
     - traffic class, 7 highest

Flow-table word
~~~~~~~~~~~~~~~

Each lane owns two 256x64 tables. Table ``2P + flow[8]`` holds the flow at address ``flow[7:0]``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - reciprocal exponent ``e``
     - 63:60
     - 0 to 15
   * - reciprocal mantissa ``M``
     - 59:32
     - time units per byte are ``M * 2^(e - 27)``, rounded up by software
   * - burst
     - 31:16
     - committed burst in bytes
   * - maximum residence time (MRT)
     - 15:0
     - units of 64 ns (1024 time units), so at most 4.19 ms

The reciprocal is a small floating-point number, a 28-bit mantissa with 27 fraction bits and a
4-bit exponent that shifts it left. For a rate of R bit/s, a whole number, software takes the
smallest exponent from 0 to 15 for which

   ``M = (2^(34 - e) * 10^9 + R - 1) div R``

is below 2^28, which is ``ceil(2^(34 - e) * 10^9 / R)``. The rule must be computed in integer
arithmetic. In double precision the quotient is rounded before the ceiling is taken, and at
R = 799,956,844,095 b/s that gives 21,475,995 instead of 21,475,996, a reciprocal slightly faster
than committed. Exponent 0 serves every rate from 64,000,000,239 b/s up. At exactly 64 Gb/s ``M``
would be 2^28, so the exponent is 1 and ``M = 2^27`` (``0x1800_0000``).

.. list-table::
   :header-rows: 1

   * - Rate
     - ``e``
     - ``M``
     - Bits 63:32
     - Units a byte
   * - 800 Gb/s
     - 0
     - 21,474,837
     - ``0x0147_AE15``
     - 0.16
   * - 100 Gb/s
     - 0
     - 171,798,692
     - ``0x0A3D_70A4``
     - 1.28
   * - 10 Gb/s
     - 3
     - 214,748,365
     - ``0x3CCC_CCCD``
     - 12.8
   * - 1 Gb/s
     - 7
     - 134,217,728
     - ``0x7800_0000``
     - 128
   * - 1.953126 Mb/s
     - 15
     - 268,435,319
     - ``0xFFFF_FF77``
     - 65,535.97

The fastest rate the specification supports is 800 Gb/s, the port's rate, and the slowest is
1,953,126 b/s, where the mantissa and exponent are nearly all ones (65,536 units a byte). At
1,953,125 b/s and below, ``M`` is 2^28 or more even at exponent 15, so the rule gives no exponent.
Such rates are not supported, and software must not program a flow below 1,953,126 b/s. The block
checks nothing here, because every word is a valid reciprocal. The slowest, ``0xFFFF_FFFF``, stands
for 1,953,125.007 b/s.

Rounding ``M`` up makes a flow slower by less than one part in ``M``. From exponent 1 on, ``M`` is
at least 2^27, so the error is below 2^-27 (0.0000008%). At exponent 0 it is below ``1 / M``, at
most 0.0000047% at 800 Gb/s. We chose the exponent over a fixed point because the reciprocal spans
18.6 binary orders between these two rates. A fixed point in 32 bits that still reaches 1.95 Mb/s
has 16 fraction bits and only 14 significant bits at 800 Gb/s, which cost up to 0.0095% there.
The largest reciprocal is the same as with that format, so both products keep the widths they had
and no duration overflows the entry.

Queue entry
~~~~~~~~~~~

A queue entry is 128 bits, word 0 (bits 63:0) in SRAM A and word 1 (bits 127:64) in SRAM B of a bank.
The queue implies the ingress port and class, so they are not stored.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``buffer``
     - 127:110
     - from the descriptor
   * - ``length``
     - 109:96
     - from the descriptor
   * - ``flow``
     - 95:87
     - from the descriptor
   * - stamp
     - 86:48
     - arrival time bits 38:0
   * - LRD exponent, fraction
     - 47:43, 42:29
     - length-recovery duration
   * - covers
     - 28
     - burst is at least the frame length
   * - ETF exponent, fraction
     - 27:23, 22:16
     - empty-to-full duration
   * - MRT
     - 15:0
     - copied from the flow-table word

Duration formats and their accuracy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrival partition computes both durations exactly and then rounds them into the entry. Let
``P`` be the exact product in F16 units and ``V`` the value that the slice decodes.

Both products are first formed exactly with 27 fraction bits, as ``(length * M) << e`` (57 bits)
and ``(burst * M) << e`` (59 bits). In F16 units they are ``P = ((length * M) << e) / 2^11`` and
``P = ((burst * M) << e) / 2^11``, which are below 2^46 and 2^48.

Each duration is kept as a small floating-point number with a 5-bit exponent and a hidden bit. A
value below 2^F, where F is the number of fraction bits, is kept as it is with exponent 0. A larger
value whose top bit is ``m`` gets exponent ``m - F + 1`` and keeps the F bits below its top bit.

**Length-recovery duration (LRD).** LRD is kept in F15 units, which are two F16 units. Let
``K = floor(P / 2)``, which drops the 12 bits of the product below F15. If ``K < 2^14`` the exponent
is 0 and the fraction is ``K``. Otherwise, with ``m`` the top bit of ``K``, the exponent is ``m - 13``
and the fraction is ``K[m-1:m-14]``. Any set bit below those, including the 12 bits below F15,
rounds the mantissa up by one. A carry out of the fraction raises the exponent and clears the
fraction, and ``0x3FFF`` at exponent 0 becomes exponent 1 with fraction 0. The slice decodes
``V = (e == 0 ? f : {1, f} << (e - 1)) << 1``. The value is the smallest of the format that is not
below ``P``, and

   ``0 <= (V - P) / P < 2^-14`` (0.0061%) for ``K >= 2^14`` (``P`` of half a time unit or more), and
   ``V - P < 2`` F16 units below that.

LRD thus has 15 significant bits, the hidden bit and 14 fraction bits. That is enough for the
accuracy bound below, because the rounding then costs less than 2^-14 (0.0061%) against the 0.01%
that the bound allows. We keep LRD in F15 units so that the largest one fits the 5-bit exponent.
That is 16,383 bytes at the slowest word ``0xFFFF_FFFF`` (``M = 2^28 - 1``, ``e = 15``), where
``P = (2^14 - 1)(2^28 - 1) * 2^4`` and ``K`` is below 2^45 - 2^31. Its top bit is 44, which gives
exponent 31 and fraction ``0x3FFE``. A carry out of exponent 31 would need ``K >= 2^45 - 2^30``, so
the exponent never wraps. Kept in F16 units with 14 fraction bits, the same product would need
exponent 32. At the slowest supported rate, 1,953,126 b/s, frames of 8,192 bytes and more reach
exponent 31.

For the 1000-byte frame at 100 Gb/s, ``length * M = 171,798,692,000``, so ``P`` is 83,886,080.08
F16 units and ``K`` is 41,943,040 with bits set below it. The top bit of ``K`` is 25, so the exponent
is 12 and one step of the mantissa is 2048 F15 units. ``K / 2048`` is exactly 20,480, and the bits
below round it up to 20,481 (fraction 4097). ``V`` is 83,890,176 F16 units (1280.0625 time units),
49 parts per million above the exact 1280 units.

**Empty-to-full duration (ETF).** ``Q = floor(P / 2^12)``, which drops all 23 bits below bit 12 of
F16. If ``Q < 128`` the exponent is 0 and the fraction is ``Q``. Otherwise the exponent is ``m - 6``
and the fraction is ``Q[m-1:m-7]``, truncated, with ``m`` the top bit of ``Q``. The slice decodes
``V = (e == 0 ? f : {1, f} << (e - 1)) << 12``. The value is at most ``P``, and

   ``0 <= (P - V) / P < 2^-7`` (0.78%) for ``Q >= 128`` (``P`` of 8 time units or more), and
   ``P - V < 2^12`` (1/16 unit) below that.

The largest ETF, 65,535 bytes at ``0xFFFF_FFFF``, has exponent 29 and fraction ``0x7F``, and its value
stays below 2^48.

For a 3000-byte burst at 100 Gb/s, ``P = 251,658,240.2`` and ``V = 240 * 2^20 = 251,658,240``
(3840.0 units), one part in 10^9 short. For a 1518-byte burst at 1 Gb/s, ``P`` is 194,304 units and
``V`` is 193,536 units, 0.40% short.

**Short frames and carries.** Every length from 0 to 16,383 bytes and every burst from 0 to 65,535
bytes is legal and encoded as above. The block does not hold lengths to the Ethernet minimum of 64
bytes, so short frames reach exponent 0 and both carries at supported rates. At 800 Gb/s, LRD has
exponent 0 for frames of 3 bytes or less (3 bytes give ``e = 0``, ``f = 15,729``) and ETF for bursts
of 49 bytes or less. A 3-byte frame at 768.01 Gb/s has ``M = 22,369,331`` and ``P = 32,767.57``, so
``K`` is ``0x3FFF`` with bits set below it, and LRD rounds up from exponent 0 to exponent 1 with
fraction 0. 64-byte frames at 1,953,126 b/s give a ``K`` whose top 15 bits are set, with lower bits
set too, so the mantissa carries from exponent 23 into exponent 24 with fraction 0.

**Maximum residence time.** The 16-bit field is used exactly, shifted left by 10 into time units. The
software chooses its rounding to 64 ns.

**Covers bit.** ``covers = (burst >= length)`` is computed from the exact values. When it is set,
the slice uses ``ETF_eff = max(ETF, LRD)``, otherwise ``ETF_eff = ETF``.

**Accuracy.** The accuracy bound of this specification is that a backlogged flow whose LRD is at
least one time unit is never served faster than its committed rate and at most 0.01% slower. At
rate R that holds for every frame of at least R / 128 Gb/s bytes, so every frame of 7 bytes or more
at 800 Gb/s. The sustained rate then depends only on LRD as long as ``ETF_eff >= LRD``, because a
frame that arrives exactly on time finds its bucket full. LRD is rounded up, so a flow is never
served faster than its reciprocal allows, and the block adds less than 2^-14 (0.0061%) of
slowness. The software's rounding of the reciprocal adds less than 0.0000047% up to 800 Gb/s. Both
roundings only slow a flow, and together they stay below 0.0062%. ETF is rounded down, so the
bucket is not deeper than the committed burst, except that with ``burst == length`` the covers bit
lets it hold ``LRD``, which exceeds the burst by less than ``length * 2^-14`` bytes (under one byte)
at the programmed reciprocal, and by less than ``length * (2^-14 + 1 / M)`` bytes at the committed
rate (1.00018 bytes for 16,382-byte frames at 511,906,267,162 b/s).

The reference model encodes and decodes exactly as here. Its accuracy check runs backlogged flows
through the arithmetic and measures the mean release spacing against the exact committed rate, so
its figures include the reciprocal's rounding. It also searches every supported rate and length
for the worst LRD rounding. Within one step of the mantissa the decoded LRD is fixed, so each step
is worst at its smallest product and the fastest rate that gives it. The search takes, for every
length, the first 16 steps above every power of two that its product crosses at exponent 0 of the
reciprocal. Later steps, and reciprocals with an exponent, stay below 0.0061043%. The worst case
is 0.0061081%, at 798,875,036,997 b/s with 6,391-byte frames, whose product lies just above 1024
units.

Below one unit the bound does not hold. The head time, and with it ``GET``, is a whole number of
units, so a backlogged flow whose LRD is shorter than a unit is held to about one frame a unit.
6-byte frames at 800 Gb/s (LRD 0.96 units) run 0.16% slow, and 1-byte frames get one frame about
every 0.5 units instead of every 0.16. The LRD rounding adds to this for 1-byte frames. With the
reciprocal's rounding it exceeds 0.01% at some rates from 419,472,343,041 b/s up, and it reaches
0.0191% at 799,981,689,872 b/s, where ``V - P`` is almost 2 F16 units of 10,486. LRD in F16 units
(release 1.0) kept that below 0.0095%. No Ethernet frame is that short.

The check counts no cycles, while the slice releases one queue at most every six cycles (5.04 ns).
A flow of 64-byte frames is therefore limited to 101.6 Gb/s in real time, and an 800 Gb/s flow needs
frames of at least 504 bytes. The 400, 780 and 800 Gb/s rows with 64-byte frames are the arithmetic
of a backlogged flow and cannot be offered to the block at those rates. ``test=rates`` runs the 400
and 800 Gb/s ones with the time of day advanced by 1.28 units a cycle instead of 13.44, 10.5 times
slower than real time, so that 800 Gb/s gives a frame every eight cycles.

.. list-table::
   :header-rows: 1

   * - Rate
     - Length (bytes)
     - Burst (bytes)
     - Slower than committed
   * - 10 Gb/s
     - 64
     - 64
     - 0.00229%
   * - 100 Gb/s
     - 64
     - 64
     - 0.00229%
   * - 400 Gb/s
     - 64
     - 64
     - 0.00229%
   * - 780 Gb/s
     - 64
     - 64
     - 0.00348%
   * - 800 Gb/s
     - 64
     - 64
     - 0.00229%
   * - 800 Gb/s
     - 1518
     - 1518
     - 0.00116%
   * - 800 Gb/s
     - 16,383
     - 65,535
     - 0.00362%
   * - 64 Gb/s
     - 1518
     - 1518
     - 0
   * - 1.953126 Mb/s
     - 64
     - 64
     - 0.00005%
   * - 1 Gb/s
     - 1518
     - 1518
     - 0 (0.395% without the covers bit)
   * - 799.98 Gb/s
     - 12,885
     - 12,885
     - 0.00478%
   * - 798.875036997 Gb/s
     - 6,391
     - 6,391
     - 0.00611%
   * - 800 Gb/s
     - 7
     - 7
     - 0.00501%
   * - 800 Gb/s
     - 6
     - 6
     - 0.159% (LRD below one unit; 0.160% in the long run)

None of the cases with an LRD of one unit or more is served faster than committed, and the largest
error is 0.00611%, about three fifths of the bound. The 12,885-byte row was 0.0108% slow with the
earlier 16.16 reciprocal. The 6,391-byte row is the worst case of the LRD rounding, and the 7-byte
row is the shortest frame within the bound at 800 Gb/s.

Without the covers bit, a flow whose burst is one frame would run slow. At 1 Gb/s with 1518-byte
frames, ETF is 768 units short of LRD, so every frame that arrives on time waits those 48 ns, and
the flow runs 0.4% slow until its queue overflows. With the bit set, ``ETF_eff = LRD`` and the frame
is eligible on arrival.

The covers bit helps only where the burst is one frame. A larger burst meets the truncated ETF,
which can be up to 2^-7 (0.78%) of burst / rate short. Each frame of the burst also takes an LRD
that is rounded up, by less than 2^-14 of its own length / rate, so that over the burst the bucket
falls behind by less than 2^-14 of burst / rate more. A frame at the end of a burst that conforms
exactly can therefore wait up to both together, less than 2^-7 + 2^-14 (0.79%) of burst / rate,
where the exact 802.1Qcr rule releases it on arrival. Take a 1 Gb/s flow with a 65,535-byte burst.
ETF is 8,355,840 units against the exact 8,388,480, 0.39% or 32,640 units (2.04 us) short. When 43
frames of 1518 bytes (65,274 bytes) arrive back to back, 247 units apart, the last one is still
eligible on arrival, because the 255 bytes that the bucket lacks are fewer than the 261 bytes of the
burst that the frames leave unused. 37 frames of 1773 bytes at the line rate of one ingress port
(287 units apart) also conform, and the last of them waits 30,756 units (1.92 us).

The round-up of LRD matters where a burst holds many short frames. A flow at 1,983,036 b/s (word
``0xFFC2_37DF``) with 260-byte frames and a 65,520-byte burst has an ETF 1,293,232 units short of
the exact one. When 252 frames arrive 95 units apart, the last one waits 1,524,443 units, 231,211
units more than the ETF's shortfall, so an MRT of 1263 from that shortfall alone discards it. It
needs 1489, and the allowance below gives 1516.

Software must choose MRT above the wait that it allows for a conforming frame plus this allowance.
It can take the allowance as 0.79% of burst / rate (4.1 us for the 1 Gb/s flow), or compute it as
the encoded ETF's shortfall plus 2^-14 of burst / rate. Both are measured at the programmed
reciprocal, whose own rounding adds less than 0.0000047% at the committed rate.

The split before this one (release 1.0) kept 5 fraction bits of ETF and 16 of LRD in the same 32
bits, and its shortfall reached 3.1%. For the 43 frames above its ETF was 8,257,536 units (1.56% short), and the last frame
waited 87,162 units (5.45 us), so it was discarded whenever MRT was 85 (5.44 us) or less.

Arrival partition
-----------------

Each lane has its own pipeline. The table below counts cycles from the cycle in which the descriptor
stands on the block's pins, for a lane whose FIFO was empty and whose table is free.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work, registered at the end of the cycle
   * - 0
     - pins
     - the top's edge registers take ``arrP_valid``, ``arrP_desc`` and ``tod``
   * - 1
     - top
     - the arrival boundary registers take them
   * - 2
     - A0
     - descriptor and ``tod[38:0]`` are written into the 16-entry FIFO
   * - 3
     - A1
     - the FIFO head is popped, its table is addressed, and the credit register is set
   * - 4
     - A2
     - the table word is registered
   * - 5, 6
     - A3, A4
     - ``length * M`` and ``burst * M`` in two-stage multipliers, whose sums A4 shifts left by ``e``
   * - 7
     - A5
     - both durations rounded, covers computed, entry into the lane output register
   * - 8
     - lane
     - the slice boundary registers take ``laneP_valid``, ``laneP_queue`` and ``laneP_entry``

The stamp is the time of day that stood on the pins together with the descriptor, because ``tod``
passes the same two registers as the descriptor before both enter the FIFO. ``arrP_credit`` stands
on the block's pins in cycle 5, one pulse for each entry that leaves the FIFO.

A configuration access to a table has priority. When it takes the table that the FIFO head needs,
the head stays in the FIFO for one more cycle and its credit is returned one cycle later.

FIFO depth and arrival credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The credit round trip runs from one pop to the pop of the descriptor that its credit lets in. We
count its registers:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - credit register at the arrival boundary
     - 1
   * - top edge register of ``arrP_credit``
     - 1
   * - buffer manager, credit on its pins to descriptor on its pins
     - 4
   * - top edge register of ``arrP_desc``
     - 1
   * - arrival boundary register
     - 1
   * - FIFO write
     - 1
   * - total, pop to pop
     - 9

A lane needs 9 credits to pop every cycle. The FIFO holds 16 entries and the buffer manager starts
with 16 credits, so 7 entries are left for table-access waits and for a slower buffer manager. The
FIFO cannot overflow, because the buffer manager sends only against a credit.

The time of day for the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lane_now`` is ``tod`` after the top's edge register, the arrival boundary register and one output
register. It is one bus for all four slices, and each slice registers it at its boundary. Inside a
slice ``now`` is therefore the time of day that stood on the pins four cycles earlier. A descriptor
reaches R3 no earlier than cycle 12, so ``now`` is not older than any stamp that reaches R3, which
the arrival-time rebuild below needs. ``now`` is copied into one register per class for the 16
eligibility compares of that class, so that no register drives all 128 compares. F therefore
compares against a time of day one cycle older than the one that the recompute engine uses.

Regulator slice
---------------

Queues and head state
~~~~~~~~~~~~~~~~~~~~~

Queue storage is eight banks, one per class. A bank is a pair of 128x64 two-port SRAMs and holds
sixteen queues of eight slots at address ``{ingress_port, slot}``. Per queue, flops hold the read
and write pointers, the count (0 to 8), the head's eligibility time (48 bits), the group eligibility
time ``GET`` (48 bits), the head's 41-bit descriptor, a head-valid bit, the sticky eligible bit, two
age bits and the load-select bit that enables the clock gate of the head registers. That is about
19,500 flops, most of the slice. The count includes the head. Per-flow bucket-empty times ``BET``
(64 bits in F16 units) sit in four 128x64 two-port SRAMs, SRAM ``flow[8:7]`` at address
``flow[6:0]``, and every flow has two age bits in flops. The SRAM wrappers forward a write to a read
of the same address in the same cycle.

Enqueue
~~~~~~~

The slice takes one lane entry a cycle and does not stall its lane. In the enqueue cycle (cycle 9
above) it looks at the count of queue ``q`` as registered at the start of the cycle, before any
release or discard of that cycle.

* If ``ctrl[0]`` is 0 or the count is 8, the descriptor is rebuilt from the entry and ``q`` and
  leaves on the enqueue drop lane (``drop_valid``, ``drop_desc``).
* Otherwise the entry is written to bank ``class`` at ``{ingress_port, wr_ptr[q]}``, and the write
  pointer and count advance.
* If the count was 0, the entry is the queue's new head and ``q`` is pushed onto the pending list.

A port that is disabled keeps releasing the frames that it already holds.

Recompute engine and release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine starts one head evaluation a cycle, in R1. The R1 slot belongs to the successor of the
head that S granted in the cycle before. When S granted nothing, or granted a queue without a
successor, the pending list gives the slot to its oldest queue. A queue has a successor at R1 when
its count, as registered at the start of the cycle, is at least 2. An entry that is enqueued in the
same cycle as the release or discard of its queue's only entry becomes a new head and joins the
pending list, so no queue slot is read and written in the same cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S
     - grant one queue from the registered eligible flags, class credits and round-robin pointers,
       decrement the class credit, clear the queue's eligible and head-valid bits
   * - R1
     - granted head's descriptor into the release register, ``rd_ptr`` and count updated, SRAM read
       of the successor or of the pending queue's head
   * - R2
     - entry from the SRAM, durations decoded, arrival time rebuilt from ``now``, flow-state read
       issued, ``GET`` and its age bits selected
   * - R3
     - ``BET`` back and the flow's age bits read, ``BET + LRD`` and ``arr + MRT``, the queue's
       load-select bit set
   * - R4
     - ``ET`` and the discard decision, head registers and ``GET`` loaded (a discarded head writes
       the old ``GET`` back), head-valid and age bits set for a passing head
   * - R5
     - ``BET`` and the flow's age bits written, and a discarded head retired and sent to the
       residence drop lane
   * - F
     - every queue's eligible flag registered, in the cycle after R4

A head that S grants in cycle 0 goes through the release register and the boundary register, so
it appears on the slice's ``rel_valid`` in cycle 3 and on the block's pins in cycle 4. Its successor
is in R1 in cycle 1, in R4 in cycle 4, has its flag set at the end of cycle 5 and can be granted in
cycle 6. Successive releases of one queue are therefore six cycles apart against the limit of seven,
and the spare stage is kept for whichever stage fails timing last. R3 is expected to be the
tightest. R5 is outside this loop, because the next read of the same flow state comes in R2 of the
queue's next head, three cycles after the write.

The clock gate of a queue's head registers opens for every evaluation of the queue in R4, pass or
discard, and its enable is the load-select bit, with no logic between. This is needed because the
gates sit near the root of the clock tree, so their clock arrives up to 180 ps before that of the
registers that would otherwise compute the enable from the R4 decision. A discard loads the ``GET``
that R2 read for the evaluation, which is still the register's value because no other evaluation
of the same queue is in flight, so the decision only reaches the head-valid and age bits.

A new head follows the same stages from its R1 slot. In an idle slice, a frame that is eligible on
arrival leaves on the release pins 20 cycles after it stood on the arrival pins.

Eligibility arithmetic
~~~~~~~~~~~~~~~~~~~~~~

The rule is evaluated once per frame, when it becomes the head. ``BET`` and ``GET`` are left out of
the arithmetic when both their age bits are clear (stale). All comparisons are modular as above.

.. code-block:: text

   arr      = now - ((now[38:0] - stamp) mod 2^39)
   SET      = BET + LRD
   ET       = max(arr, GET, SET)
   deadline = arr + (MRT << 10)
   discard  when ET is later than deadline
   otherwise
     head_time = GET = ceil(ET)
     BET = LRD + max(BET, ET - ETF_eff)        (stale BET: LRD + ET - ETF_eff)

``ET`` and ``BET`` are extended F16 times, and ``arr``, ``GET``, ``now`` and the deadline have a
zero fraction. A write sets the "this epoch" age bit of the flow and of the queue. A discard writes no
state at all.

The 100 Gb/s flow of the first example has ``LRD = 1280.0625`` and, with a 3000-byte burst,
``ETF = 3840.0`` units. Its first frames arrive 200 units (12.5 ns) apart into an idle flow and queue.

.. list-table::
   :header-rows: 1

   * - ``arr``
     - ``SET``
     - ``ET``
     - head time
     - new ``BET``
   * - 10,000
     - stale
     - 10,000
     - 10,000
     - 7,440.06
   * - 10,200
     - 8,720.13
     - 10,200
     - 10,200
     - 8,720.13
   * - 10,400
     - 10,000.19
     - 10,400
     - 10,400
     - 10,000.19
   * - 10,600
     - 11,280.25
     - 11,280.25
     - 11,281
     - 11,280.25
   * - 10,800
     - 12,560.31
     - 12,560.31
     - 12,561
     - 12,560.31

The burst of three frames passes on arrival, and from the fourth frame on the flow is held to one
frame every 1280 units (80 ns).

Arrival-time rebuild
~~~~~~~~~~~~~~~~~~~~

The entry keeps only bits 38:0 of the arrival time, which span 2^39 units (34.4 s). R2 rebuilds the
full time as the latest time not after ``now`` whose low bits equal the stamp, using the whole 2^39
range. The rebuild is exact whenever the frame reached R3 less than 34.4 s after it stood on the
pins, and ``now`` is not older than the stamp (see the time of day for the slices above). A frame
that waited longer, behind a stalled egress, is rebuilt up to 34.4 s late but never in the future.
After a 40 s stall it reads as 5.6 s old. Its ``GET`` is then no later than ``now``, so no queue
stays blocked once the egress runs again.

Age bits and eligibility
~~~~~~~~~~~~~~~~~~~~~~~~

Every flow (512) and queue (128) has two age bits, written this epoch and written last epoch. An
epoch is 2^45 units (36.7 minutes), marked by a change of ``now[45]`` from the previous cycle. At
each change every "last" bit takes its "this" bit and every "this" bit clears. A write in the same
cycle sets "this" after the shift. Reset clears all age bits, so neither the random SRAM words nor
the reset value of ``GET`` is ever used, and no sweep is needed.

A value therefore counts as valid for at least one and at most two epochs (2^46 units, 73 minutes)
after it was written. Its time is taken from ``now`` in R2 and written up to three cycles later, so
it is already up to three steps of the time of day old when written. The step limit of the
integration notes, section Time of day, covers that, since a value is then less than
2^46 + 3 * 2^44 units old when it is last used, inside the 2^47 units of modular comparison. A
stale value is more than 36 minutes old, while the longest LRD (16,383 bytes at the slowest rate)
is 67 ms and the longest ETF is 268 ms, so leaving it out gives the same result as using it.

The flag in F is ``eligible <= head_valid & (eligible | head_time <= now_class)``, and a grant
clears it. Here ``now_class`` is the class's copy of ``now``, which holds ``now`` of the cycle
before. A flag can therefore be set up to one cycle later than with ``now`` itself, but never
earlier.
A head time is at most one MRT (4.19 ms) ahead of ``now`` when it is written, so the comparison is
sound, and the sticky bit keeps a head eligible while it waits hours for credits. The same step
limit makes sure that no change of bit 45 is missed.

Selector and credits
~~~~~~~~~~~~~~~~~~~~

S looks at class 7 first and then down to class 0. A class takes part when it has an eligible head
and its credit count is at least the threshold (1). Inside the class, S grants the first eligible
ingress port at or after the class's round-robin pointer, and the pointer moves to the port after
the one granted. For example, with eligible heads at ports 3 and 9 of class 5 and the pointer at 4,
S grants port 9, the pointer becomes 10, and the next grant of class 5 goes to port 3.

Each class has a 4-bit credit counter that starts at 8 after reset. A grant decrements it. A pulse
on ``rel_credit[c]`` increments it, a pulse at 15 is lost, and a grant and a pulse in one cycle
leave it unchanged. The grant clears the queue's eligible and head-valid bits on the same clock
edge, so a stale flag cannot grant one head twice.

The block's share of the credit loop is seven cycles. A grant in cycle 0 puts the descriptor on the
pins in cycle 4, and a pulse that stands on the pins in cycle ``4 + L`` passes the top's edge
register and the slice's boundary register and can be used by S in cycle ``7 + L``. With 8 credits
one class alone sustains a release a cycle when transmission selection returns its pulse within
``L = 1`` cycle. Otherwise one class gets ``8 / (7 + L)`` of the cycles, and other classes fill the
rest.

Pending list and the withhold rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

New heads and the successors of discarded heads wait in the pending list, a FIFO of queue numbers.
A queue is in it at most once, since it is there only while its head is unevaluated, so 128 entries
are enough. When an enqueue and a residence discard push in the same cycle, the discard's queue
goes in first.

Release successors take every R1 slot while queues with successors are granted every cycle. To let
the pending list move, S withholds its grant when all of these hold:

* the oldest pending entry has waited at least 16 cycles,
* no grant was withheld in the last 128 cycles,
* the grant would go to a queue that has a successor in R1, that is a count of at least 2, or a
  count of 1 and an entry enqueued to that queue in the same cycle.

The third condition looks at the count that R1 will see. An entry enqueued in the S cycle of its
queue's only entry is a successor by the time of R1, so a test on the count at the start of S alone
lets a stream in that phase take every R1 slot without a withhold.

A head stands in the pending list, and can take the R1 slot, from the second cycle after its
enqueue, since the list registers its pushes. A lone head takes the R1 slot in that cycle, and a
starved one 17 cycles after it, once it has waited 16. Reset clears the withhold history, so the
first withhold after reset can fall in any cycle in which the other two conditions hold. A withheld
grant leaves the queue's flag, the credit and the pointer as they were, and the pending list takes
the R1 slot of the next cycle. A grant to a queue without a successor in R1 frees the slot anyway,
so it is not withheld.

The bound on a new head's wait follows. R1 serves a successor only after a grant that the third
condition saw, so once the oldest entry has waited 16 cycles, every 128 cycles at least one R1 slot
goes to the pending list. At most 127 other queues can be ahead of the new head. In the worst case a
withhold happened just before it entered the list, and each of the 128 pops it needs comes one
withhold later. It is therefore in R1 at most ``128 * 128 + 1 = 16,385`` cycles (13.8 us) after the
cycle in which it entered the list, and it can be granted five cycles after that. With an empty list
and no recent withhold the wait is 17 cycles. A withhold costs at most one release slot in 128, so
the slice still releases at least 99.2% of the cycles under saturation, above the 99% throughput
goal.

Drops
~~~~~

Each slice has two drop lanes to the buffer manager, and each carries at most one descriptor a
cycle with no credit and no stall.

.. list-table::
   :header-rows: 1

   * - Lane
     - Carries
     - Leaves the block's pins
   * - ``dropP_valid``, ``dropP_desc``
     - full-queue and port-disabled drops at enqueue
     - cycle 12 after arrival
   * - ``dropP_residence_valid``, ``dropP_residence_desc``
     - residence discards decided in R4
     - three cycles after R4

A residence discard advances the read pointer and count of its queue and pushes the queue onto the
pending list if an entry is left, counting an enqueue to it in the same cycle. There is no discard
FIFO and no evaluation stop, so a flood into a full queue does not slow head evaluation. Each slice
reports ``evt_pass`` (one a release) and the two-bit ``evt_discard`` (0 to 2 a cycle, the sum of
both drop lanes) to the top's counters.

A flow in two queues
~~~~~~~~~~~~~~~~~~~~

A flow must belong to one queue. If the buffer manager breaks that, every frame is still released
or dropped exactly once. The flow's ``BET`` may then miss the update of an evaluation that is still
in R3 to R5 when the other queue reads it, so that flow can exceed its rate. No other flow is
affected.

Top
---

The top holds the AXI4-Lite slave on ``axi_clk`` and the register bank, the indirect table access
and the counters on ``core_clk``. Each south-edge pin has one register in the top next to it, and
every partition port has a register at the partition's own boundary, so no path joins a pin to a
partition without a register between. The pass and discard counters are 64 bits and add
``evt_pass`` and ``evt_discard`` of their slice every cycle. The interface specification, sections
Register map and Meetings on one resource, gives what software sees.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, 1.19 GHz grade
     - Period, 1.25 GHz grade
     - Domain
   * - ``core_clk``
     - 840 ps
     - 800 ps
     - everything but the AXI4-Lite slave
   * - ``axi_clk``
     - 1680 ps
     - 1600 ps
     - AXI4-Lite slave and its response logic

``axi_clk`` is ``core_clk`` divided by two outside the block, with its rising edges on rising edges
of ``core_clk``. Both are defined as clocks at their pins and timed together as synchronous clocks,
so every path between them has one core period and needs no synchronizer or exception. Partitions
see only ``core_clk``.

A request crosses from ``axi_clk`` to ``core_clk`` as a toggle. The slave stores the address, data
and direction of an accepted access and flips its request toggle. The core side sees the toggle
differ from its own copy in the next core cycle, runs the access, stores the read data and response,
and flips the acknowledge toggle. The slave sees that at its next edge and answers. The stored
request and response change only while the other side is not looking at them, so each request is
seen exactly once. Either reset clears all four toggle and copy flops on both sides. The core side
clears its copy at the first ``core_clk`` edge of the reset, which can fall in the middle of an
``axi_clk`` cycle, and the slave its toggle at its next edge, so the core side takes no request
while either reset is asserted.

Core clock trunk
~~~~~~~~~~~~~~~~

The top builds its own ``core_clk`` trunk, so that its registers are clocked at the same time as
the registers inside the partitions. A partition's registers sit far behind its clock pin (at the
slow corner about 340 ps in a slice and 265 ps in the arrival partition), so the trunk reaches the
partition pins early and holds the top's own registers back by the same amount.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Place
   * - root
     - BUFx16f (LVT)
     - north band, at the ``core_clk`` pin
   * - column buffer
     - BUFx16f (LVT)
     - north band, above each partition's clock pin; the root drives the columns within 170 um,
       and ``u_slice0`` and ``u_slice3`` hang on their neighbours
   * - branch
     - BUFx16f (LVT)
     - one in the south band for each column, at the middle of that column's edge registers, and
       one in the north band for the register bank and the slave's ``core_clk`` side
   * - tap
     - BUFx8 (LVT)
     - one at each partition's clock pin, and one for the ungated registers of each branch

The top's ungated registers are grouped by branch, each group on its own tap. Every clock gate
(the release and drop lanes' edge registers, the counter snapshots) is a group of its own, with
the gate as its tap, because the tree builder does not balance the trees behind gates against
each other. ``axi_clk`` gets one tap for its registers, and its request gate is a group too. The
tree builder then grows local trees behind the taps and the gates, and leaves the trunk as it is.

Balance is set by delay buffers. Each group has a mean arrival at its registers, which for a
partition is its pin arrival plus the mean insertion delay behind the pin. That insertion delay
is read at run time from each partition's routed database and parasitics, with the partition's
own constraints, so the trunk follows any change in the partitions. Every group is delayed to the
latest group's mean at both corners. The delay that all groups of a branch need goes ahead of the
branch buffer, less a 30 ps margin, and each group's own chain makes up the rest. A tap's chain
sits ahead of the tap, and a clock gate's chain after the gate. The gate then keeps an early
clock, which its enable needs for hold because the edge registers' enables come straight from
input pins.

Buffers, wires and the three thresholds scale differently between the corners (a buffer slows
down by about 1.5 from fast to slow in SLVT and 2.0 in RVT), so one kind of buffer would meet the
target at one corner and miss it by up to 30 ps at the other. Each chain is therefore a mix of
LVT BUFx4, RVT BUFx2 and SLVT BUFx4 whose delays fit both corners best, and a few rounds on
global routes then add or take out buffers where the chain missed. For example, a group that is
69 ps early at the slow corner but 62 ps early at the fast one needs mostly SLVT buffers, whose
delay changes least. The groups then lie within about 25 ps of each other at either corner.
``axi_clk`` is balanced in the same step to the same target, because the AXI4-Lite handshake
times it against the register bank.

The top's port budgets count from the mean arrival over its own registers, as its sign-off does
with the partitions as macros, and flat timing counts from the same mean. With the trunk
balanced, the mean over every register of the flat design lies within about 15 ps of it.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low at the pins. Each goes through a
two-flop synchronizer on its own clock and a registered fan-out. The core reset's fan-out has one
register for each partition, one for the register bank and one for the edge registers, and each
branch is registered again where it is used, at the partition's boundary or in the top.
Everything after that is reset synchronously. Internal core reset therefore follows the pin by 4
cycles at every level, one more if the synchronizer resolves late.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - clears the arrival FIFOs and pipelines, queue pointers and counts, head state, pending list,
       age bits, withhold history, round-robin pointers (to port 0), release credits (to 8), the
       counters and snapshots, CTRL and the table index and data registers, and the AXI handshake
       on both sides. An access in flight ends with SLVERR unless it was answered before the reset
       reached the AXI slave.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - clears the AXI4-Lite slave and the handshake flops on both sides. CTRL, counters, tables and
       traffic run on.

Reset clears no SRAM. The tables keep their contents, and queue and flow-state words are not read
before they are written because pointers and age bits are cleared.

The minimum lengths cover what each reset must clear. ``core_rst_n`` must be captured (2 cycles),
reach the registers behind clock gates, whose gate opens one cycle after the enable (1 cycle), and
reach the handshake flops on ``axi_clk``, which see one edge every 2 core cycles. That is 5 cycles,
and 16 leaves margin for the buffer manager and transmission selection, which share the reset.
``axi_rst_n`` must be captured (2 ``axi_clk`` cycles) and must outlast any table access that the core
side has already issued, which ends within 6 core cycles (3 ``axi_clk`` cycles), so that no new
access can meet it. That is 5, and 8 leaves margin. The two resets may overlap in any way.

No port accepts a transfer while the logic behind it is in reset. The interface specification,
section Resets at the ports, states what each port does during and after each reset. Senders wait
16 core cycles after ``core_rst_n`` rises, and the block is out of reset after at most 5.

Partition port budgets
----------------------

Every partition port has a register at the partition's boundary, so every path between partitions,
or between a partition and a top edge register, is register to register within one period. We split
it into the sender's part, the top's wire and the receiver's part, with the 25 ps setup uncertainty
counted once. Each partition keeps 30% of the period, uncertainty included, and the rest is outside.

.. list-table::
   :header-rows: 1

   * - Part
     - 1.19 GHz (840 ps)
     - 1.25 GHz (800 ps)
     - Holds
   * - sender, clock to pin
     - 227 ps
     - 215 ps
     - clock to output of the boundary register and a few micrometers of wire
   * - top wire
     - 361 ps
     - 345 ps
     - up to about 370 um of buffered wire in the south band, and clock skew between the two ends
   * - receiver, pin to register
     - 227 ps
     - 215 ps
     - a few micrometers of wire and setup
   * - uncertainty
     - 25 ps
     - 25 ps
     -

A partition's input delay and output delay are therefore both 70% of the period, 588 ps at
1.19 GHz and 560 ps at 1.25 GHz, with a minimum of 0. The longest top wire, from slice 0 to the buffer manager's pins, is estimated at about
200 ps from the kit's layer resistance and capacitance, leaving about 160 ps. In shift mode partition
scan ports take 2.0 ns on each side, like the top's.

The top's own pins keep what the requirements, section Targets, leave after the outside world. The
outside part is the same share of the period at both grades.

.. list-table::
   :header-rows: 1

   * - Top pins
     - Share of the period
     - Outside, 1.19 GHz
     - Inside, 1.19 GHz
     - Outside, 1.25 GHz
     - Inside, 1.25 GHz
   * - arrival lanes, input
     - 40%
     - 336 ps
     - 479 ps
     - 320 ps
     - 455 ps
   * - time of day, input
     - 55%
     - 462 ps
     - 353 ps
     - 440 ps
     - 335 ps
   * - release credits, input
     - 45%
     - 378 ps
     - 437 ps
     - 360 ps
     - 415 ps
   * - release lanes, output
     - 45%
     - 378 ps
     - 437 ps
     - 360 ps
     - 415 ps
   * - arrival credits and both drop lanes, output
     - 40%
     - 336 ps
     - 479 ps
     - 320 ps
     - 455 ps
   * - AXI4-Lite, both directions on ``axi_clk``
     - 50% of ``axi_clk``
     - 840 ps
     - 815 ps
     - 800 ps
     - 775 ps
   * - clocks, resets and scan in functional mode
     - 50%
     - 420 ps
     - 395 ps
     - 400 ps
     - 375 ps

The inside column is what is left after the outside part and the 25 ps setup uncertainty. One file
of grade settings holds both periods and every share, and each functional-mode constraint file
reads it, so the two grades differ only in the period and these budgets. The handed constraints of
each grade are written from the same files.

Floorplan
---------

The die is a rectangle of about 684 by 225 um (3.04 to 1) with the long edge south. The partitions
stand in one row, west to east ``u_slice0``, ``u_slice1``, ``u_arrival``, ``u_slice2``,
``u_slice3``, with plain channels of 12 um between them. A south band of 24 um holds the edge
registers and carries the lanes, and a north band of 12 um holds the register bank and counters.
Widths add up as 4 x 142 + 64 + 4 x 12 = 680 um, and heights as 185 + 24 + 12 = 221 um, with about
2 um to the die edge.

Partition sizes and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sizes are the first guesses from typical ASAP7 cell areas. The plan's utilization is standard
cells over the area less the macros. The sign-off command counts cells plus macros over the whole
area, so the floorplan script prints both and holds the design to the plan's.

Since RTL freeze the outline is fixed, so the starting utilization is measured rather than set. It
is the synthesized cell area with scan flops over the core's rows less the macros, and the
floorplan check holds it within 2% of the target's value, between 56.84% and 59.16% in the slices
and between 60.76% and 63.24% in the arrival partition. The band comes from the late changes. Each may add, change or
move at most 1% of a partition's instances, so together they can add about 2% to its cell area. A
netlist that has drifted further than that from the one the outline was frozen on is no longer the
frozen design, and its outline must be decided again instead of quietly following it. The frozen
netlists measure 58.00% and 61.89%.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Area (um2)
     - Macros (um2)
     - Cells (um2)
     - Cells over area less macros
     - Cells and macros over area
   * - slice
     - 142 x 185
     - 26,270
     - 20 x 8.36 x 33.6 = 5,618
     - 12,000
     - 58.1%
     - 67.1%
   * - arrival
     - 64 x 185
     - 11,840
     - 8 x 16.72 x 42 = 5,618
     - 3,900
     - 62.7%
     - 80.4%
   * - top bands
     - 684 x 24 and 684 x 12
     - 24,624
     - none
     - about 2,600
     - 10.6%
     - 10.6%

Inside a slice, the SRAMs stand in four columns of five, 168 um high, with their pins toward the
logic. One column stands against each side edge and a back-to-back pair on the center line. That
leaves two bays of 54.3 um, which hold the queues of ingress ports 0 to 7 and 8 to 15, and a south
strip of 17 um for the lane input, pending list, selector, recompute engine and release register.
The arrival partition has a column of four SRAMs against each side edge, lanes 0 and 1 on the west
and 2 and 3 on the east, and 30.6 um of logic between them.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline below is measured on the first routed run of every level (layouts of commit b7bc164),
and it is fixed from RTL freeze on. It is smaller than the planned 684 by 225 um because the
slices came out 5 um narrower than planned at the same 58% starting utilization, and the channels
between partitions come to 8.2 and 9.5 um on the partitions' placement grid of 1.728 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Origin (um)
   * - die
     - 667.872
     - 225.180
     - 0, 0
   * - core (rows of the top)
     - 663.552
     - 220.860
     - 2.160, 2.160
   * - ``u_slice0``, ``u_slice1`` (``ats_slice``)
     - 136.944
     - 185.000
     - 2.160 and 148.608, 25.920
   * - ``u_arrival`` (``ats_arrival``)
     - 80.352
     - 185.000
     - 293.760, 25.920
   * - ``u_slice2``, ``u_slice3`` (``ats_slice``)
     - 136.944
     - 185.000
     - 383.616 and 528.768, 25.920

The die's aspect ratio is 2.97 to 1, with the long edge south. The top's core keeps 2.16 um to the
die edge on every side, and each partition's core keeps 1.08 um, so the slice's core is 134.784 by
182.840 um and the arrival partition's 78.192 by 182.840 um.

Each level's setup holds its die and core as numbers. The top's floorplan reads the partitions'
widths from their abstracts and stands ``u_slice0`` and ``u_slice3`` against the core's west and
east edges. The width left over, 663.552 - 4 x 136.944 - 80.352 = 35.424 um, is shared equally by
the four channels (8.856 um each), and each inner partition's corner is then rounded to the 1.728
um step. That gives the channels of 9.504, 8.208, 9.504 and 8.208 um. The row stands at 25.920 um,
which is the core's bottom plus the 24 um south band rounded to the 8.64 um step. The floorplan
stops with an error when a channel would come out below 8 um or the north band below 12 um.

The floorplan check fails when a level's die differs from these numbers, or when its rows do not
start at the core's lower left corner and fill the core with whole sites and rows. A partition's
rows therefore end at 183.870 um, since 182.840 um holds 677 rows of 0.27 um.

Synthesized size
~~~~~~~~~~~~~~~~

The planned figures come from the sizes above. The synthesized figures are from the first
synthesis of each level at 840 ps with CLASSES = 8 (*Trial netlist: every level placed at 840 ps*, commit c5b3359). Cell
area includes the macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Registers
     - Synthesized area (um2)
     - Macros
   * - ``ats_slice``
     - 70,000
     - 50,246
     - 17,981
     - 14,577
     - 20
   * - ``ats_arrival``
     - 30,000
     - 26,826
     - 9,336
     - 10,192
     - 8
   * - ``ats_top`` own logic
     - 20,000
     - 5,209
     - 1,911
     - 841
     - 0
   * - block
     - 330,000
     - 233,019
     - 83,171
     - 69,341
     - 88

CLASSES stays at 8. It is the top of the accepted range, and it already gives the total nearest to
the planned 330,000 cells, so no other value was synthesized. The block comes out about 30% below
the plan. Each queue keeps one register for its head's eligibility time and its group time, since
both are written with the same value, and the top's register bank and counters are far smaller
than the planned 20,000 cells.
Each level stays below the 110,000 synthesized cells that the sign-off command fits on this
machine.

Pins
~~~~

The south edge of the block carries 868 pins. West to east they are release lanes 0 and 1 with their
credits (57 pins each) under their slices, the buffer manager's group (arrival lanes, credit returns,
both drop lanes of ports 0 to 3 and the time of day, 640 pins) centered under the arrival partition
over about 150 um, then release lanes 2 and 3. Each group is in port order. AXI4-Lite, clocks,
resets and scan (about 150 pins) are on the north edge.

Lanes enter and leave every partition on its south edge. The arrival partition's south edge carries
840 pins on 64 um, a mean pitch of 76 nm. One layer cannot hold that (M5 at two tracks needs 81 um),
so its pins use both vertical layers below M6, M3 and M5. A slice's south edge carries 339 pins on
142 um. Configuration, control, event, clock, reset and scan ports are on the partitions' north
edges.

The busiest stretch of the south band, between slice 1 and the arrival partition, carries 516 wires
(two lanes of 136, the 48-bit ``lane_now`` and four drop lanes of 49). The band has about 875
horizontal tracks on M4 and M6 in 24 um, so 59% are used and M2 stays with the edge registers.

Power plan
----------

Partitions route signals and supplies up to M6, and the top routes signals up to M7. M8 and M9 carry
only power. Partitions have M1 and M2 rails, M5 straps and M6 straps, and bring ``VDD`` and ``VSS``
out on M6. The top's M7 straps land on the partitions' M6 pins, and its M8 and M9 mesh joins them
to the bump array. The static drop limit of 2% per
rail is split as 0.5% inside a partition and 1.5% in the top, because the drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Logic (estimate)
     - Total
   * - slice, each
     - 20 x 2.0 mW = 40 mW
     - 28 mW
     - 68 mW
   * - arrival
     - 8 x 2.5 mW = 20 mW
     - 12 mW
     - 32 mW
   * - top
     - none
     - 8 mW
     - 8 mW
   * - block
     - 180 mW
     - 132 mW
     - 312 mW

The logic figures assume about 0.4 uW a cell at 1.19 GHz and are estimates until the workload run
gives activity. A slice draws about 108 mA at 0.63 V, 4.1 uA per um2. Its M5 straps (0.12 um,
3.9 ohm per um, 2.16 um pitch per net) carry the current from the fed M6 straps to the others. With
M8 straps, and so fed M6 straps, every 21.6 um per net, the worst drop along an M5 strap is 2.0 mV,
0.32% of 0.63 V against the partition's 0.5%. The rails add below 0.05 mV. The top's share of 1.5%
(9.5 mV) is checked by the IR analysis of the mesh.

As built, the workload's window gives 196.6 mW a slice, 66.7 mW for the arrival partition and
about 8 mW in the top, 0.86 W in all or 1.23 A a rail at 0.7 V. Most of a slice's power is its
register files' own (171 mW), far above the 2.0 mW a macro of the plan, so the estimate above was
low by a factor of three, and it also left out the via stacks from M2 to M5, which carry most of
the drop. The first routed slice dropped 1.06%. The grids now stand as follows, and the sign-off
run record "Power grids and static drop" gives the analysis.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
   * - partitions
     - M1 and M2 rails; M5 pairs of 0.12 um about every 2.7 um, one pair just inside each macro
       column's halo; in the slice, M5 straps every 1.35 um over the register files; M6 pairs
       every 5.4 um. The supply pins are the pieces of the M6 straps where the top's M7 pairs
       land, every 2.7 um.
   * - top
     - rails, M5 and M6 straps in the bands; M7 pairs every 10.8 um in the bands and every 2.7 um
       over each partition on its pins; M8 and M9 pairs of 1.6 um every 5.4 um, fed from the
       bump array that the integration notes give (Power bumps).

The 1.25 GHz grade
------------------

The same layouts are signed off at two speed grades: 1.19 GHz (840 ps), the specification's target,
and 1.25 GHz (800 ps), which gives the egress pipeline 5% overspeed over the 800GbE minimum-frame
rate. Each level is laid out once, with its constraints at 800 ps, and the same GDS is signed off
with each grade's constraints and limits. Function, outline, pins, partition places and channels are
the same at both grades, and so is every other limit (uncertainty, derates, drop, layers, cell
ceilings, the SLVT share, throughput and successor latency). Register-file and flow-table power
scale with the clock, to 2.1 and 2.625 mW a macro.

Release 1.1's layouts timed at 800 ps missed only at the slow corner in functional mode: every
register path lost exactly 40 ps, partition ports 12 ps and the top's ports 18 to 40 ps. Hold does
not depend on the period. The stages that missed, with the part of the period their logic takes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Path
     - At 800 ps (release 1.1 layout)
     - What takes the time
   * - F
     - ``now_class`` into the 128 eligibility flags
     - -25.3 ps
     - 10 compare gates after 110 ps of clock to output into a 39-load inverter, capture clock
       35 ps early
   * - R2 to R3
     - register-file read data into the decoded durations and rebuilt arrival, group-time select
     - -18.0 ps
     - 240 ps of the register file's clock to data, up to 146 um of wire, 13 gates
   * - R3 to R4, R4 to R5
     - the 48-bit adds and the decision
     - -20.5 and -18.6 ps
     - 19 to 21 gates
   * - R4 to head registers
     - the new head time into 128 clock-gated registers
     - -19.5 ps
     - a 128-way fan-out and hold buffers
   * - arrival A3 to A4
     - the rate products
     - -13.8 ps
     - 20 gates with a 28-load OR, A4 clocked 28.6 ps before A3
   * - top inputs
     - ``tod`` and ``scan_in`` into their edge registers
     - -8.1 ps
     - the port budget and hold buffers

We keep the microarchitecture. The seventh cycle of the successor loop, which was kept for the stage
that fails timing last, cannot be spent here: a withhold that falls on a successor already takes it
to seven cycles, so a stage added to the loop would make that eight, over the requirement.

What changes instead:

* Synthesis of the slice at the 1.25 GHz grade uses the longest search and 60 ps of margin on the
  register-file read into R3, the group-time select and the R4 result into the head-time
  registers, beside the 80 ps that the eligibility flags already had. In every layout try these
  paths held 250 to 450 ps of logic.
* The slice's clock tree gets useful skew of up to 40 ps after it is built, since the R2 and R3
  paths lost 40 to 57 ps to skew between registers of one tree, and a repair of the clock nets,
  since a clock gate's output reached its first buffer at 327 ps of slew against the 320 ps limit.
  The register files stay on their own buffers one level above the nearest leaf.
* Setup repair on global routes may widen late nets, and the first repair after routing ends with
  rounds that route late long nets again on faster layers. Those wires ran at three times the
  delay per millimetre that the upper layers give.
* Macro places, placement density and the power grid stay. Keeping all 1,280 read-data nets of the
  register files on M4 to M6 filled the upper layers and lost more on the R4 and F paths than it
  gained on the read.
* The arrival partition and the top closed when laid out at 800 ps with their flow unchanged.
* Threshold voltage stays a lever of repair alone. The SLVT share of each level is reported
  against the 32% limit in the speed-grade record.

The layouts that pass at 800 ps are also the 1.19 GHz grade's, so release 1.2's 1.19 GHz figures
come from layouts built at 800 ps. The run record of the 1.25 GHz grade has each try and its
figures.

Planned changes
---------------

Two ECOs land after netlist freeze, and the base revision ships without them. Each is a script on
the routed database, proved equivalent to the changed RTL and signed off again. Floorplan, pins,
macros and clock tree stay frozen. Each changes at most 1% of any partition's instances (700 in a
slice), new flops join existing clock leaves and scan chains, and the chain count stays 16.

Up to release 1.2 the changes were made in all layers: the slice kept empty sites where they
land, and each change placed new cells there, resized and moved others. From release 1.3 on the
changes are made in metal alone on spare cells that every level already holds, so that the base
revision's front-end layers can be made before a change is approved. Spare cells describes them.

.. list-table::
   :header-rows: 1

   * - Change
     - Rule after the change
     - Where
   * - ECO 1
     - a class takes part in S only with at least 3 credits, so a class can have at most 6 releases
       outstanding
     - the credit compare of the one-cycle selector, about three cells a class
   * - ECO 2
     - with ``ctrl[7]`` set, a frame whose ``ET`` is later than its deadline is treated as passing
       (head, ``GET``, ``BET`` and age bits written, released at its head time), and
       ``evt_discard`` still counts it in its R4 cycle, so it counts in both counters
     - the discard decision in R4, plus the boundary register of ``ctrl[7]``, which the base slice
       does not have because it does not read the bit

Spare cells
~~~~~~~~~~~

Every level holds spare cells: gates, delay cells and scan flops that are placed and powered but
take part in no function. A metal-only change claims spares and wires them into the logic. It
changes only metal and via shapes, and every cell, tap and filler stays where the base put it.

The spares go in by the layout flow, not the RTL, right after global placement, and legalization
then gives them sites. They are grouped. A group stands either where a planned change lands or on
a tile of the spread, and its cells start within a few rows of the group's center. The names say
what each is: ``spare_GROUP_INDEX_TYPE`` for a spare and ``spare_GROUP_tieK`` for a tie cell.

* Every gate input is tied low by a ``TIELOx1`` of the group, at most eight inputs a tie, and every
  gate output is left open. Gates and ties are marked dont_touch, so that repair neither sizes
  nor removes them.
* A spare flop is an ``SDFHx1``. Its D input is tied low. Its clock pin is joined to the
  free-running net of a clock port before the clock tree is built, so the tree builder puts it on
  an ordinary leaf (the flops are not dont_touch, because the tree builder refuses such a sink).
  A group's flops take in turn the clocks of the registers within 30 um of its center, so that
  each group by the AXI slave in the top's north band has one flop on ``axi_clk`` (9 in all) and
  one on ``core_clk``. Its scan enable
  is ``scan_en``, and the chain stitching, which follows, puts it into the chain of its clock and
  place. A claimed flop therefore has its clock and its chain already, and the top keeps its 16
  chains.
* In functional mode a spare flop loads 0 and drives only the next scan input, so no output sees
  it. Scan shift passes through every spare flop.

The kit has no 2:1 multiplexer cell, so an ``AO22`` with an inverter on the select stands in, as
release 1.2's ECO 2 already used it. Every function of the general mix comes in two drives.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
   * - general mix (spread)
     - ``BUFx2``, ``BUFx4``, ``HB1xp67``, ``HB3xp67``, two ``INVx1``, ``INVx2``, ``NAND2x1``,
       ``NAND2x2``, ``NOR2x1``, ``NOR2x2``, ``AOI21xp5``, ``AOI21x1``, ``OAI21xp5``, ``OAI21x1``,
       ``AOI22xp5``, ``AOI22x1``, ``XOR2x1``, ``XOR2x2``, ``AO22x1``, ``AO22x2``, two ``SDFHx1``,
       all LVT (23 cells)
   * - class ``c`` (8 groups, slice)
     - two ``OA211x2``, ``OAI211xp5``, ``OR2x2``, ``AND2x2``, ``INVx1``, ``NAND2x1``, ``NOR2x1``,
       ``HB1xp67``, SLVT
   * - R4 (4 groups, slice)
     - each seven ``AO22x2``, seven ``AND2x2``, five ``AO21x2``, four ``XNOR2x2``, four ``BUFx4``,
       four ``INVx2``, four ``OR2x2``, two ``AOI21x1``, two ``NAND2x1``, two ``INVx1``, ``NOR2x1``,
       ``XOR2x2``, ``AND3x2``, ``AND4x2`` and ``HB1xp67``, and two of them also an ``AND2x4`` and
       an ``SDFHx1``, SLVT
   * - discard (slice)
     - four ``OR2x2``, four ``INVx1``, two ``INVx2``, four ``AND2x2``, two ``BUFx4``, two
       ``HB1xp67``, SLVT
   * - boundary (slice)
     - two ``BUFx12f``, two ``BUFx4``, two ``HB1xp67``, two ``HB3xp67``, two ``AND2x2``, two
       ``INVx2``, two ``SDFHx1``, SLVT

The change groups are sized from release 1.2's change scripts, at twice what they added where
they land. ECO 1 added one ``OA211x2`` for each class's credit compare. ECO 2 added, on the 800 ps
slice, 14 ``AO22x2``, 9 ``AND2x2``, 9 ``AO21x2``, 8 ``XNOR2x2``, 8 ``BUFx4``, 7 ``INVx2``, 3
``AOI21x1``, 3 ``NAND2x1``, an ``AND2x4`` and the boundary flop of ``ctrl[7]`` by the R4 time
registers, two ``OR2x2``, two ``INVx1`` and two ``AND2x2`` at the discard decision, and a
``BUFx12f`` at the ``ctrl[7]`` pin. The discard decision's readers stand beside the class
groups, so each class group also holds an ``OR2x2`` and an ``AND2x2``. The other functions that
the scripts may pick (``XOR2``, ``AND3``, ``AND4``, the inverse compare ``OAI211``), the two-input
gates and inverters from which a missing function is built, and the delay cells for hold are added
once or twice a group. The R4 groups stand 3 um either side and 1.5 um above and below the mean place of the R4
arrival, deadline and group registers, the class groups at the mean place of each class's credit
counter, the discard group at the R5 discard flag and the boundary group 2 um inside the
``ctrl[7]`` pin.

The spread puts one group of the general mix on each 24 um square tile whose standard cells, after
global placement, cover at least 30% of it in a partition and at least 0.5% of it at the top. That
keeps spares in the logic and out of the SRAM columns and the channels.

Where ECO 2 needs ceiling selects of its own, they feed load-time mux gates that stand among the
head time registers, 20 to 35 um north of the R4 registers (release 1.3's slice). No query at
placement finds those gates before the change script has run its simulation, so the R4 groups
serve them from that distance. On release 1.4's slice the gates that make the ceiling select read
ECO 2's late selects already and take no select of their own, and every R4 claim stands within
5.4 um of where the change wants it.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spares
     - Ties
     - Area (um2)
     - Share of the core less macros
   * - ``ats_slice``
     - 14 change groups and 31 of the spread
     - 1,005
     - 303
     - 132.5
     - 0.70%
   * - ``ats_arrival``
     - 14 of the spread
     - 322
     - 98
     - 44.7
     - 0.52%
   * - ``ats_top``
     - 32 of the spread in the south and north bands
     - 736
     - 224
     - 102.2
     - 0.34%

Spares and their ties are counted apart from the function's cells. The size target's figure and
the synthesized netlist leave them out. On the floorplan check's basis the synthesized netlists
with scan measure 58.02% in the slice (11,035 over 19,019 um2) and 62.58% in the arrival partition
(5,429 over 8,675 um2), and the spares add 0.70 and 0.52 points, for 58.72% and 63.10% within the
2% bands. A metal-only change adds no area, so the band now holds the spares and any drift of the
netlist. The arrival partition has 0.14 points left, about three more groups of the general mix.
The twelve boxes that the slice's floorplan keeps free in the south strip (168 um2) stay, since
the floorplan is frozen. They are filled at the final stage and serve only a change in all layers.

A change script claims a spare through the same call that made a new cell in release 1.2. For the
cell it asks for, the nearest free spare of the same cell within 20 um is taken, else the nearest
of the same function in another drive or threshold within 20 um, else the nearest of the same
cell or function anywhere. A flop must also be on the clock of the register that it becomes
(``core_clk`` for both planned changes). A spare is free while its data inputs hang on tie cells.
The claim takes those inputs off the tie nets and clears dont_touch. A claimed flop keeps its
clock, scan enable and scan input, and a net that the change gives its output also drives the next
scan input of its chain. Where no spare offers the function at all, the cell is built from
two-input spares (``AND2``, ``OR2``, ``XOR2``, ``NAND2``, ``NOR2`` and inverters) by its Liberty
function. A gate that the change leaves unread stays in its place, since removing it would change
the front-end layers. The claim log gives each asked cell, the spare given and the distance, so a
weaker drive or another threshold is seen there.

The sign-off command's frozen check counts cells added, removed, resized and moved, each with a
goal of zero in the changed revision's configuration, and the nets routed again. A change's
instance count is its claimed spares plus the existing cells whose connections it changed, and the
change flow stops when that count passes 1% of the partition's instances (700 in a slice). The
configuration keeps the base layers, ports, pins, pin order, outline and clock tree frozen against
the base.

The changes are signed off at 1.19 GHz (840 ps). The base is laid out at 800 ps, so every path of
the base has at least 40 ps at 840 ps, and that is the margin that a metal-only change may spend.
There is no repair after a metal-only change. A path that still misses is fixed in the change
script itself, by claiming a spare buffer on the long net or a delay cell on a hold path.

Test plan
---------

The self-checking top-level testbench is written from this specification and the interface
specification by someone other than the RTL's author. Its scoreboard checks on every run that every
accepted descriptor leaves exactly once, on its own port, on the release lane or one of the drop
lanes, that each queue keeps its order, and that no frame is released before the reference model's
eligibility time.

Every run first checks the testbench's own duration and eligibility arithmetic against vectors that
the reference model writes. The duration vectors hold edge values of every field, products just
below and above each power of two at every exponent of both durations, random words, the largest
exponents of both, and flows at real rates: 3- and 4-byte frames at 800 Gb/s with 49- and 50-byte
bursts (LRD and ETF at exponent 0 and just above it), 3-byte frames at 768.01 Gb/s (the carry out
of exponent 0), 64-byte frames at 1,953,126 b/s (the carry from exponent 23 into 24), the 1 Gb/s
flow with 1518-byte frames and a 65,535-byte burst, and 1518-byte frames at 63.99, 64 and
64.000000239 Gb/s. The model's accuracy check covers every row of the accuracy table and searches
every supported rate and length for the worst LRD rounding. In the RTL, the queue sweep of
``test=workload`` reaches exponent 0 of both durations with products ``P`` from 2^6 F16 units and
bursts below 64 bytes, and ``test=rates`` sends chains of 1-byte frames at 800 Gb/s and of 3- and 6-byte frames at
768.01 Gb/s, which reach LRD at exponent 0 with bits set below F15 and its carry into exponent 1.
It also sends chains on every lane that reach the smallest normal LRD exponent, a round-up by the
bits below F15 alone and by one dropped bit, the covers bit, a burst used up, and an ETF just below
a power of two. The carry from exponent 23 into 24 is checked in the testbench's arithmetic only.

.. list-table::
   :header-rows: 1

   * - Bench run
     - What it does and checks
   * - ``test=workload``
     - line-rate traffic on four ports, all classes and mixed lengths, with credits returned after a
       fixed delay. Measures throughput (at least 99%), writes the activity for power, and checks
       the counters after draining. Then an epoch shift round for flows 0 to 63 and 320 to 383 of
       every port.
   * - ``test=successor``
     - backlogged queues whose successors are eligible on arrival, in several classes and ports.
       Reports the largest grant-to-successor-grant latency (at most 7). Then one eligible head
       with eight credits, which must leave exactly once. Then the round-robin example of the
       section Selector and credits in every class of every port, one class at a time, and after a
       core reset, where every class must grant from port 0.
   * - ``test=rates``
     - backlogged flows of 64-byte frames at 10, 100, 400 and 800 Gb/s, one a port, with the time of
       day advanced by 1.28 units a cycle so that even 800 Gb/s can be offered above its rate. Then
       the one-frame burst at 1 Gb/s with 1518-byte frames, and 799.98 Gb/s with 12,885-byte
       frames. These are six rows of the accuracy table. No drops, the mean release spacing matches
       the model's, and the model's spacing is within the accuracy bound of the committed rate.
       Then three bursts that conform exactly (the 43 frames of the ETF shortfall above, five
       1518-byte frames on a 7,590-byte burst at 400 Gb/s, and the 252 frames at 1,983,036 b/s),
       each with MRT set to the allowance above, whose frames must all be released and whose
       last frame may wait at most the allowance after the exact token bucket's eligibility, the
       short-frame chains above and those of every lane, epoch shift rounds for the flows that the
       other runs leave, and a stale pass over every flow, up and then down.
   * - ``test=drops``
     - a line-rate flood into a full queue while other queues release and chains of over-residence
       heads are discarded, and a disabled port. Every descriptor leaves once, releases go on, and
       the discard counter equals the drop-lane transfers. Then an epoch shift round for flows 192
       to 255 and 448 to 511 of every port.
   * - ``test=pending``
     - class-7 arrivals into empty queues behind a saturating class-0 load whose queues are kept
       full. Every new head is released within the bound, no two withholds fall within 128 cycles,
       and every arrival after a release from a full queue is accepted.
   * - ``test=epoch``
     - a reset with the time of day 2^46 away from the stored times and one frame a queue in the
       first cycle, steps of the time of day past 2^47 + 2^45 units under full load and with credits
       withheld, a 20 s stall, and the release credits after reset (8 a class, then none until a
       pulse). Then heads whose eligibility time is later than the time of day first in one of
       bits 0 to 13, 17 to 41 in steps of 4, 44 and 45, which must not leave, flows of one parity
       at a time whose second frame must wait for the bucket of the first, and stale flow state.
   * - ``test=resets``
     - each reset alone in mid-traffic and at its minimum length, both together, from a random start
       state, and in every core cycle of an AXI read and of a write after odd and even request
       counts, each followed by an access in the first cycle after the reset ends. Checks that
       nothing is accepted in reset and that CTRL holds the value this specification gives.
   * - ``test=registers``
     - every register's reset value and access, SLVERR on unmapped addresses, table writes and reads
       by command during traffic, counter snapshots, and a read and a write arriving together.
   * - ``test=collisions``
     - every meeting in the interface specification, section Meetings on one resource, that no other
       run forces.
   * - ``test=withhold``
     - a class-7 head behind a stream of grants with successors in six classes of port 0, starting
       as soon as the senders may send after a core reset. The head must leave at most 17 cycles
       later than a lone frame does, so the first withhold after reset comes once it has waited
       16 cycles. Six rounds turn the stream's classes, so that the withhold falls on each class.
   * - ``test=epoch_write``
     - a bucket-empty time written in exactly the cycle of an epoch change, once for each of the
       flows 256 to 383 (a quarter on each port). The next frame of the flow must be held by it.

Outside the bench, a four-state simulation checks that no control output is unknown after reset with
unknown SRAM contents, a scan shift simulation passes a pattern through each of the 16 chains, a flat
timing run checks the paths across the hierarchy, and a script in CI holds the placed design to the
floorplan and scan targets. An epoch shift round gives every queue a flow with two frames just
before an epoch boundary, so that the second is evaluated after the boundary and must still see the
first one's bucket-empty time. The rounds of the three runs cover all 512 flows of every port.

The ECO revisions run every bench run with their rule, in the same twelve runs. ECO 1 follows
``test=withhold`` with ``test=threshold``, in which a class stops with two credits left and each
returned credit then releases exactly one head. ECO 2 also follows ``test=epoch_write`` with
``test=pass_late``, which runs over-residence chains on every port once with ``ctrl[7]`` set and
once clear, and checks the release and drop lanes and both counters.
