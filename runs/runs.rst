Runs
====

One row per level and run. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and
25 ps setup uncertainty, in ps. Hold is the worst hold slack at the same corner. Area is the
standard-cell area without macros. Placement rows have ideal clocks, no routing and no DRC count.
Routed rows come from the flow's own extracted timing of the final database (hold at the fast
corner where marked), with overflow after global routing and the router's violation count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - trial-netlist
     - c5b3359
     - ats_slice
     - placement
     - +19.3
     - 0
     - +14.7
     - not routed
     - not routed
     - 10,699
   * - trial-netlist
     - c5b3359
     - ats_arrival
     - placement
     - +39.9
     - 0
     - -6.7
     - not routed
     - not routed
     - 5,486
   * - trial-netlist
     - c5b3359
     - ats_top
     - placement
     - +64.6
     - 0
     - -6.5
     - not routed
     - not routed
     - 1,230
   * - slice-timing
     - e10e041
     - ats_slice
     - placement
     - +41.7
     - 0
     - +20.3
     - not routed
     - not routed
     - 11,639
   * - routed-closure
     - 8d5cd18
     - ats_slice
     - routed, filled, GDS
     - +9.0
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 13,028
   * - routed-closure
     - 8d5cd18
     - ats_arrival
     - routed, filled, GDS
     - +8.4
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 6,299
   * - routed-closure
     - 8d5cd18
     - ats_top
     - routed, filled, GDS
     - +10.2
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 1,805
   * - grids-and-trunk
     - b2967ca
     - ats_slice
     - routed, filled, GDS
     - +1.0
     - 0
     - +4.6 (FF)
     - 1,520 edges over the adjusted capacity, none over the tracks
     - 0
     - 13,006
   * - grids-and-trunk
     - b2967ca
     - ats_arrival
     - routed, filled, GDS
     - +7.9
     - 0
     - +8.5 (FF)
     - 1 edge over the adjusted capacity, none over the tracks
     - 0
     - 6,327
   * - grids-and-trunk
     - b2967ca
     - ats_top
     - routed, filled, GDS
     - +30.1
     - 0
     - +10.0 (FF)
     - 1 edge over the adjusted capacity, none over the tracks
     - 0
     - 1,861
   * - eco1-trial
     - a6f8143
     - ats_slice
     - ECO 1 on the routed database, filled, GDS
     - +0.8
     - 0
     - +5.1 (FF)
     - incremental route of 48 nets, no overflow reported
     - 0
     - 13,007
   * - eco2-trial
     - a6f8143
     - ats_slice
     - ECO 2 on the ECO 1 database, repaired, filled, GDS
     - +1.3
     - 0
     - +4.4 (FF)
     - incremental route of 29 nets, no overflow reported
     - 0
     - 13,009
   * - netlist-freeze
     - 8f41cf3
     - ats_slice
     - routed, filled, GDS; sign-off PASS
     - +6.5 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 1,638 edges over the adjusted capacity, none over the tracks
     - 0
     - 12,994
   * - netlist-freeze
     - 8f41cf3
     - ats_arrival
     - routed, filled, GDS; sign-off PASS
     - +9.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 1 edge over the adjusted capacity, none over the tracks
     - 0
     - 6,378
   * - netlist-freeze
     - 8f41cf3
     - ats_top
     - routed, filled, GDS; sign-off PASS
     - +25.1 (sign-off)
     - 0
     - +13.0 (sign-off)
     - 1 edge over the adjusted capacity, none over the tracks
     - 0
     - 1,770
   * - release-1.0
     - a0d0d66
     - ats_slice
     - routed, filled, GDS; sign-off PASS, release bars
     - +6.5 (sign-off)
     - 0
     - +7.6 (sign-off)
     - as at netlist freeze (the final DEF is the same file)
     - 0
     - 12,994
   * - release-1.0
     - a0d0d66
     - ats_arrival
     - routed, filled, GDS; sign-off PASS, release bars
     - +9.8 (sign-off)
     - 0
     - +8.0 (sign-off)
     - as at netlist freeze (the final DEF is the same file)
     - 0
     - 6,378
   * - release-1.0
     - a0d0d66
     - ats_top
     - routed, filled, GDS; sign-off PASS, release bars
     - +25.1 (sign-off)
     - 0
     - +13.0 (sign-off)
     - as at netlist freeze (the final DEF is the same file)
     - 0
     - 1,770
   * - release-1.0
     - a0d0d66
     - ats_slice_eco1
     - ECO 1 on the routed base; sign-off PASS, release bars
     - +6.3 (sign-off)
     - 0
     - +7.6 (sign-off)
     - incremental route; the final DEF is the same file as in the changed revision's earlier sign-off
     - 0
     - 12,995
   * - release-1.0
     - a0d0d66
     - ats_slice_eco2
     - ECO 2 on ECO 1; sign-off PASS, release bars
     - +6.2 (sign-off)
     - 0
     - +7.5 (sign-off)
     - incremental route; the final DEF is the same file as in the changed revision's earlier sign-off
     - 0
     - 12,996
   * - release-1.0
     - a0d0d66
     - ats_top_eco
     - the base top with the changed slice; sign-off PASS, release bars
     - +25.1 (sign-off)
     - 0
     - +13.0 (sign-off)
     - the base top's final DEF
     - 0
     - 1,770
   * - eco1-trial-2
     - 8f41cf3
     - ats_slice
     - ECO 1 on the routed database, filled, GDS
     - +2.8
     - 0
     - +7.8 (FF)
     - incremental route of 48 nets
     - 0
     - 12,939
   * - eco2-trial-2
     - 8f41cf3
     - ats_slice
     - ECO 2 on the ECO 1 database, repaired, filled, GDS
     - +2.3
     - 0
     - +7.7 (FF)
     - incremental route of 27 nets
     - 0
     - 12,939
   * - p1a-arrival-1
     - 8eeecc6 + split RTL
     - ats_arrival
     - routed repair, stopped: 32 open nets in extraction (RCX-0577)
     - not reached
     - -
     - -
     - -
     - -
     - -
   * - p1a-arrival-2
     - 41da6eb + split RTL
     - ats_arrival
     - routed, filled
     - -7.5
     - -26.1
     - +9.2 (FF)
     - not read
     - 0
     - 6,401
   * - p1a-arrival-3
     - 41da6eb + split RTL, outputs in the strip
     - ats_arrival
     - routed, filled
     - -5.2
     - -6.4
     - +10.5 (FF)
     - not read
     - 0
     - 6,252
   * - p1a-slice-1
     - 41da6eb + split RTL
     - ats_slice
     - routed, filled
     - +6.5
     - 0
     - +5.3 (FF)
     - not read
     - 0
     - 13,000
   * - record-1.1
     - 2743276
     - ats_slice
     - routed, filled, GDS; sign-off PASS
     - +8.5 (sign-off; flow +6.5)
     - 0
     - +4.8 (sign-off; flow +5.3 FF)
     - not read
     - 0
     - 13,057
   * - record-1.1
     - 2743276
     - ats_arrival
     - routed, filled, GDS; sign-off PASS
     - +25.5 (sign-off; flow +21.6)
     - 0
     - +7.9 (sign-off; flow +9.2 FF)
     - not read
     - 0
     - 6,265
   * - record-1.1
     - 2743276
     - ats_top
     - routed, filled, GDS; sign-off PASS
     - +12.0 (sign-off; flow +12.6)
     - 0
     - +3.4 (sign-off; flow +11.0 FF)
     - not read
     - 0
     - 1,820
   * - record-1.1
     - 2743276
     - ats_slice_eco1
     - ECO 1 on the routed base; sign-off PASS
     - +7.7 (sign-off; flow +6.5)
     - 0
     - +4.8 (sign-off; flow +5.3 FF)
     - incremental route of 51 nets
     - 0
     - 13,001
   * - record-1.1
     - 2743276
     - ats_slice_eco2
     - ECO 2 on ECO 1, repaired; sign-off PASS
     - +8.2 (sign-off; flow +5.3)
     - 0
     - +4.9 (sign-off; flow +5.3 FF)
     - incremental route of 334 nets
     - 0
     - 13,004
   * - release-1.1
     - 144c528
     - ats_slice
     - routed, filled, GDS; sign-off PASS, release bars
     - +8.5 (sign-off)
     - 0
     - +4.8 (sign-off)
     - as in record-1.1
     - 0
     - as in record-1.1
   * - release-1.1
     - 144c528
     - ats_arrival
     - routed, filled, GDS; sign-off PASS, release bars
     - +25.5 (sign-off)
     - 0
     - +7.9 (sign-off)
     - as in record-1.1
     - 0
     - as in record-1.1
   * - release-1.1
     - 144c528
     - ats_top
     - routed, filled, GDS; sign-off PASS, release bars
     - +12.0 (sign-off)
     - 0
     - +3.4 (sign-off)
     - as in record-1.1
     - 0
     - as in record-1.1
   * - release-1.1
     - 144c528
     - ats_slice_eco1
     - ECO 1 on the routed base; sign-off PASS, release bars
     - +7.7 (sign-off)
     - 0
     - +4.8 (sign-off)
     - as in record-1.1
     - 0
     - as in record-1.1
   * - release-1.1
     - 144c528
     - ats_slice_eco2
     - ECO 2 on ECO 1; sign-off PASS, release bars
     - +8.2 (sign-off)
     - 0
     - +4.9 (sign-off)
     - as in record-1.1
     - 0
     - as in record-1.1
   * - release-1.1
     - 144c528
     - ats_top_eco
     - the base top with the changed slice; sign-off PASS, release bars
     - +12.0 (sign-off)
     - 0
     - +3.4 (sign-off)
     - as in record-1.1
     - 0
     - as in record-1.1
   * - speed-grade-1
     - a035d41
     - ats_slice
     - routed, 800 ps constraints only (try 1)
     - -33.3
     - -3,120
     - +1.7 (fast)
     - 0
     - 0
     - 13,776
   * - speed-grade-5
     - 7cf6554
     - ats_slice
     - routed, synthesis at the longest search, useful skew, routed rounds (try 5)
     - +8.3
     - 0
     - +7.8 (fast)
     - 0
     - 0
     - 12,916
   * - record-1.2
     - f38c642
     - ats_slice
     - routed, filled, GDS; sign-off PASS at 1.19 and 1.25 GHz
     - +16.9 / +4.9 (sign-off, 840 / 800 ps)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 13,114
   * - record-1.2
     - f38c642
     - ats_arrival
     - routed, filled, GDS; sign-off PASS at 1.19 and 1.25 GHz
     - +20.4 / +8.4 (sign-off, 840 / 800 ps)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 6,302
   * - record-1.2
     - f38c642
     - ats_top
     - routed, filled, GDS; sign-off PASS at 1.19 and 1.25 GHz
     - +39.1 / +21.1 (sign-off, 840 / 800 ps)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 1,763
   * - release-1.2
     - 1560124
     - ats_slice
     - routed, filled, GDS; sign-off PASS, release bars, at 1.19 and 1.25 GHz
     - +16.9 / +4.9 (sign-off, 840 / 800 ps)
     - 0
     - +3.8 (sign-off)
     - as in record-1.2
     - 0
     - as in record-1.2
   * - release-1.2
     - 1560124
     - ats_arrival
     - routed, filled, GDS; sign-off PASS, release bars, at 1.19 and 1.25 GHz
     - +20.4 / +8.4 (sign-off, 840 / 800 ps)
     - 0
     - +6.6 (sign-off)
     - as in record-1.2
     - 0
     - as in record-1.2
   * - release-1.2
     - 1560124
     - ats_top
     - routed, filled, GDS; sign-off PASS, release bars, at 1.19 and 1.25 GHz
     - +39.1 / +21.1 (sign-off, 840 / 800 ps)
     - 0
     - +5.9 (sign-off)
     - as in record-1.2
     - 0
     - as in record-1.2
   * - release-1.2
     - 1560124
     - ats_slice_eco1
     - ECO 1 on the routed base; sign-off PASS, release bars, at 1.19 GHz
     - +16.9 (sign-off, 840 ps)
     - 0
     - +3.8 (sign-off)
     - as in record-1.2
     - 0
     - as in record-1.2
   * - release-1.2
     - 1560124
     - ats_slice_eco2
     - ECO 2 on ECO 1; sign-off PASS, release bars, at 1.19 GHz
     - +19.4 (sign-off, 840 ps)
     - 0
     - +4.2 (sign-off)
     - as in record-1.2
     - 0
     - as in record-1.2
   * - release-1.2
     - 1560124
     - ats_top_eco
     - the base top with the changed slice; sign-off PASS, release bars, at 1.19 GHz
     - +39.1 (sign-off, 840 ps)
     - 0
     - +5.9 (sign-off)
     - as in record-1.2
     - 0
     - as in record-1.2
   * - record-1.3
     - 52db6e2
     - ats_slice
     - routed with spares, filled, GDS; sign-off PASS at 1.19 and 1.25 GHz
     - +13.8 / +1.8 (sign-off, 840 / 800 ps)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 13,283
   * - record-1.3
     - 52db6e2
     - ats_arrival
     - routed with spares, filled, GDS; sign-off PASS at 1.19 and 1.25 GHz
     - +19.2 / +7.2 (sign-off, 840 / 800 ps)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 6,346
   * - record-1.3
     - 52db6e2
     - ats_top
     - routed with spares, filled, GDS; sign-off PASS at 1.19 and 1.25 GHz
     - +76.8 / +58.8 (sign-off, 840 / 800 ps)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 1,964
   * - record-1.3
     - 600eecd
     - ats_slice_eco1
     - ECO 1 in metal alone on the routed base; sign-off PASS at 1.19 GHz
     - +14.0 (sign-off, 840 ps)
     - 0
     - +5.2 (sign-off)
     - as in record-1.3
     - 0
     - as in record-1.3
   * - record-1.3
     - 600eecd
     - ats_slice_eco2
     - ECO 2 in metal alone on ECO 1; sign-off PASS at 1.19 GHz
     - +14.8 (sign-off, 840 ps)
     - 0
     - +4.2 (sign-off)
     - as in record-1.3
     - 0
     - as in record-1.3
   * - record-1.3
     - 600eecd
     - ats_top_eco
     - the base top with the changed slice; sign-off PASS at 1.19 GHz
     - +76.8 (sign-off, 840 ps)
     - 0
     - +7.8 (sign-off)
     - as in record-1.3
     - 0
     - as in record-1.3
   * - record-1.4
     - c572124
     - ats_slice
     - routed with spares, filled, GDS; sign-off PASS at 1.19 GHz and 1.25 GHz
     - +15.0 / +3.0 (sign-off, 840 / 800 ps)
     - 0
     - +4.7 (sign-off)
     - 0
     - 0
     - 13,388
   * - record-1.4
     - c572124
     - ats_arrival
     - release 1.3's netlist and layout; sign-off PASS at 1.19 and 1.25 GHz
     - +19.2 / +7.2 (sign-off, 840 / 800 ps)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 6,346
   * - record-1.4
     - c572124
     - ats_top
     - routed with spares, filled, GDS; sign-off PASS at 1.19 and 1.25 GHz
     - +41.8 / +23.8 (sign-off, 840 / 800 ps)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 1,913
   * - record-1.4
     - 9a38972
     - ats_slice_eco1
     - ECO 1 in metal alone on the routed base; sign-off PASS at 1.19 GHz
     - +15.0 (sign-off, 840 ps)
     - 0
     - +4.4 (sign-off)
     - as in record-1.4
     - 0
     - as in record-1.4
   * - record-1.4
     - 9a38972
     - ats_slice_eco2
     - ECO 2 in metal alone on ECO 1; sign-off PASS at 1.19 GHz
     - +14.8 (sign-off, 840 ps)
     - 0
     - +4.5 (sign-off)
     - as in record-1.4
     - 0
     - as in record-1.4
   * - record-1.4
     - 9a38972
     - ats_top_eco
     - the base top with the changed slice; sign-off PASS at 1.19 GHz
     - +41.8 (sign-off, 840 ps)
     - 0
     - +5.8 (sign-off)
     - as in record-1.4
     - 0
     - as in record-1.4
   * - eco2-800ps-1
     - 03d95cb
     - ats_slice_eco2
     - ECO 2 in metal alone on ECO 1, no second selects; flow timing at 800 ps
     - -11.1 (800 ps)
     - -126.6
     - +23.2
     - as in record-1.4
     - 0
     - as in record-1.4
   * - eco2-800ps-2
     - 89747de
     - ats_slice_eco2
     - as eco2-800ps-1, pass term on the head load's inputs, buffered ``!r5_pass``
     - -4.4 (800 ps)
     - -7.7
     - +23.1
     - as in record-1.4
     - 0
     - as in record-1.4
   * - eco2-800ps-3
     - 36c2caa
     - ats_slice_eco2
     - as eco2-800ps-2, inverter bypass on late select 2 (taken back)
     - -6.9 (800 ps)
     - -33.1
     - +23.1
     - as in record-1.4
     - 0
     - as in record-1.4
