Dryden-ATS interface
====================

This is what the block shows at its pins, at its partitions' ports and in its registers. Every
south-edge port runs on ``core_clk``, and the AXI4-Lite slave runs on ``axi_clk``, which is
``core_clk`` divided by two with coincident rising edges. ``P`` is an egress port, 0 to 3, and
everything numbered ``P`` belongs to slice ``P``. Cycles are ``core_clk`` cycles unless a table says
otherwise. The specification explains the design behind these rules.

Top ports
---------

A budget is the input or output delay that the block leaves to the outside, against the port's
clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Clock
     - Budget
   * - ``core_clk``
     - 1
     - in
     - north
     - 
     - 840 ps period
   * - ``axi_clk``
     - 1
     - in
     - north
     - 
     - 1680 ps period
   * - ``core_rst_n``
     - 1
     - in
     - north
     - asynchronous, synchronized on ``core_clk``
     - 420 ps
   * - ``axi_rst_n``
     - 1
     - in
     - north
     - asynchronous, synchronized on ``axi_clk``
     - 420 ps
   * - ``scan_en``
     - 1
     - in
     - north
     - ``core_clk``
     - 420 ps, 2.0 ns in shift
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - north
     - the chain's clock
     - 2.0 ns in shift
   * - ``s_axi_awvalid``, ``s_axi_awaddr``
     - 1, 16
     - in
     - north
     - ``axi_clk``
     - 840 ps
   * - ``s_axi_awready``
     - 1
     - out
     - north
     - ``axi_clk``
     - 840 ps
   * - ``s_axi_wvalid``, ``s_axi_wdata``, ``s_axi_wstrb``
     - 1, 32, 4
     - in
     - north
     - ``axi_clk``
     - 840 ps
   * - ``s_axi_wready``
     - 1
     - out
     - north
     - ``axi_clk``
     - 840 ps
   * - ``s_axi_bvalid``, ``s_axi_bresp``
     - 1, 2
     - out
     - north
     - ``axi_clk``
     - 840 ps
   * - ``s_axi_bready``
     - 1
     - in
     - north
     - ``axi_clk``
     - 840 ps
   * - ``s_axi_arvalid``, ``s_axi_araddr``
     - 1, 16
     - in
     - north
     - ``axi_clk``
     - 840 ps
   * - ``s_axi_arready``
     - 1
     - out
     - north
     - ``axi_clk``
     - 840 ps
   * - ``s_axi_rvalid``, ``s_axi_rdata``, ``s_axi_rresp``
     - 1, 32, 2
     - out
     - north
     - ``axi_clk``
     - 840 ps
   * - ``s_axi_rready``
     - 1
     - in
     - north
     - ``axi_clk``
     - 840 ps
   * - ``arrP_valid``, ``arrP_desc``
     - 1, 48
     - in
     - south
     - ``core_clk``
     - 336 ps
   * - ``arrP_credit``
     - 1
     - out
     - south
     - ``core_clk``
     - 336 ps
   * - ``tod``
     - 48
     - in
     - south
     - ``core_clk``
     - 462 ps
   * - ``relP_valid``, ``relP_desc``
     - 1, 48
     - out
     - south
     - ``core_clk``
     - 378 ps
   * - ``relP_credit``
     - 8 (``CLASSES``)
     - in
     - south
     - ``core_clk``
     - 378 ps
   * - ``dropP_valid``, ``dropP_desc``
     - 1, 48
     - out
     - south
     - ``core_clk``
     - 336 ps
   * - ``dropP_residence_valid``, ``dropP_residence_desc``
     - 1, 48
     - out
     - south
     - ``core_clk``
     - 336 ps

South pins run west to east as release lanes 0 and 1 with their credits, then the buffer manager's
group (arrival lanes, arrival credits, both drop lanes and ``tod``), then release lanes 2 and 3, each
group in port order. There are no ``AWPROT`` or ``ARPROT`` pins.

Links
-----

Arrival lane
~~~~~~~~~~~~

A transfer is a cycle with ``arrP_valid`` high, and ``arrP_desc`` is ignored in other cycles. The
buffer manager keeps one credit counter per lane, which starts at 16 after reset. It spends one
credit for each transfer and sends only while it has one. The block pulses ``arrP_credit`` for one
cycle each time a descriptor leaves its input FIFO, at the earliest in the fifth cycle after the
descriptor stood on the pins, and returns no credit that was not used. Every transfer is accepted.

The descriptor is ``{buffer[17:0], length[13:0], flow[8:0], ingress_port[3:0], class[2:0]}`` from
bit 47 down. Every length from 0 to 16,383 bytes is legal, including those below the Ethernet
minimum of 64 bytes. The stamp of a descriptor is the value of ``tod`` in the cycle in which it
stands on ``arrP_desc``.

Release lane
~~~~~~~~~~~~

A transfer is a cycle with ``relP_valid`` high, carrying the descriptor exactly as it arrived. The
block keeps one credit counter per class, which starts at 8 after reset. It sends a descriptor of
class ``c`` only while that counter holds at least the threshold (1 in the base revision, 3 after
ECO 1), and spends one credit for it. Transmission selection returns a credit by a one-cycle pulse
on ``relP_credit[c]``, one pulse for each credit, and several classes may pulse in one cycle.

What a release shows:

* descriptors of one queue ``{class, ingress_port}``, and so of one flow, leave in arrival order,
* among eligible heads the highest class goes first, then round-robin over ingress ports,
* a descriptor on ``relP_desc`` in cycle ``r`` has ``tod`` of cycle ``r - 9`` at or after its
  eligibility time, since the slice's ``now`` trails the pins by four cycles and the flag, grant,
  release, boundary and edge registers add five more,
* a head that is eligible and highest in priority when its predecessor is granted follows it six
  cycles later, or seven when a withhold falls on it.

Drop lanes
~~~~~~~~~~

The enqueue drop lane (``dropP_valid``, ``dropP_desc``) carries descriptors that found their queue
full or their port disabled, at the earliest in the twelfth cycle after they stood on
``arrP_desc``. The residence drop lane (``dropP_residence_valid``, ``dropP_residence_desc``)
carries heads whose eligibility time is later than their arrival time plus maximum residence time.
Each lane carries at most one descriptor a cycle, needs no credit and is always accepted. Both
lanes can be valid in the same cycle. Every accepted descriptor leaves exactly once, on
``relP``, ``dropP`` or ``dropP_residence`` of its own port.

``relP_desc``, ``dropP_desc`` and ``dropP_residence_desc`` are don't-cares while their valid is
low, in reset included. The receiver reads a descriptor only in a cycle in which its valid is high.

Register map
------------

The slave has 16-bit byte addresses and 32-bit data. Address bits 1:0 are ignored. A write
changes only the bytes whose ``s_axi_wstrb`` bit is set, in CTRL, TABLE_INDEX and the two data
registers. TABLE_COMMAND acts only when ``s_axi_wstrb[0]`` is set and byte 0 holds 1 or 2, and any
other value is ignored with OKAY. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ID
     - RO
     - 31:0 = 0x4154_5301
     - 
   * - 0x0004
     - CONFIG
     - RO
     - 3:0 classes (8), 7:4 egress ports (4), 15:8 ingress ports (16), so 0x0000_1048
     - 
   * - 0x0010 + 4P
     - CTRL P
     - RW
     - 0 enable, 6:1 reserved (kept and read back), 7 spare
     - 0
   * - 0x0020
     - TABLE_INDEX
     - RW
     - 10:9 egress port, 8:0 flow
     - 0
   * - 0x0024
     - TABLE_DATA_LO
     - RW
     - flow-table word bits 31:0
     - 0
   * - 0x0028
     - TABLE_DATA_HI
     - RW
     - flow-table word bits 63:32
     - 0
   * - 0x002C
     - TABLE_COMMAND
     - WO
     - 1 writes DATA to the entry at INDEX, 2 reads the entry into DATA
     - reads 0
   * - 0x0100 + 0x20P
     - PASS_LO P
     - RO
     - live low word of the pass counter, and snapshot of its high word
     - 0
   * - 0x0104 + 0x20P
     - PASS_HI P
     - RO
     - snapshot of the high word
     - 0
   * - 0x0108 + 0x20P
     - DISCARD_LO P
     - RO
     - live low word of the discard counter, and snapshot of its high word
     - 0
   * - 0x010C + 0x20P
     - DISCARD_HI P
     - RO
     - snapshot of the high word
     - 0

CTRL bit 7 is read by no logic in the base revision. With ECO 2 a set bit passes frames that
exceed their maximum residence time instead of dropping them, and the discard counter still counts
them. A port whose enable bit is 0 drops every new descriptor on the enqueue drop lane and keeps
releasing what it holds.

The pass counter of port ``P`` adds one for each release on ``relP``. The discard counter adds one
for each transfer on either drop lane of ``P``, so 2 in a cycle with both. Counters are 64 bits and
wrap. Each counter has its own snapshot of the high word. A read that the slave accepts 8 or more
core cycles after a transfer stood on the pins counts it.

Table access goes through TABLE_INDEX, the two data registers and TABLE_COMMAND. Flow ``F`` of port
``P`` is entry ``F[7:0]`` of table ``2P + F[8]``. The response to a TABLE_COMMAND write is sent only
after the table access has completed, so a descriptor put on ``arrP_desc`` after that response uses
the new word. Writes of other values to TABLE_COMMAND are ignored.

Flow-table word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Register
     - Field
   * - 63:60
     - TABLE_DATA_HI 31:28
     - reciprocal exponent ``e``, 0 to 15
   * - 59:32
     - TABLE_DATA_HI 27:0
     - reciprocal mantissa ``M``
   * - 31:16
     - TABLE_DATA_LO 31:16
     - committed burst in bytes
   * - 15:0
     - TABLE_DATA_LO 15:0
     - maximum residence time in units of 64 ns

The reciprocal stands for ``M * 2^(e - 27)`` time units (1/16 ns) per byte. For a committed rate
of R bit/s, a whole number, software writes the smallest ``e`` for which
``M = (2^(34 - e) * 10^9 + R - 1) div R`` is below 2^28, so that ``M`` is
``ceil(2^(34 - e) * 10^9 / R)``. It must compute this in integer arithmetic, because a
double-precision quotient can round the ceiling down (21,475,995 instead of 21,475,996 at
R = 799,956,844,095 b/s). Rounding up means that no flow is served faster than its rate. Rates
from 1,953,126 b/s to 800 Gb/s are supported. For 1,953,125 b/s and below no exponent fits, so
software must not program such a rate. The block takes every word as written. With the block's own
rounding of the durations added, a backlogged flow runs less than 0.0062% slower than R, as long
as each frame's length-recovery duration is at least one time unit (every frame of 7 bytes or
more at 800 Gb/s).

A flow of 100 Gb/s with a 3000-byte burst and a residence limit of 1 ms has ``e = 0`` and
``M = ceil(2^34 * 10^9 / 10^11) = 171,798,692`` (0x0A3D_70A4), and the limit is 15,625 units of
64 ns (0x3D09). Software writes TABLE_DATA_LO = 0x0BB8_3D09 and TABLE_DATA_HI = 0x0A3D_70A4. Each
1000-byte frame of it then occupies 1280.0625 units (80.004 ns) of the flow's rate.

A flow of 10 Gb/s needs ``M`` of 1,717,986,918.4 at ``e = 0``, which does not fit 28 bits, and the
first exponent that fits is 3, with ``M = ceil(2^31 * 10^9 / 10^10) = 214,748,365``. With a
1518-byte burst and the longest residence limit, TABLE_DATA_LO = 0x05EE_FFFF and
TABLE_DATA_HI = 0x3CCC_CCCD.

Access rules
~~~~~~~~~~~~

* The slave serves one transaction at a time. While one is open, from acceptance to the end of its
  response handshake, every ready stays low.
* A write is accepted only when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high.
  ``s_axi_awready`` and ``s_axi_wready`` are then high together for one cycle.
* The slave picks an access in a cycle in which it is idle and raises the readies in the next
  cycle. The write goes first when AW and W are both valid in the cycle of the pick.
* An unmapped address gets SLVERR, with read data 0. A write to a read-only register is ignored
  with OKAY.
* The response follows acceptance within 16 ``axi_clk`` cycles, table accesses included.
* Registers are 32-bit words on word addresses. Address bits 1:0 are not read, so an access
  reaches the word that holds its byte address.
* The responses are OKAY and SLVERR only, so bit 0 of ``s_axi_bresp`` and ``s_axi_rresp`` is
  always 0.
* ``s_axi_rdata`` is a don't-care while ``s_axi_rvalid`` is low, after reset included. AXI4 gives
  read data no meaning outside a valid cycle, so the slave's value there is not specified and a
  master must not use it.

Partition ports
---------------

Every partition input is registered at the partition's boundary and every output comes from a
register. The budget is the input or output delay against ``core_clk``, with a minimum of 0, and the
specification derives it in its section Partition port budgets. Scan ports take 2.0 ns in shift
mode.

Arrival partition
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Clock
     - Budget
   * - ``core_clk``
     - 1
     - in
     - north
     - 
     - 840 ps period
   * - ``core_rst_n``
     - 1
     - in
     - north
     - ``core_clk``
     - 588 ps
   * - ``scan_en``
     - 1
     - in
     - north
     - ``core_clk``
     - 588 ps
   * - ``scan_in``, ``scan_out``
     - 2 each
     - in, out
     - north
     - ``core_clk``
     - 2.0 ns in shift
   * - ``arrP_valid``, ``arrP_desc``
     - 1, 48
     - in
     - south
     - ``core_clk``
     - 588 ps
   * - ``arrP_credit``
     - 1
     - out
     - south
     - ``core_clk``
     - 588 ps
   * - ``tod``
     - 48
     - in
     - south
     - ``core_clk``
     - 588 ps
   * - ``cfg_valid``, ``cfg_write``, ``cfg_table``, ``cfg_address``, ``cfg_write_data``
     - 1, 1, 3, 8, 64
     - in
     - north
     - ``core_clk``
     - 588 ps
   * - ``cfg_done``, ``cfg_read_data``
     - 1, 64
     - out
     - north
     - ``core_clk``
     - 588 ps
   * - ``laneP_valid``, ``laneP_queue``, ``laneP_entry``
     - 1, 7, 128
     - out
     - south
     - ``core_clk``
     - 588 ps
   * - ``lane_now``
     - 48
     - out
     - south
     - ``core_clk``
     - 588 ps

A configuration access is a one-cycle ``cfg_valid`` with its direction, table, address and data.
The partition takes the table in the next cycle, ahead of any lookup, and pulses ``cfg_done`` once
the access is complete, with ``cfg_read_data`` valid in that cycle for a read. The top keeps at most
one access outstanding, and each ends within 6 cycles of ``cfg_valid``.

``laneP_valid`` carries at most one entry a cycle for slice ``P`` and is not stalled.
``laneP_queue`` is ``{class, ingress_port}``, and ``laneP_entry`` is the 128-bit queue entry of the
specification. ``lane_now`` is the value that stood on the block's ``tod`` pins three cycles earlier.

Regulator slice
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Clock
     - Budget
   * - ``core_clk``
     - 1
     - in
     - north
     - 
     - 840 ps period
   * - ``core_rst_n``
     - 1
     - in
     - north
     - ``core_clk``
     - 588 ps
   * - ``scan_en``
     - 1
     - in
     - north
     - ``core_clk``
     - 588 ps
   * - ``scan_in``, ``scan_out``
     - 3 each
     - in, out
     - north
     - ``core_clk``
     - 2.0 ns in shift
   * - ``lane_valid``, ``lane_queue``, ``lane_entry``
     - 1, 7, 128
     - in
     - south
     - ``core_clk``
     - 588 ps
   * - ``lane_now``
     - 48
     - in
     - south
     - ``core_clk``
     - 588 ps
   * - ``rel_valid``, ``rel_desc``
     - 1, 48
     - out
     - south
     - ``core_clk``
     - 588 ps
   * - ``rel_credit``
     - 8 (``CLASSES``)
     - in
     - south
     - ``core_clk``
     - 588 ps
   * - ``drop_valid``, ``drop_desc``
     - 1, 48
     - out
     - south
     - ``core_clk``
     - 588 ps
   * - ``drop_residence_valid``, ``drop_residence_desc``
     - 1, 48
     - out
     - south
     - ``core_clk``
     - 588 ps
   * - ``evt_pass``, ``evt_discard``
     - 1, 2
     - out
     - north
     - ``core_clk``
     - 588 ps
   * - ``ctrl``
     - 8
     - in
     - north
     - ``core_clk``
     - 588 ps

``evt_pass`` is 1 in the cycle in which ``rel_valid`` is 1, and ``evt_discard`` is the sum of
``drop_valid`` and ``drop_residence_valid`` in the same cycle.

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset. The AXI4-Lite slave has its own
reset, so while only the core is in reset it stays up and refuses every access. The column for
``core_rst_n`` applies from the sixth cycle after it falls. Before then transfers may still leave
and an access may still be answered OKAY.

.. list-table::
   :header-rows: 1

   * - Port
     - While ``core_rst_n`` is low
     - While ``axi_rst_n`` is low
   * - ``arrP_valid``, ``arrP_desc``
     - ignored
     - accepted as usual
   * - ``arrP_credit``, ``relP_valid``, both drop lanes
     - held at 0
     - as usual
   * - ``relP_credit``
     - ignored, and the counters stay at 8
     - as usual
   * - ``tod``
     - not used
     - as usual
   * - ``s_axi_*``
     - every access is answered at once with SLVERR (read data 0) and changes nothing
     - every ready and valid low from the fourth ``axi_clk`` cycle after ``axi_rst_n`` falls (the
       fifth if the synchronizer resolves late)

After ``core_rst_n`` rises, the block is out of reset within 5 cycles, and the buffer manager and
transmission selection wait 16 cycles before their first transfer. An access that the slave accepts
within 8 core cycles after ``core_rst_n`` rises may end with SLVERR and then changes nothing, and a
later one is served. ``axi_rst_n`` reaches the slave through a two-flop synchronizer and a fan-out
register, three ``axi_clk`` edges in all. After ``axi_rst_n`` rises, the slave raises its ready for
an access that is already waiting in the fifth ``axi_clk`` cycle, and never earlier than the
fourth.

Meetings on one resource
------------------------

Where two requests can meet on one address or resource, the table gives the outcome. The last
column names the bench run that forces the meeting.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
     - Run
   * - a configuration access and a lookup of the same table in one cycle
     - the configuration access goes first, and the lookup follows one cycle later with its credit
       one cycle late. A lookup of the word just written reads the new word.
     - ``test=collisions``
   * - a descriptor in the pipeline when a table write changes its flow's word
     - a descriptor looked up before the write keeps the old durations. One put on the pins after
       the write's response uses the new word, and order is free for those in between.
     - ``test=registers``
   * - flow-state read and write of one address in one cycle
     - the read returns the word being written. It happens only for a flow in two queues.
     - ``test=collisions``
   * - a flow seen in two queues
     - every frame is still released or dropped exactly once. The flow's bucket-empty time can miss
       an update, so the flow can exceed its rate. No other flow is affected.
     - ``test=collisions``
   * - a queue slot read and written in one cycle
     - does not occur, because a successor is read only from a queue that already held two entries
       and a new head is read only after its push. The wrapper would return the entry being
       written.
     - ``test=collisions``
   * - an arrival in the same cycle as a release or residence discard from a full queue
     - the arrival sees the count before the release and is dropped on the enqueue drop lane. The
       queue then holds 7.
     - ``test=collisions``
   * - an arrival in the same cycle as the release or residence discard of a queue's only entry
     - the arrival is accepted and the queue joins the pending list with it as the new head.
     - ``test=collisions``
   * - a new head and a discard successor pushed onto the pending list in one cycle
     - both are pushed, the discard's queue first.
     - ``test=collisions``
   * - an enqueue drop and a residence discard in one cycle
     - both drop lanes are valid, ``evt_discard`` is 2 and DISCARD grows by 2.
     - ``test=drops``
   * - a grant and a credit pulse of one class in one cycle
     - the counter is unchanged.
     - ``test=collisions``
   * - a credit returned to a full counter (15)
     - the pulse is lost. Counters start at 8, so this needs pulses for credits that were never
       used.
     - ``test=collisions``
   * - an epoch change and a write of ``BET`` or ``GET`` in one cycle
     - the written value's "this epoch" bit is set after the shift, so it counts as new.
     - ``test=epoch``
   * - an AXI write and read of one register
     - transactions do not overlap and run in order of acceptance. When AW and W are both valid in
       the cycle of the pick, the write goes first and the read returns the written value. Otherwise
       the read goes first, even when W becomes valid while ``s_axi_arready`` is high, and returns
       the old value.
     - ``test=registers``
   * - a counter read during an increment
     - LO returns the value before that cycle's increment, and the high-word snapshot comes from
       the same value, so LO and then HI give one consistent 64-bit count.
     - ``test=registers``
   * - a HI read with no LO read before it
     - returns the last snapshot of that counter, 0 after ``core_rst_n``.
     - ``test=registers``
   * - a CTRL write and arrivals of that port
     - a descriptor put on the pins after the write's response sees the new enable, and order is
       free for earlier ones.
     - ``test=registers``
   * - an access in flight when ``core_rst_n`` asserts
     - it ends with SLVERR, unless its response comes before the sixth cycle after ``core_rst_n``
       falls, when it can still be OKAY. Either way CTRL, counters and table registers are then
       cleared by the reset. A table write that was in flight may or may not have reached the
       table, so software writes the entry again.
     - ``test=resets``
   * - an access in flight when ``axi_rst_n`` asserts
     - no response is given. An access that the core side had already started completes there (a
       write takes effect) and its answer is dropped. It ends before the minimum reset length, so
       no later access can meet it.
     - ``test=resets``
