Dryden-ATS integration notes
============================

The switch has four of these blocks, one for each group of four 800GbE egress ports. Each block sits
between the egress buffer manager and transmission selection, and software reaches it over
AXI4-Lite. These notes list what the chip must provide so that the block works as its specification
and interface specification say.

Clocks
------

``core_clk`` runs at 1.19 GHz (840 ps), or at 1.25 GHz (800 ps) in the faster speed grade, which
the same layouts meet (Hand-off). ``axi_clk`` is ``core_clk`` divided by two (1680 ps, or 1600 ps), and
each of its rising edges must fall on a rising edge of ``core_clk`` at the block's pins. The block
times the two as synchronous clocks with zero latency at its pins, so any skew between the two clock
pins adds to the paths between the domains and must be covered by the chip's flat timing. The block
has no asynchronous clock crossing. In scan shift both clocks run at 10 ns.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Shared with
     - Minimum low time
   * - ``core_rst_n``
     - the buffer manager and transmission selection of the same ports
     - 16 ``core_clk`` cycles
   * - ``axi_rst_n``
     - the AXI4-Lite master and interconnect
     - 8 ``axi_clk`` cycles

Both resets may assert asynchronously and in any order, and they may overlap in any way. At power-up
both are held low for at least their minimum time while both clocks run. The buffer manager and
transmission selection must be in reset whenever ``core_rst_n`` is low, and after it rises they
wait 16 ``core_clk`` cycles before their first transfer to the block. Software waits as long before
its first access after ``core_rst_n`` rises, because an access in the first 8 cycles may end with
SLVERR. ``axi_rst_n`` alone leaves traffic, CTRL, counters and tables untouched.

Credits
-------

Both links start from stated counts, and a pulse returns only a credit that was used.

.. list-table::
   :header-rows: 1

   * - Link
     - Counter
     - Start after ``core_rst_n``
     - Returned by
   * - arrival lane ``P``
     - in the buffer manager, one per lane
     - 16
     - ``arrP_credit``, one pulse for each descriptor that leaves the block's input FIFO
   * - release lane ``P``
     - in the slice, one per class
     - 8
     - ``relP_credit[c]``, one pulse from transmission selection for each descriptor of class
       ``c`` that it has passed on

Transmission selection must therefore hold 8 descriptors of each class of each port. A lane runs at
one descriptor a cycle when the buffer manager puts a descriptor on the pins within 4 cycles of a
credit pulse on them. In the base revision one class alone gets one release a cycle when
transmission selection returns its pulse within 1 cycle of the release on the pins. After ECO 1 a
class has at most 6 releases outstanding, so with the pulse L cycles after the release on the pins
one class alone gets 6 / (7 + L) of the cycles, 75% at L = 1. Other classes fill the cycles that
one class leaves.
A pulse that would take a counter past 15 is lost.

Drop lanes
----------

Each port has two drop lanes, ``dropP`` for descriptors refused at enqueue and ``dropP_residence``
for heads that exceeded their maximum residence time. The buffer manager must take both in every
cycle, since neither has a credit or a ready, and free each buffer it receives on them.

AXI4-Lite
---------

The slave has 16-bit addresses and 32-bit data and serves one transaction at a time. It has no
``AWPROT`` or ``ARPROT`` pins, so the interconnect leaves them unconnected. It honours
``s_axi_wstrb`` byte by byte. It takes a write only when address and data are valid together.

Time of day
-----------

The block stamps each descriptor with the value on ``tod`` in the cycle in which the descriptor
stands on ``arrP_desc``, and it passes ``tod`` through as many registers as the descriptors. The
chip must keep these rules:

* ``tod`` counts in units of 1/16 ns and is monotonic. It never steps back, because a frame stamped
  before a step back and evaluated after it reads as 34 s old and can be dropped.
* ``tod`` advances by less than 2^44 units (18.3 minutes) in any cycle, so that every stored time
  that the block still uses is less than 2^47 units old, as the specification derives in its
  section Age bits and eligibility.
* ``tod`` reaches the block with the same pipeline depth as the descriptors, counted from the buffer
  manager. Registers on ``tod`` alone make every stamp older by their count, and registers on the
  arrival lanes alone make it newer. The delay must be the same in every cycle.

Flow-table programming
----------------------

Software writes a flow's word with TABLE_INDEX, TABLE_DATA_LO, TABLE_DATA_HI and then
TABLE_COMMAND = 1, and the write response comes once the table holds the word.

* The reciprocal rate is a 4-bit exponent ``e`` and a 28-bit mantissa ``M``. For R bit/s,
  ``M = ceil(2^(34 - e) * 10^9 / R)`` with the smallest ``e`` that keeps ``M`` below 2^28, rounded
  up so that no flow is served faster than its rate. It is computed in integer arithmetic, since
  floating point can round it down. At 800 Gb/s the upper word is 0x0147_AE15. Rates from
  1,953,126 b/s to 800 Gb/s fit, and slower rates must not be programmed.
* The burst is in bytes and should be at least the flow's largest frame. A smaller burst holds the
  flow below its rate.
* The maximum residence time is in units of 64 ns, at most 65,535 (4.19 ms). It must allow for the
  burst's rounding, because a frame at the end of a conforming burst can wait up to 0.78% of
  burst / rate, as the specification derives in its section Duration formats and their accuracy.
* The tables are not cleared by reset and hold random words after power-up, so every flow of a port
  is written before the port is enabled in CTRL.
* A table write that was in flight when ``core_rst_n`` asserted is written again.
* Every flow belongs to one queue. The buffer manager gives all descriptors of a flow the same
  ingress port and class, or that flow can exceed its rate.
* The buffer manager sends only classes below ``CLASSES``, which is 8 in this block.

A descriptor put on the pins after a write's response uses the new word, and frames already in the
block keep the durations that they were looked up with.

Physical
--------

The block is about 684 by 225 um with the long edge south. Arrival, release, credit, drop and
time-of-day pins are on the south edge, west to east release lanes 0 and 1, the buffer manager's
group in port order, then release lanes 2 and 3. AXI4-Lite, clocks, resets and scan are on the
north edge. The block uses every layer up to M9, with M8 and M9 for its power mesh, which the chip
feeds from the bump array above it. The block keeps its static drop within 2% per rail measured from
the bumps.

Spare cells
-----------

From release 1.3 every level holds spare cells, so that a late change can be made in metal alone
after the front-end layers of the base revision are made. They are in the handed GDS, abstracts,
netlists and parasitics of both revisions like any other cell, and they take no part in the
function. Each spare is named ``spare_GROUP_INDEX_TYPE`` (for example
``spare_r4_2_17_AO21x2``), and its tie cells ``spare_GROUP_tieK``. A group of the spread is named
after its 24 um tile (``spread3_5`` is the fourth tile from the west, sixth from the south), and
the slice's groups for the planned changes are ``class0`` to ``class7``, ``r4_0`` to ``r4_3``,
``discard`` and ``boundary``.

A gate's inputs are tied low by a ``TIELOx1`` of its group and its output is open. A spare flop
(``SDFHx1``) has D tied low, its clock on a free-running leaf of ``core_clk`` (10 of the top's spare
flops, by the AXI slave, are on ``axi_clk``), its scan enable on ``scan_en`` and its place in a scan chain, so the scan
patterns of the chip's test must shift through it. A later change claims a spare by taking its
inputs off the tie net and wiring it in metal, and it claims a flop without touching its clock,
enable or chain. ``flow/common/eco.tcl`` does that for the project's change scripts, and the
specification's section on spare cells gives the rules. The changed revision's netlist names a
claimed spare by its spare name.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spares
     - Ties
     - Spare flops
   * - ``ats_slice`` (each of four)
     - 45
     - 1,005
     - 303
     - 66
   * - ``ats_arrival``
     - 14
     - 322
     - 98
     - 28
   * - ``ats_top``
     - 32
     - 736
     - 224
     - 64

Power bumps
-----------

The chip feeds ``VDD`` and ``VSS`` through a flip-chip bump array placed directly over the block. The
block draws about 0.86 W at the typical corner in the sustained workload (four slices of 197 mW, the
arrival partition's 67 mW and 8 mW in the top's own logic), which is 1.23 A on each rail at 0.7 V.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bump pitch
     - 43.2 um in both directions
   * - pad
     - round, 25 um across, 18 um between neighbouring pads
   * - array
     - 5 rows of 15, first bump at (31.536, 26.19) um from the block's lower left corner
   * - rails
     - ``VDD`` where row plus column is even, ``VSS`` on the others (38 and 37 bumps)
   * - current
     - about 33 mA per bump

A die of 668 by 225 um is too small for the usual 130 to 150 um pitch of C4 or copper-pillar bumps,
which would leave it a single row of five bumps for both rails, about half an ampere each. We use a
micro-bump pitch instead, as on a silicon interposer, and take 43.2 um because it is exactly eight
pitches of the M8 and M9 mesh, so every bump sits over the same pattern of straps. The
checkerboard gives each ``VDD`` bump four ``VSS`` neighbours, which keeps the loop inductance low and
spreads each rail's current evenly over the block.

The M8 and M9 straps are 1.6 um wide and run in pairs every 5.4 um. On both layers the first ``VSS``
strap is centred 5.16 um and the first ``VDD`` strap 7.76 um from the block's lower left corner. A
pad covers four or five straps of each layer, and its vias land only on the straps of its own rail.
For example, the first ``VDD`` bump at (31.54, 26.19) um lands on the ``VDD`` M9 straps at x =
23.96, 29.36, 34.76 and 40.16 um where they cross the ``VDD`` M8 straps beneath it. The sign-off
configuration feeds each rail at exactly these crossings, as ``scripts/bump_sources.py`` lists them
from the top's floorplan. With this array the top level's own static drop, from the bumps to the
partitions' pins and the top's cells, must stay within 1.5% of the supply.

Hand-off
--------

The block comes in two speed grades, 1.19 GHz (``core_clk`` at 840 ps) and 1.25 GHz (800 ps). Both
grades are the same layout, which is built once with its constraints at 800 ps and signed off at
each grade. Each revision is handed over as one folder per grade, which ``make handoff
REVISION=base GRADE=1190`` (or ``GRADE=1250``) builds in ``build/handoff/REVISION_GRADE`` once
every level is built. The eco revision is handed over at 1190 alone (``make handoff REVISION=eco``),
because this release signs it off at 1.19 GHz only. The folders of one revision hold the same GDS,
abstracts, models, netlists and parasitics, and differ only in their constraints.

``make release-1190`` signs both revisions off at 1.19 GHz and builds their 1190 folders, and
``make release-1250`` signs the base revision off at 1.25 GHz and builds its 1250 folder. The two can
run in sessions of their own on the same commit, and ``make release`` runs both. Release 1.0
(commit a0d0d66) was handed over by ``make release`` before the second grade existed, with one
folder per revision. The base revision is the frozen netlist. The eco revision carries both ECOs in the slice, which it takes from the ECO's own build
folder (``build/ats_slice_eco2``), and the top and the arrival partition keep their base netlists and
layouts. ``manifest.txt`` lists every file of the folder with its size in bytes and its SHA-256.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
     - How it is made
   * - ``gds``
     - one GDS per level
     - The final DEF is streamed with the kit's cell GDS. The top's GDS also holds both partitions,
       so it is the whole block. In the eco revision the top is merged again with the changed
       slice. Given the base slice, that merge gave the base top's GDS again, except for the dates
       in its records.
   * - ``lef``
     - one abstract per level
     - The routed database is written as an abstract with every layer that the level uses blocked
       over its outline. ``VDD`` and ``VSS`` are the top's M9 straps and the partitions' M6 straps.
   * - ``lib``
     - one timing model per level and corner
     - The routed level is read with its extracted wires and propagated clocks, one corner a
       session, with the functional constraints less ``set_driving_cell``, since the driver of the
       clock pin would otherwise count into every arc. The top's model reads the partitions' models
       of the same revision.
   * - ``netlist``
     - Verilog per level
     - written with the final database, after fill and with the scan chains stitched
   * - ``spef``
     - parasitics per level and corner
     - the extraction of the final database
   * - ``sdc``
     - constraints per level, mode and corner
     - the project's constraints at the folder's grade, with the port reference resolved and the
       grade's periods and budgets written as numbers
   * - ``eco``, ``flow``
     - ECO change scripts and RTL patches (eco revision only)
     - copied from the repository with the flow's procedures that apply them to the routed
       database

A slice is placed four times as one cell, so its GDS, abstract and models serve all four.

Corners and derates
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Supply and temperature
     - Checked for
   * - slow
     - SS
     - 0.63 V, 100 C
     - setup and hold
   * - typical
     - TT
     - 0.70 V, 25 C
     - power and clock-pin slew
   * - fast
     - FF
     - 0.77 V, 0 C
     - setup and hold

Every SDC derates cells and wires by 5% early and late. The SRAMs (``fakeram_256x64`` and
``fakeregfile_128x64``) have a typical view only, which every corner reads, and their cells get a
10% derate instead. The extraction has one set of RC rules for ASAP7, so the RC model is the same at
every corner. Each corner's SPEF is therefore the same file, handed as it is, and the manifest shows
equal checksums. A chip flow that wants minimum and maximum RC has to extract again.

Constraints
~~~~~~~~~~~

Our own functional SDC files take the speed grade from the environment variable ``ATS_GRADE``
(1190 or 1250) and work out the periods and every port budget as a fixed share of the period. The
handed files of a grade have these figures written in, so a timer reads them without any file of
ours. The shift mode's files are the same at both grades.

.. list-table::
   :header-rows: 1

   * - Ports
     - Share
     - Grade 1190
     - Grade 1250
   * - ``core_clk`` period
     -
     - 840 ps
     - 800 ps
   * - ``axi_clk`` period
     -
     - 1680 ps
     - 1600 ps
   * - arrival lanes, credit returns, drop lanes
     - 40% of ``core_clk``
     - 336 ps
     - 320 ps
   * - release lanes and release credits
     - 45% of ``core_clk``
     - 378 ps
     - 360 ps
   * - time of day
     - 55% of ``core_clk``
     - 462 ps
     - 440 ps
   * - AXI4-Lite
     - 50% of ``axi_clk``
     - 840 ps
     - 800 ps
   * - scan ports in the functional mode
     - 50% of ``core_clk``
     - 420 ps
     - 400 ps

Each port budget counts from the clock arrival at one register, the one whose
latency lies nearest the mean over the level's registers, which a procedure of the sign-off command
picks in the timing session. The handed files name that register with ``-reference_pin``, so a timer
needs nothing else to read them. The nearest register changes with the corner, so each mode has one
file per corner, and the files of a mode differ only in the reference pins and in a comment that
gives the mean latency. The references were picked on the handed netlist and parasitics. With ideal
clocks, as before the chip's clock tree is built, a reference adds no latency and the budgets count
from the clock edge at the pin.

At the top the mean latency from the clock pins to the top's own registers is as follows. The
partitions' registers are clocked at the same time, because the trunk delays the top's registers to
match them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - 531.6 ps
     - 397.5 ps
     - 319.7 ps
   * - ``axi_clk``
     - 533.7 ps
     - 401.9 ps
     - 327.2 ps

``make handoff-timing REVISION=base GRADE=1250`` (or another revision and grade) times every level
with the handed SDC of that folder and with our own read at the folder's grade, in the functional
mode, for setup at the slow corner and hold at the fast one, on the handed netlist and parasitics.
The handed files are read with no grade set. The ``core_clk`` period and every endpoint of a path
from an input or to an output must have the same figures under both, to the last digit of the
report. The figures below are from the ``make release`` run of release 1.0 (commit a0d0d66,
*Sign-off runs*), which had the 1.19 GHz grade alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Setup, slow
     - Hold, fast
     - Port-path endpoints compared
   * - ``ats_top``
     - base and eco
     - +25.888 ps
     - +12.070 ps
     - 1,003 and 1,001
   * - ``ats_slice``
     - base
     - +5.008 ps
     - +7.038 ps
     - 350 and 350
   * - ``ats_slice``
     - eco
     - +3.970 ps
     - +7.703 ps
     - 351 and 351 (``ctrl[7]`` is read)
   * - ``ats_arrival``
     - base and eco
     - +7.971 ps
     - +9.167 ps
     - 992 and 992

These figures come from the handed SPEF and cover port paths only. The sign-off command extracts
the layout again and times every path; its worst setup slack at the top is +25.1 ps in both
revisions. The corner of the file matters. Timed with the slow corner's file at the fast corner, every port path of the top moved by
about 1.7 ps of hold slack (57.777 ps became 59.450 ps at one arrival lane bit).

Clock, reset and supply entry points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``axi_clk`` enter on the north edge. Each drives the top's own tree from its pin,
and each partition has a single ``core_clk`` pin that the top's trunk drives, as the specification's
section Core clock trunk describes. ``core_rst_n`` and ``axi_rst_n`` also enter on the north edge
and go straight to a two-flop synchronizer on their own clock. The SDC bounds each by one period of
that clock with ``set_max_delay -ignore_clock_latency`` and no hold check, so the chip must bring
the reset edge to the pin within that time. The partitions take ``core_rst_n`` from the top's
registered fan-out and time it like any other port. Supply pins and bumps are described under Power
bumps above.

Figures for each revision
~~~~~~~~~~~~~~~~~~~~~~~~~

The successor release latency is measured by the testbench's ``test=successor`` run. From release
1.3 each ECO is made in metal alone, so it adds, removes, resizes and moves no instance. Its
instance count is the spares that it claims plus the existing cells whose connections it changes
in a slice, which the change flow holds to the specification's limit of 700.

.. list-table::
   :header-rows: 1

   * - Revision
     - Successor release latency
     - ECO 1 instances
     - ECO 2 instances
   * - base
     - 6 cycles
     - no ECO
     - no ECO
   * - eco
     - 6 cycles
     - 8 spares claimed, 8 cells rewired
     - 16 spares claimed, 31 cells rewired

What rests on estimates
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM views are abstracts. Every path into or out of an SRAM is timed at the slow and fast
corners from the typical view with its 10% derate, so the partitions' internal slack is an estimate.
The partitions' Liberty models are not affected at their pins, because every partition port has a
register at the boundary and no boundary arc passes through an SRAM. The SRAM cells in the GDS are
empty, since the kit has no layout for them, and their power counts the specification's fixed figure
per macro. The sign-off drc check of both revisions, under the release bars too, ran the kit's
deck on a sample of each die's windows (54 of 266 in the slice, 36 of 171 in the arrival partition
and 309 of 1,541 at the top). Further draws after the release, all clean, brought that to 146,
75 and 626 windows (*Sign-off runs*), and the other windows were not run against the deck. There only the router's own check covers the
routing layers.
