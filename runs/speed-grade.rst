Speed grade 1.25 GHz
====================

The 1.25 GHz grade runs ``core_clk`` at 800 ps and ``axi_clk`` at 1600 ps. The functional
constraints take the grade from ``constraints/grade.tcl``, and every port budget keeps its share of
the period: 560 ps outside each partition port, and at the top 320 ps for the arrival lanes, credit
returns and drop lanes, 440 ps for the time of day, 360 ps for the release lanes and credits, 800 ps
for AXI4-Lite and 400 ps for scan. This record starts from release 1.1's layouts, which
were closed at 840 ps.

Release 1.1's layouts at 800 ps
-------------------------------

We timed release 1.1's final databases (the build of ``make release`` on a clean clone of commit
144c528) with the constraints of the 1.25 GHz grade, at commit f969f48 of branch
``grade-baseline``, which is 144c528 with the grade's constraints and configurations added. No
layout was built again. Each level ran
``signoff run signoff/LEVEL_1250.toml --only timing --out DIR`` on its own, the slice from 16:21 to
16:38, the arrival partition from 16:38 to 16:45 and the top from 16:45 to 16:48. The flat timing
ran as ``make flat-timing ATS_GRADE=1250 LAYOUT_GRADE=1250 THREADS=4`` from 16:34 to 16:35, and its
path reports confirm the period (``800.0  800.0   clock core_clk (rise edge)``). It reads each
level's parasitics from the layout flow, not sign-off's own extraction.

The classes are those of the worst-paths record (register to register, input to register, register
to output, macro, clock gating), taken from each endpoint and its worst startpoint in the sign-off
endpoint tables. At the top a partition pin counts as a macro pin, while in the flat design only the
SRAMs do. The flat classes come from a listing of every endpoint in a session of the flat timing
script, which gave the same totals as ``make flat-timing``. Paths through the SRAMs rest on
typical-only views and are estimates. Path make-up was read in a timing session of our own on each
run's database and parasitics, which gave the run's own worst slack.

Only the functional mode at SS fails. Against release 1.1's whole runs at 840 ps, every register
path on ``core_clk`` lost exactly 40 ps and every one on ``axi_clk`` 80 ps. Partition ports lost
12 ps, and the top's ports 18 ps (time of day), 20 ps (scan), 22 ps (release), 24 ps (arrival,
credit returns and drops) or 40 ps (AXI4-Lite). Hold moved by 0.0 ps at every endpoint, since no
hold budget depends on the period.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS, 840 ps
     - Setup SS, 800 ps
     - Failing endpoints
     - TNS (ps)
     - Hold FF, 840 and 800 ps
   * - ``ats_slice``
     - +8.5
     - -25.3
     - 113
     - -820.8
     - +4.8
   * - ``ats_arrival``
     - +25.5
     - -13.8
     - 17
     - -81.0
     - +7.9
   * - ``ats_top``
     - +12.0
     - -8.1
     - 20
     - -47.1
     - +3.4
   * - flat
     - +6.5
     - -33.5
     - 755
     - -7,804.2
     - +5.3

The top's run also fails its minimum-period check on the partitions. The slice's Liberty view
gives a minimum period of 833.5 ps and the arrival partition's 818.4 ps, which is 840 ps less each
partition's worst setup slack in the layout flow (+6.5 and +21.6 ps). At 800 ps they miss by
33.5 ps (four instances) and 18.4 ps.

Figures by class
~~~~~~~~~~~~~~~~

Setup is at SS and hold at FF, both in functional mode. Worst and tenth-worst endpoint slack and
total negative slack are in ps.

.. list-table:: Regulator slice
   :header-rows: 1

   * - Class
     - Check
     - Worst
     - 10th
     - TNS
     - Failing
   * - register to register
     - setup
     - -25.3
     - -17.7
     - -697.6
     - 83
   * - input to register
     - setup
     - -3.5
     - -0.2
     - -18.4
     - 13
   * - register to output
     - setup
     - +28.7
     - +47.8
     - 0
     - 0
   * - macro
     - setup
     - -18.0
     - -4.3
     - -104.8
     - 17
   * - clock gating
     - setup
     - +98.3
     - +118.5
     - 0
     - 0
   * - register to register
     - hold
     - +4.8
     - +7.9
     - 0
     - 0
   * - input to register
     - hold
     - +5.6
     - +6.4
     - 0
     - 0
   * - register to output
     - hold
     - +37.6
     - +38.4
     - 0
     - 0
   * - macro
     - hold
     - +9.8
     - +20.1
     - 0
     - 0
   * - clock gating
     - hold
     - +97.6
     - +106.7
     - 0
     - 0

.. list-table:: Arrival partition
   :header-rows: 1

   * - Class
     - Check
     - Worst
     - 10th
     - TNS
     - Failing
   * - register to register
     - setup
     - -13.8
     - -4.3
     - -81.0
     - 17
   * - input to register
     - setup
     - +13.5
     - +17.2
     - 0
     - 0
   * - register to output
     - setup
     - +50.1
     - +66.1
     - 0
     - 0
   * - macro
     - setup
     - +63.8
     - +85.4
     - 0
     - 0
   * - clock gating
     - setup
     - +13.8
     - +180.1
     - 0
     - 0
   * - register to register
     - hold
     - +7.9
     - +10.8
     - 0
     - 0
   * - input to register
     - hold
     - +11.3
     - +12.1
     - 0
     - 0
   * - register to output
     - hold
     - +42.8
     - +45.6
     - 0
     - 0
   * - macro
     - hold
     - +19.0
     - +23.1
     - 0
     - 0
   * - clock gating
     - hold
     - +22.4
     - +103.6
     - 0
     - 0

.. list-table:: Top
   :header-rows: 1

   * - Class
     - Check
     - Worst
     - 10th
     - TNS
     - Failing
   * - register to register
     - setup
     - -1.7
     - +17.9
     - -2.2
     - 2
   * - input to register
     - setup
     - -8.1
     - -2.2
     - -44.8
     - 18
   * - register to output
     - setup
     - +137.1
     - +177.9
     - 0
     - 0
   * - macro
     - setup
     - +40.9
     - +75.9
     - 0
     - 0
   * - clock gating
     - setup
     - +77.1
     - +149.5
     - 0
     - 0
   * - register to register
     - hold
     - +12.6
     - +15.3
     - 0
     - 0
   * - input to register
     - hold
     - +3.4
     - +18.2
     - 0
     - 0
   * - register to output
     - hold
     - +50.9
     - +52.7
     - 0
     - 0
   * - macro
     - hold
     - +19.4
     - +36.2
     - 0
     - 0
   * - clock gating
     - hold
     - +72.6
     - +142.6
     - 0
     - 0

.. list-table:: Flat top
   :header-rows: 1

   * - Class
     - Check
     - Worst
     - 10th
     - TNS
     - Failing
   * - register to register
     - setup
     - -33.5
     - -30.2
     - -7,635.7
     - 717
   * - input to register
     - setup
     - -6.4
     - -2.8
     - -55.4
     - 18
   * - register to output
     - setup
     - +68.3
     - +87.6
     - 0
     - 0
   * - macro
     - setup
     - -12.0
     - -5.6
     - -113.1
     - 20
   * - clock gating
     - setup
     - +68.7
     - +80.2
     - 0
     - 0
   * - register to register
     - hold
     - +5.3
     - +6.3
     - 0
     - 0
   * - input to register
     - hold
     - +11.0
     - +17.5
     - 0
     - 0
   * - register to output
     - hold
     - +17.7
     - +19.7
     - 0
     - 0
   * - macro
     - hold
     - +9.0
     - +15.2
     - 0
     - 0
   * - clock gating
     - hold
     - +63.2
     - +92.0
     - 0
     - 0

Nothing fails in the other mode and corner pairs. The worst figures there are below (ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS shift
     - Setup FF func
     - Setup FF shift
     - Hold SS func and shift
     - Hold FF shift
   * - ``ats_slice``
     - +7,756.5
     - +73.7
     - +7,833.7
     - +20.2
     - +4.8
   * - ``ats_arrival``
     - +7,773.5
     - +103.0
     - +7,863.0
     - +29.5
     - +7.9
   * - ``ats_top``
     - +7,468.9
     - +168.9
     - +7,735.7
     - +32.9
     - +3.4
   * - flat
     - +7,457.4
     - +144.7
     - +7,732.2
     - +23.4
     - +5.3

Causes of the failing classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Slice, register to register (83 endpoints).** The worst is the F stage's eligibility compare,
from a time copy to a queue's eligible flag (18 endpoints). It is logic depth. The copy's register
takes 110 ps from its clock into an inverter with 39 loads, and ten compare gates follow, two of
them driving 11.5 fF and 25.9 fF of wire. The capture register's clock arrives 35 ps before the
launch's, of which 9.9 ps come back as common path::

    302.9 ^ now_class[5][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    413.3 ^ now_class[5][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    448.5 v _066379_/Y (INVx5_ASAP7_75t_SL)                fanout 39
    920.9 v _079662_/Y (OA211x2_ASAP7_75t_SL)              25.9 fF, slew 120.6
   1047.3 ^ u_heads.eligible[95]$_SDFF_PP0_/D
   1067.6 ^ u_heads.eligible[95]$_SDFF_PP0_/CLK             9.9 reconvergence
    -25.3   slack (VIOLATED)

The rest are the recompute engine. R3 to R4 (30 endpoints, worst ``r3_lrd[0]`` to
``r4_arrival_candidate[61]``, -20.5 ps) is the 48-bit sum ``BET + LRD``, 21 gates through full
adders and majority cells, 659 ps after the launch register's 68 ps. R4 to R5 (5 endpoints,
``r4_group_candidate[13]`` to ``r5_bucket[57]``, -18.6 ps) is 19 gates whose last inverter drives
10.5 fF at a 114 ps slew, which raises the setup time to 51.3 ps. The write of ``GET`` from R4 into
the head time registers (27 endpoints, -19.5 ps) carries five hold buffers at the register's pin,
170 ps of the path. At FF they add 73.0 ps and the pin keeps +86.4 ps of hold::

    310.9 ^ u_recompute.r4_group[1]$_DFF_P_/CLK
    918.2 v rebuffer4050/Y (INVx3_ASAP7_75t_SL)            fanout 21
    969.1 v hold19154/Y (BUFx2_ASAP7_75t_R)
   1087.8 v hold19158/Y (BUFx2_ASAP7_75t_R)
   1087.9 v u_heads.g_head[11].time_register[14]$_DFF_P_/D
    -19.5   slack (VIOLATED)

The pending list's count (2 endpoints, -19.4 ps) is 22 gates from a queue count through a carry
chain, and one ``r3_etf`` bit (-0.1 ps) loses 155 ps on a buffer behind a 64-load net.

**Slice, macro (17 endpoints, estimates).** Twelve are the flow-state read into
``r4_scheduler`` and five the queue read into ``r3_arrival``. The register file takes 240 ps from
its clock to data, and its clock comes from its own buffer 41 ps after the capture register's
(9.9 ps come back as common path). Thirteen gates follow, the last driving 11.0 fF::

    288.6 ^ u_recompute.g_state[0].u_state.u_macro/rclk (fakeregfile_128x64)
    528.4 v u_recompute.g_state[0].u_state.u_macro/rdata_out[25] (fakeregfile_128x64)
   1004.2 ^ _088251_/Y (AO32x1_ASAP7_75t_SL)               11.0 fF, slew 122.9
   1012.8 ^ u_recompute.r4_scheduler[49]$_DFF_P_/D
   1047.4 ^ u_recompute.r4_scheduler[49]$_DFF_P_/CLK
    -18.0   slack (VIOLATED)

The worst queue read, ``g_bank[4].u_low`` into ``r3_arrival[46]`` (-5.6 ps), has the same 240 ps
read, 14 gates and a macro clock 27 ps after the capture register's.

**Slice, input to register (13 endpoints).** Twelve lane entry bits and one release credit. The
560 ps budget leaves 240 ps, and three hold buffers for the zero minimum delay take 130 ps of it.
At FF they add 59.1 ps and the pin keeps +35.3 ps of hold. The capture register's clock is also
41.5 ps ahead of the reference register's::

    305.4 ^ u_heads.g_head[77].desc_register[38]$_DFF_P_/CLK  reference
    865.4 v input external delay
    895.2 v input7269/Y (BUFx3_ASAP7_75t_SL)
   1024.9 v in_entry[37]$_DFF_P_/D                         after hold11439, hold11440, hold23176
   1063.9 ^ in_entry[37]$_DFF_P_/CLK
     -3.5   slack (VIOLATED)

**Arrival partition, register to register (17 endpoints).** All are A3 to A4 products
(``a4_etf_low``, ``a4_lrd_high``, ``a4_lrd_low``, ``a4_etf_high``). They are logic depth, 20 gates
through the partial products and their adders, one of them an OR gate with 28 loads, and the A4
register's clock comes 28.6 ps before the A3 register's (16.8 ps back as common path)::

    250.2 ^ g_lane[2].u_lane.a3_word[19]$_DFF_P_/CLK
    425.9 ^ _37466_/Y (OR2x2_ASAP7_75t_SL)                 fanout 28, slew 98.4
    997.2 ^ g_lane[2].u_lane.a4_etf_low[27]$_DFF_P_/D
   1021.6 ^ g_lane[2].u_lane.a4_etf_low[27]$_DFF_P_/CLK
    -13.8   slack (VIOLATED)

**Top, input to register (18 endpoints).** Seventeen time-of-day bits and ``scan_in[14]``. Both are
the port budget with hold padding. At SS the reference register is a pass counter register in the
north band at 521.6 ps, while ``tod_edge`` is clocked at 461.3 ps and ``acknowledge_error`` at
455.1 ps, so the budgets start 60 to 66 ps late for them. The pins also carry hold buffers for
the zero minimum delay, eight on ``tod[31]`` (235 ps) and seven on ``scan_in[14]`` (277 ps). At FF
these add 95.5 and 113.6 ps and leave +48.3 and +76.2 ps of hold::

    521.6 ^ u_register_bank.g_counter[3].u_pass.high[15]$_DFF_P_/CLK  reference
    961.6 v input external delay
   1015.6 v hold4259/Y (BUFx2_ASAP7_75t_R)
   1219.6 v tod_edge[31]$_DFF_P_/D                         after hold4266
   1261.3 ^ tod_edge[31]$_DFF_P_/CLK
     -4.8   slack (VIOLATED)

**Top, register to register (2 endpoints).** Discard counter 0 and pass counter 2 snapshot the
high word's carry through 17 or 18 gates, most of them OR3 and OR4 (703 ps from the clock). The
snapshot register's clock comes through its gate 76 ps before the counter's, and 40 ps of that come
back as common path (``high[0]`` to ``high_snapshot[31]``, -1.7 ps).

Four of these populations carry more hold padding than sign-off's own hold check asks for. Going
by the buffers' delays at FF, the head time registers would keep about +13 ps of hold with none of
their five buffers, and the lane entry, time-of-day and scan inputs could each lose part of theirs,
where every buffer costs 29 to 59 ps of setup at SS. The layout flow placed them with its own
port references and margins, and we did not trace which stage placed each one.

**Flat.** The same populations fail in every slice instance and in the arrival partition, with
the top's inputs. The flat run is worse than the levels because the layout flow's parasitics are
slower on these paths than sign-off's extraction. The worst compare (``u_slice3``) takes 754.8 ps
from clock to data against 744.4 ps in the slice's own run.

What earlier records said, at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The slice's worst is not the queue read into ``r3_arrival`` any more. The description of that
  path (a 240 ps read, about a dozen gates, a macro clock 42 ps after the capture register's) now
  fits the flow-state read into ``r4_scheduler`` (-18.0 ps). The worst ``r3_arrival`` path starts
  at ``g_bank[4].u_low``, not ``g_bank[3].u_high``, and misses by 5.6 ps with a 27 ps macro lead.
* ``lane_valid`` into ``in_valid`` keeps +14.4 ps. The port budget limits the lane entry bits
  instead (-3.5 ps), with the hold buffers described above.
* The eligibility compare, R3 to R4 and R4 to R5 stood at +14.7, +19.5 and +21.4 ps in release
  1.1 at 840 ps, and now miss by 25.3, 20.5 and 18.6 ps. The ``GET`` write into the head time
  registers (-19.5 ps) and the pending count (-19.4 ps) join them.
* The arrival partition's A3 to A4 products are its only failing paths (-13.8 ps).
* The top's paths near +12 ps (``scan_in[14]`` at +12.0 ps) now miss by 8.1 ps, with 17 time-of-day
  bits and two counter snapshots.

Hold on ``rel1_credit[6]``
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's sign-off endpoint table gives ``rel1_credit[6]`` into ``rel_credit[14]`` +27.7 ps of
hold at FF, in both modes. Its +13.0 ps was the top's worst hold, on a counter's scan path. We timed
release 1.0's top DEF (the same file by hash as its sign-off input) again at FF with fresh
extraction, and the path gave +27.7 ps again. The top's netlist is the same in both releases. Its
layout and the partitions' Liberty views are not, but the path touches no partition pin.

.. list-table::
   :header-rows: 1

   * - At FF (ps)
     - Release 1.0
     - Release 1.1
   * - Reference register
     - ``g_slice_edge[3].u_drop_residence.out_data[33]``
     - ``u_register_bank.g_counter[3].u_pass.high_snapshot[18]``
   * - Reference clock, early
     - 300.7
     - 272.7
   * - Data path
     - 78.4
     - 63.9
   * - ``rel_credit[14]`` clock, late
     - 339.2
     - 324.4
   * - Library hold time
     - 4.1
     - 0.8
   * - Slack
     - +27.7
     - +3.4

The top's layout changed in its clock trunk and in its hold buffers. Release 1.1's partitions
came out with shorter clock trees (sign-off's mean latency at SS fell from 336.3 to 284.7 ps in the
slice and from 276.0 to 238.6 ps in the arrival partition), and the top's trunk delays every group
to the latest partition, so the top's registers are clocked earlier too. The register nearest
their mean at FF, from which the input delays count, was a south edge register at 321.4 ps in
release 1.0 and is a north-band snapshot register at 291.9 ps in release 1.1. Its early clock is
28.0 ps earlier, while the south tap of ``u_slice1``'s edge registers lost only 14.8 ps. That takes
13.2 ps::

    release 1.0
    300.7 ^ g_slice_edge[3].u_drop_residence.out_data[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    339.2 ^ rel_credit[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    release 1.1
    272.7 ^ u_register_bank.g_counter[3].u_pass.high_snapshot[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    324.4 ^ rel_credit[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The data path is 14.5 ps shorter. Release 1.0 had three hold buffers after the AND gate, and
release 1.1 has none, only a load buffer after the input buffer::

    release 1.0
    312.9 v input2161/Y (BUFx3_ASAP7_75t_SL)
    343.8 v _08982_/Y (AND2x2_ASAP7_75t_R)
    379.1 v rel_credit[14]$_DFF_P_/D                        after hold5268, hold5269, hold8084
    release 1.1
    284.7 v input2201/Y (BUFx3_ASAP7_75t_SL)
    312.8 v load_slew6152/Y (BUFx2_ASAP7_75t_R)
    336.6 v rel_credit[14]$_DFF_P_/D                        after _08982_ (AND2x2_ASAP7_75t_R)

The layout flow's own fast report shows the path at +11.0 ps (capture clock 318.6 ps against
sign-off's 324.4 ps). That is above the 4 ps margin of the repair after routing, which pads only
endpoints below it, so nothing was added. The cause is therefore the top's rebuilt clock trunk
together with that margin, not the partition views themselves. The path keeps +3.4 ps at 800 ps,
since hold does not depend on the period.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

Only the timing checks ran, so this is no sign-off. The partitions' Liberty views are release
1.1's, built at 840 ps. Release 1.0's path was timed with release 1.1's partition views, which this
path does not reach, and it gave release 1.0's figure exactly. Whole runs at 840 ps were not
repeated, and the 840 ps figures above are those of release 1.1's whole runs in the same build.
The TT corner was timed by the runs but is not read here.

Closing at 800 ps
-----------------

Each level was laid out again with its constraints at 800 ps, on the frozen floorplan: same die,
pins and pin order, partition places, channels, macro places and power grid. The RTL did not
change. We judged each try on the routed slice by the layout flow's own slow-corner report and by
the endpoint list of the layout tool, which splits each failing path into clock skew, launch,
logic, buffers and wire, and gives the wire delay that the best layer would have taken.

.. list-table:: Tries on the slice (routed, slow corner, layout flow's report)
   :header-rows: 1

   * - Try
     - What changed, and why
     - Setup WNS (ps)
     - TNS (ps)
     - Kept
   * - 1
     - constraints at 800 ps and nothing else
     - -33.3
     - -3,120
     - yes
   * - 2
     - useful skew of up to 40 ps on the built tree (the R2 and R3 paths lost 40 to 57 ps to skew
       between registers of one tree), wide late nets on global routes, and rounds of routed repair
       that route late long nets again (their wires ran at 1,169 to 2,414 ps/mm against 366 to
       415 ps/mm on the best layer)
     - -31.6
     - -253
     - yes
   * - 3
     - try 2, with the 1,280 read-data nets of the register files kept on M4 to M6 (one register
       file's read data ran 146 um with a detour of 1.7)
     - -29.5
     - -3,740
     - no: the upper layers filled, and the R4 and F paths lost what the read gained
   * - 4
     - try 2, with a repeater every 60 um, and a repair of the clock nets (a clock gate's output
       reached its tree's first buffer at 327 ps of slew, over the 320 ps limit)
     - -45.6
     - -4,044
     - the clock-net repair only: the slew limit needs it
   * - 5
     - try 4's clock-net repair on try 2, and synthesis at the longest search with 60 ps of margin on
       the register-file read into R3, the group-time select and the R4 result into the head-time
       registers, where 250 to 450 ps of logic stood in every try
     - +8.3
     - 0
     - yes

Tries 1 to 4 were each judged on the routed slice and read path by path; their databases were not
kept. Try 5's settings went into commits 7cf6554 (the
synthesis script and the layout tool's options) and 34b2d5e (the flow). One more fault showed in the
sign-off command's electrical check on try 5: setup repair after placement had taken out the buffer
on ``lane_valid``, which the placer's own repair had put there before the flow buffered the ports,
so the flow marked only the new port buffers to keep. Commit f38c642 keeps the buffer next to every
port. With it, the layout flow's reports of every level at 800 ps are:

.. list-table:: Layout flow at 800 ps, commit f38c642 (after routed repair)
   :header-rows: 1

   * - Level
     - Setup WNS, slow
     - Hold WNS, fast
     - Cell area (um2)
   * - ``ats_slice``
     - +8.6 ps
     - +4.2 ps
     - 13,058
   * - ``ats_arrival``
     - +7.2 ps
     - +7.8 ps
     - 6,302
   * - ``ats_top``
     - +19.9 ps
     - +10.0 ps
     - 1,763

The layout flow repeats exactly: the slice built twice from the same inputs and thread counts gave
the same DEF, byte for byte.

Release 1.2's layouts at 800 ps and 840 ps
------------------------------------------

Release 1.2's layouts are built once, at the 1.25 GHz grade, from commit f38c642, and the same
final databases are signed off at both grades. We timed them at that commit with each grade's
configurations, one run at a time on four cores. At 800 ps
``signoff run signoff/LEVEL_1250.toml --only timing --out DIR`` ran on the slice from 17:18 to
17:44, on the arrival partition from 17:44 to 17:50 and on the top from 17:50 to 17:53. At 840 ps
``signoff run signoff/LEVEL.toml --only timing --out DIR`` ran from 17:53 to 18:18, 18:25 and
18:28 in the same order. Flat timing ran as ``make flat-timing ATS_GRADE=1250 LAYOUT_GRADE=1250
THREADS=4`` from 18:28 to 18:29 and with 1190 from 18:29 to 18:30, each into a folder of its own,
and the path reports show the period (``800.0  800.0   clock core_clk (rise edge)`` and ``840.0
840.0`` at 1190). Path make-up was read in timing sessions of our own on each run's database and
parasitics, which gave the run's own slack, and likewise on the runs of release 1.1 in the section
above.

Every level and the flat design meet both grades, at both corners and in both modes. Between the
grades every register path on ``core_clk`` moves by exactly 40 ps and every one on ``axi_clk`` by
80 ps, partition ports by 12 ps and the top's ports by 18 to 40 ps, as on release 1.1's layouts.
Hold does not move at any endpoint. The worst setup endpoint of each level is a port at both
grades.

.. list-table::
   :header-rows: 1

   * - Level
     - Period (ps)
     - Setup SS (ps)
     - Setup TNS (ps)
     - Setup failing
     - Hold FF (ps)
     - Hold TNS (ps)
     - Hold failing
   * - ``ats_slice``
     - 840
     - +16.9
     - 0
     - 0
     - +3.8
     - 0
     - 0
   * - ``ats_slice``
     - 800
     - +4.9
     - 0
     - 0
     - +3.8
     - 0
     - 0
   * - ``ats_arrival``
     - 840
     - +20.4
     - 0
     - 0
     - +6.6
     - 0
     - 0
   * - ``ats_arrival``
     - 800
     - +8.4
     - 0
     - 0
     - +6.6
     - 0
     - 0
   * - ``ats_top``
     - 840
     - +39.1
     - 0
     - 0
     - +5.9
     - 0
     - 0
   * - ``ats_top``
     - 800
     - +21.1
     - 0
     - 0
     - +5.9
     - 0
     - 0
   * - flat
     - 840
     - +39.2
     - 0
     - 0
     - +4.2
     - 0
     - 0
   * - flat
     - 800
     - +13.7
     - 0
     - 0
     - +4.2
     - 0
     - 0

Setup is in functional mode. The top's and the flat design's worst hold is in shift mode, at the
AXI4-Lite input ``s_axi_arvalid``, and in functional mode they keep +9.7 and +7.0 ps. The top's
minimum-period check on the partitions now passes at 800 ps: the arrival partition's Liberty view
gives 786.4 ps and the slice's 779.4 ps.

What moved each class
~~~~~~~~~~~~~~~~~~~~~

Every class that failed on release 1.1's layouts at 800 ps now passes. Between the two sets of
layouts, synthesis and the layout's repair now work to 800 ps, and the slice is synthesized at the
longest search with 60 ps of margin into R3 and the head time registers. The slice's tree is built
with up to 40 ps of useful skew, its setup repair on global routes widens late nets, and its first
routed repair ends with rounds on late long nets. The slice's tree is also deeper than before, and
its mean latency at SS went from 284.7 to 350.7 ps. Port budgets count from that mean, so the
latency itself costs them nothing.

.. list-table::
   :header-rows: 1

   * - Level and class
     - Release 1.1 worst (failing)
     - Release 1.2 worst
     - Worst endpoint in release 1.2 (from)
   * - slice, register to register
     - -25.3 (83)
     - +24.8
     - ``u_recompute.r4_group_candidate[47]`` (``r3_lrd[13]``)
   * - slice, input to register
     - -3.5 (13)
     - +4.9
     - ``credit_pulse[1]`` (``rel_credit[1]``)
   * - slice, macro
     - -18.0 (17)
     - +27.3
     - ``u_recompute.r3_arrival[45]`` (``g_bank[7].u_low`` read)
   * - arrival, register to register
     - -13.8 (17)
     - +21.4
     - ``g_lane[2].u_lane.a4_lrd_low[31]`` (``a3_desc[17]``)
   * - top, input to register
     - -8.1 (18)
     - +21.1
     - ``tod_edge[5]`` (``tod[5]``)
   * - top, register to register
     - -1.7 (2)
     - +47.8
     - ``u_register_bank.data_low[24]`` (``u_axi_slave.request_address[6]``)
   * - flat, register to register
     - -33.5 (717)
     - +13.7
     - ``u_arrival/g_lane[2].u_lane.a4_lrd_low[31]``
   * - flat, input to register
     - -6.4 (18)
     - +21.2
     - ``tod_edge[47]`` (``tod[47]``)
   * - flat, macro
     - -12.0 (20)
     - +31.5
     - ``u_slice2/u_recompute.r3_arrival[45]``

**Slice, eligibility compare (17 endpoints).** The compare from a time copy to an eligible flag
gained 93.2 ps and now keeps +58.0 ps or more at those endpoints. It still has 11 gates after the
register, but its data arrive 106.3 ps sooner. Synthesis now maps both registers to LVT flops,
which take 38.7 ps less from clock to output and 13.4 ps less setup. Global placement also put the
time copy ``now_class[5][3]`` 57.5 um from the south edge instead of at it (2.4 um), so the path
spans 100 um instead of 162 um. Three of its nets ran 46 to 124 um, mostly on M5 and M6, and the
longest is now 35 um. The clock took back 27.9 ps, since the capture register now clocks 63.2 ps
before the launch register, against 35.3 ps::

    release 1.1
    302.9 ^ now_class[5][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    413.3 ^ now_class[5][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    920.9 v _079662_/Y (OA211x2_ASAP7_75t_SL)              25.9 fF, 124 um
   1047.3 ^ u_heads.eligible[95]$_SDFF_PP0_/D
   1067.6 ^ u_heads.eligible[95]$_SDFF_PP0_/CLK             setup 30.5
    -25.3   slack (VIOLATED)
    release 1.2
    385.8 ^ now_class[5][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    457.5 v now_class[5][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    899.1 ^ _079885_/Y (OA331x1_ASAP7_75t_L)               6.4 fF, 35 um
   1023.9 v u_heads.eligible[95]$_SDFF_PP0_/D
   1122.6 ^ u_heads.eligible[95]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)  setup 17.1
     67.9   slack (MET)

**Slice, R3 to R4 (29 endpoints).** Synthesis built the 48-bit sum anew. From ``r3_lrd[0]`` to
``r4_arrival_candidate[61]`` there are still 21 gates, but one full adder and a chain of AO21,
OA21 and AOI21 carry cells replace three full adders and a majority cell, and the XNOR that drove
15.3 fF now drives 6.9 fF. The data arrive 65.8 ps sooner, setup is 12.5 ps shorter and 9.3 ps
more come back as common path (-20.5 to +65.3 ps). The group sum lost to the clock instead. From
``r3_lrd[13]`` to ``r4_group_candidate[47]`` the data time stayed at 689 ps, while the capture
register now clocks 55.1 ps before the launch register, against 32.6 ps (+48.1 to +24.8 ps, now
the slice's worst register path). R3's leaves now sit later against the tree's mean
(``r3_arrival`` +7.1 ps and ``r3_group`` +9.0 ps, against -1.2 and +2.2 ps), where the reads into
R3 gain, while R4's candidates stayed 3.7 ps ahead of it. The tree's useful skew is the step that
moves leaves this way::

    release 1.1
    299.7 ^ u_recompute.r3_lrd[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    989.6 ^ u_recompute.r4_group_candidate[47]$_DFF_P_/D
   1067.1 ^ u_recompute.r4_group_candidate[47]$_DFF_P_/CLK  26.9 reconvergence
     48.1   slack (MET)
    release 1.2
    374.6 ^ u_recompute.r3_lrd[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1063.9 ^ u_recompute.r4_group_candidate[47]$_DFF_P_/D
   1119.5 ^ u_recompute.r4_group_candidate[47]$_DFF_P_/CLK  27.1 reconvergence
     24.8   slack (MET)

**Slice, ``GET`` into the head time registers (27 endpoints).** The write from R4, which synthesis
now builds with margin, has 16 cells where it had 24, five of them the hold buffers at the
register's pin, which are gone. The data take 523.0 ps from the clock instead of 777.0 ps (-19.5 to
+180.7 ps), although the last inverter now drives 22 registers at a 99 ps slew and setup rose from
22.9 to 53.4 ps. At FF the capture clock now comes 32.9 ps after the launch clock, against 72.0 ps,
and the pin keeps +61.6 ps of hold with no buffer, where five gave +86.4 ps::

    release 1.1
    310.9 ^ u_recompute.r4_group[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    918.2 v rebuffer4050/Y (INVx3_ASAP7_75t_SL)            fanout 21
   1087.9 v u_heads.g_head[11].time_register[14]$_DFF_P_/D  after hold19154 to hold19158
    -19.5   slack (VIOLATED)
    release 1.2
    365.1 ^ u_recompute.r4_group[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    883.2 ^ rebuffer3580/Y (INVx2_ASAP7_75t_L)             fanout 22, slew 98.3
    888.1 ^ u_heads.g_head[11].time_register[14]$_DFF_P_/D
    180.7   slack (MET)

**Slice, R4 to R5 and the pending count (7 endpoints).** Both were restructured by synthesis, and
neither carries a cell of the layout's repair any more. From ``r4_group_candidate[13]`` to
``r5_bucket[57]`` the path went from 20 gates to 13, and the inverter that drove 10.5 fF at its end
is gone, so setup fell from 51.3 to 35.3 ps (-18.6 to +173.1 ps). From a queue count to
``u_pending.count[7]`` it went from 23 gates to 16. The five buffers and inverters with which the
repair had spread the count in release 1.1 are not needed (-19.4 to +135.9 ps).

**Slice, macro (17 endpoints, estimates).** The flow-state read into ``r4_scheduler[49]`` went
from 13 gates after the register file to 10, and its data from the macro's clock take 628.5 ps
instead of 724.2 ps. Setup fell from 37.5 to 17.8 ps and the common path grew from 9.9 to 27.1 ps,
while the macro's clock now comes 46.4 ps after the capture register's, against 41.2 ps (-18.0 to
+109.4 ps)::

    release 1.1
    288.6 ^ u_recompute.g_state[0].u_state.u_macro/rclk (fakeregfile_128x64)
   1004.2 ^ _088251_/Y (AO32x1_ASAP7_75t_SL)               11.0 fF, slew 122.9
   1012.8 ^ u_recompute.r4_scheduler[49]$_DFF_P_/D
    -18.0   slack (VIOLATED)
    release 1.2
    366.2 ^ u_recompute.g_state[0].u_state.u_macro/rclk (fakeregfile_128x64)
    994.7 v u_recompute.r4_scheduler[49]$_DFF_P_/D
   1119.8 ^ u_recompute.r4_scheduler[49]$_DFF_P_/CLK       27.1 reconvergence
    109.4   slack (MET)

The queue read from ``g_bank[4].u_low`` into ``r3_arrival[46]``, which synthesis now builds with
margin, has 9 gates instead of 14 (-5.6 to +71.8 ps), although the macro's clock lead grew from
26.6 to 44.0 ps. The class's worst is now the read from ``g_bank[7].u_low`` into
``r3_arrival[45]`` (+82.6 to +27.3 ps), which lost to wire and clock. Its read data run 116 um
instead of 75 um, the next two gates no longer sit together (72 and 38 um of wire where they had
less than 1 um), and the macro's clock lead grew from 21.7 to 36.8 ps::

    release 1.1
    523.8 v g_bank[7].u_low.u_macro/rdata_out[48] (fakeregfile_128x64)   16.1 fF
    594.1 v _092014_/Y (AO221x1_ASAP7_75t_R)
    629.1 v _092017_/Y (OR4x1_ASAP7_75t_SL)
     82.6   slack (MET)
    release 1.2
    612.2 v g_bank[7].u_low.u_macro/rdata_out[54] (fakeregfile_128x64)   24.9 fF
    738.5 v _087078_/Y (AO221x2_ASAP7_75t_SL)              15.1 fF
    846.7 v _087082_/Y (OR4x1_ASAP7_75t_L)                 9.0 fF, slew 92.0
     27.3   slack (MET)

**Slice, input to register (13 endpoints).** The lane entry bits carry one hold buffer fewer, two
instead of three, which saves 54.8 ps (``lane_entry[37]``, -3.5 to +21.1 ps). The capture
register now clocks 59.8 ps before the reference register, against 41.5 ps, and the rising edge's
setup is 13.9 ps longer. At FF the pin keeps +13.1 ps of hold, against +35.3 ps::

    release 1.1
    305.4 ^ u_heads.g_head[77].desc_register[38]$_DFF_P_/CLK  reference
    895.2 v input7269/Y (BUFx3_ASAP7_75t_SL)
   1024.9 v in_entry[37]$_DFF_P_/D                         after hold11439, hold11440, hold23176
   1063.9 ^ in_entry[37]$_DFF_P_/CLK
     -3.5   slack (VIOLATED)
    release 1.2
    378.7 ^ u_heads.eligible[80]$_SDFF_PP0_/CLK              reference
    966.6 ^ input6704/Y (BUFx3_ASAP7_75t_SL)
   1041.5 ^ in_entry[37]$_DFF_P_/D                         after hold11420, hold11421
   1118.9 ^ in_entry[37]$_DFF_P_/CLK
     21.1   slack (MET)

The release credit ``rel_credit[1]`` is now the slice's worst endpoint (-3.3 to +4.9 ps). In
release 1.1 the pin had no input buffer. It drove 21.0 fF itself (50.3 ps) into a 75.5 ps buffer.
It now has an input buffer next to it (27.3 ps), followed by the AND gate and two hold buffers
(74.3 ps).

**Arrival partition, A3 to A4 (17 endpoints).** Synthesis at 800 ps rebuilt the products. From
``a3_word[19]`` to ``a4_etf_low[27]`` the OR gate that drove 28 loads at a 98.4 ps slew became an
AND gate and an inverter of drive 3 (24 loads, 46.0 ps slew), and 17 gates follow the register
instead of 20. The data take 677.7 ps from the clock instead of 747.0 ps. The clocks and setup
gave back 7.4 ps, 5.0 ps of it as less common path (-13.8 to +48.0 ps)::

    release 1.1
    250.2 ^ g_lane[2].u_lane.a3_word[19]$_DFF_P_/CLK
    425.9 ^ _37466_/Y (OR2x2_ASAP7_75t_SL)                 fanout 28, slew 98.4
    997.2 ^ g_lane[2].u_lane.a4_etf_low[27]$_DFF_P_/D
    -13.8   slack (VIOLATED)
    release 1.2
    273.3 ^ g_lane[2].u_lane.a3_word[19]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
    444.6 v _31317_/Y (INVx3_ASAP7_75t_SL)                 fanout 24, slew 46.0
    951.0 ^ g_lane[2].u_lane.a4_etf_low[27]$_DFF_P_/D
     48.0   slack (MET)

The class's worst is now ``a3_desc[17]`` into ``a4_lrd_low[31]`` (+12.9 to +21.4 ps), with the
same 716 ps of data as before.

**Top, input to register (18 endpoints).** The time-of-day pins now carry LVT hold buffers
(``BUFx2_ASAP7_75t_L``, about 21 ps each against 29 ps). ``tod[31]`` spends 202 ps on nine buffers,
eight of them LVT, where it spent 235 ps on eight (-4.8 to +23.5 ps). The register nearest the
top's mean clock arrival, from which the budgets count, is now a south edge register of the third
slice's drop lane at 579.1 ps instead of a pass counter register at 521.6 ps, and the budget starts
67.8 ps late for ``tod_edge`` against 60.3 ps::

    release 1.1
    521.6 ^ u_register_bank.g_counter[3].u_pass.high[15]$_DFF_P_/CLK  reference
    984.7 v input2314/Y (BUFx3_ASAP7_75t_SL)
   1219.6 v tod_edge[31]$_DFF_P_/D                         after hold4259 to hold4266 (BUFx2_R)
     -4.8   slack (VIOLATED)
    release 1.2
    579.1 ^ g_slice_edge[3].u_drop.out_data[27]$_DFF_P_/CLK  reference
   1040.9 v input2313/Y (BUFx3_ASAP7_75t_SL)
   1243.3 v tod_edge[31]$_DFF_P_/D                   after hold3978 to hold3985 (BUFx2_L), hold8995
     23.5   slack (MET)

``scan_in[14]`` no longer enters the register bank at ``acknowledge_error``. The chains were
stitched again by location, and it now enters the third pass counter's ``low[10]`` with +119.8 ps,
while ``acknowledge_error`` takes its scan input from a register (+572.2 ps).

**Top, register to register (2 endpoints).** The counters' snapshot of the high word's carry was
synthesized as 15 gates instead of 18, all SLVT and mostly OR2, OR3 and OR5, and its data take
633.2 ps instead of 703.2 ps. The snapshot register's clock comes through its gate 82.5 ps before
the counter's, against 76.1 ps, with 44.7 ps back as common path (``high[0]`` to
``high_snapshot[31]`` of discard counter 0, -1.7 to +66.7 ps, and pass counter 2, -0.5 to
+68.3 ps).

**Flat.** The same populations moved in every slice instance and in the arrival partition. The
compare into ``u_slice3/u_heads.eligible[95]`` keeps +49.4 ps (-33.5 ps before), each slice
instance's worst is the R3 to R4 group sum at +21.0 ps, and the flat design's worst is the arrival
partition's A3 to A4 product at +13.7 ps. The flat run is still worse than the levels, because
the layout flow's parasitics are slower than sign-off's extraction. On that product they make the
data 6.1 ps slower than in the arrival partition's own run (722.0 against 715.9 ps).

SLVT share
~~~~~~~~~~

We counted each level's final DEF with ``python3 scripts/check_vt.py build/LEVEL/8_final.def``,
and release 1.1's final DEFs of its release build the same way. Every level stays well under the
specification's 32%. The share rose most at the top, where the counters' carry above is now all
SLVT. Over the whole block (four slices, the arrival partition and the top) it is 11.3%.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, release 1.1
     - SLVT, release 1.1
     - Cells, release 1.2
     - SLVT, release 1.2
   * - ``ats_slice``
     - 76,299
     - 7,492 (9.8%)
     - 76,945
     - 8,103 (10.5%)
   * - ``ats_arrival``
     - 36,145
     - 6,482 (17.9%)
     - 36,493
     - 6,588 (18.1%)
   * - ``ats_top``
     - 14,618
     - 1,312 (9.0%)
     - 14,209
     - 1,530 (10.8%)

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

Only the timing checks ran, so none of this is a sign-off of release 1.2. The top was timed on the
partitions' Liberty views of this build. The flat figures rest on the layout flow's parasitics.
Paths at 840 ps were not read, since they differ from those at 800 ps only by the shifts given
above. Hold paths were read only for the head time register and ``lane_entry[37]``. The TT corner
was timed by the runs but is not read here. We did not trace which layout step moved the gates
after the ``g_bank[7].u_low`` read apart.

The changed revision at 800 ps
------------------------------

The changed revision is signed off at 1.19 GHz only in this release, and timed at 800 ps for the
record. On the routed changed slice of ECO 2 (scripts of commit 70aa8fd), ``make level-timing
LEVEL=ats_slice GRADE=1250 CHECK_MODES=func TIMING_RECORD=1 LEVEL_TIMING_BUILD=build/ats_slice_eco2``
and the flat timing of the top that holds it (``make flat-timing GRADE=1250 CHECK_MODES=func
TIMING_RECORD=1`` with the changed slice's netlist and parasitics) ran from 21:02 to 21:09. Both
read the layout flow's parasitics, not the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Timing at 800 ps
     - Setup WNS, slow
     - Setup TNS
     - Hold WNS, fast
   * - changed slice alone
     - -16.9 ps
     - -1,422.0 ps
     - +2.6 ps
   * - flat, top with four changed slices
     - -16.9 ps
     - -5,687.7 ps
     - +7.2 ps

Every failing path ends at a head time register and passes through one of the 2:1 choices that
ECO 2 adds at the root of 14 load-time bits::

    Startpoint: u_recompute.r4_group[10]$_DFF_P_
    Endpoint: u_heads.g_head[37].time_register[33]$_DFF_P_
         1    9.7   60.9   56.1  959.5 ^ eco2_load_time_33/Y (AO22x2_ASAP7_75t_SL)
                                -17.0   slack (VIOLATED)

In the base slice these endpoints meet 800 ps (its worst endpoint is a port, +4.9 ps). The added
AO22 and its select buffers cost more than the slack that these bits had. At 1.19 GHz the same
paths pass, and the changed slice signs off with +19.4 ps. The session also noted 12 drivers without
parasitics in the changed slice's SPEF from the layout flow. The sign-off command extracts its
own, so its runs do not depend on that file.

Before and after
----------------

Release 1.1 is its record run at 840 ps (clean clone of commit 2743276) and its layouts timed at
800 ps (section above). Release 1.2 is the record runs on the layouts of commit f38c642, at both
grades. Slack and TNS are the sign-off command's (setup at SS, hold at FF, both modes); TNS is 0
wherever no endpoint fails. Power is at TT in the workload's window, with the macros' power scaled
with the clock at 1.25 GHz. The SLVT share is that of the final layout.

.. list-table::
   :header-rows: 1

   * - Level and figure
     - Release 1.1, 840 ps
     - Release 1.1, 800 ps
     - Release 1.2, 840 ps
     - Release 1.2, 800 ps
   * - slice: setup slack / TNS
     - +8.5 ps / 0
     - -25.3 ps / -820.8 ps
     - +16.9 ps / 0
     - +4.9 ps / 0
   * - slice: hold slack
     - +4.8 ps
     - +4.8 ps
     - +3.8 ps
     - +3.8 ps
   * - slice: cells, synthesized / placed
     - 56,024 / 76,299
     - the same layout
     - 55,505 / 76,945
     - the same layout
   * - slice: SLVT share
     - 9.8%
     - the same layout
     - 10.5%
     - the same layout
   * - slice: wire length
     - 686.8 mm
     - the same layout
     - 636.5 mm
     - the same layout
   * - slice: DRC markers
     - 0
     - the same layout
     - 0
     - 0
   * - slice: drop VDD / VSS
     - 0.44% / 0.44%
     - not run
     - 0.44% / 0.44%
     - 0.46% / 0.47%
   * - slice: power at TT
     - 196.8 mW
     - not run
     - 196.6 mW
     - 206.3 mW
   * - arrival: setup slack / TNS
     - +25.5 ps / 0
     - -13.8 ps / -81.0 ps
     - +20.4 ps / 0
     - +8.4 ps / 0
   * - arrival: hold slack
     - +7.9 ps
     - +7.9 ps
     - +6.6 ps
     - +6.6 ps
   * - arrival: cells, synthesized / placed
     - 27,659 / 36,145
     - the same layout
     - 27,742 / 36,493
     - the same layout
   * - arrival: SLVT share
     - 17.9%
     - the same layout
     - 18.1%
     - the same layout
   * - arrival: wire length
     - 296.5 mm
     - the same layout
     - 308.1 mm
     - the same layout
   * - arrival: DRC markers
     - 0
     - the same layout
     - 0
     - 0
   * - arrival: drop VDD / VSS
     - 0.31% / 0.40%
     - not run
     - 0.31% / 0.46%
     - 0.33% / 0.48%
   * - arrival: power at TT
     - 67.7 mW
     - not run
     - 68.2 mW
     - 71.5 mW
   * - top: setup slack / TNS
     - +12.0 ps / 0
     - -8.1 ps / -47.1 ps
     - +39.1 ps / 0
     - +21.1 ps / 0
   * - top: hold slack
     - +3.4 ps
     - +3.4 ps
     - +5.9 ps
     - +5.9 ps
   * - top: cells, synthesized / placed
     - 5,204 / 14,618
     - the same layout
     - 5,200 / 14,209
     - the same layout
   * - top: SLVT share
     - 9.0%
     - the same layout
     - 10.8%
     - the same layout
   * - top: wire length
     - 287.8 mm
     - the same layout
     - 286.0 mm
     - the same layout
   * - top: DRC markers
     - 0
     - the same layout
     - 0
     - 0
   * - top: drop VDD / VSS
     - 0.59% / 0.51%
     - not run
     - 0.58% / 0.53%
     - 0.61% / 0.55%
   * - top: power at TT
     - 862.6 mW
     - not run
     - 862.2 mW
     - 904.7 mW
   * - flat: setup / hold slack
     - +6.5 / +5.3 ps
     - -33.5 ps / +5.3 ps
     - +39.2 / +4.2 ps
     - +13.7 / +4.2 ps

The figures of the whole block are the top's: power 862.6 mW for release 1.1 and 862.2 mW and
904.7 mW for release 1.2 at the two grades. Flat timing reads the layout flow's parasitics. The
slice's setup slack at 840 ps is set by a port path (``rel_credit[1]``), which gains only 12 ps from
the grade, so it is 12 ps above its 800 ps figure rather than 40.
