Worst paths by class
====================

These are the worst endpoints of each level in the whole sign-off runs of ``make signoff`` on a
clean clone of commit 8f41cf3, the netlist-freeze layouts, which finished at 23:18. They are split
into five classes: register to register, input to register, register to output, into or out of a
macro, and clock gating (the enable pin of a clock gate). Setup is read at the slow corner and hold
at the fast corner, in both modes. For each class and check the tables give the worst slack, the
slack of the tenth-worst endpoint, and the start and end points of the worst one. The worst figures
agree with the runs' own summary (setup +6.483, +9.848 and +25.132 ps, hold +7.648, +8.005 and
+12.992 ps).

Shift mode runs at 10 ns, so its setup slack is at least 7.42 ns everywhere and it is left out of
the tables. Its hold slack is the functional mode's to within 0.01 ps at every endpoint, except at
the 57 registers of the top's AXI4-Lite slave, which lose up to 6 ps and appear in the top's table.

Regulator slice
---------------

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Worst (ps)
     - 10th (ps)
     - Startpoint
     - Endpoint
   * - register to register
     - setup
     - 21.8
     - 26.8
     - ``u_recompute.r3_etf[14]``
     - ``u_recompute.r4_group_candidate[63]``
   * - register to register
     - hold
     - 7.6
     - 9.0
     - ``now_class[7][36]``
     - ``u_heads.g_head[50].time_register[40]/SI``
   * - input to register
     - setup
     - 6.7
     - 13.9
     - ``lane_valid``
     - ``in_valid``
   * - input to register
     - hold
     - 7.7
     - 14.4
     - ``lane_entry[32]``
     - ``in_entry[32]``
   * - register to output
     - setup
     - 45.4
     - 79.5
     - ``u_queues.count[5][0]``
     - ``scan_out[1]``
   * - register to output
     - hold
     - 37.0
     - 37.5
     - ``drop_desc[27]`` register
     - ``drop_desc[27]``
   * - macro
     - setup
     - 6.5
     - 24.8
     - ``g_bank[3].u_high.u_macro/rdata_out[2]``
     - ``u_recompute.r3_arrival[42]``
   * - macro
     - hold
     - 18.5
     - 23.6
     - ``u_recompute.r5_bucket[38]``
     - ``u_recompute.g_state[0].u_state.u_macro/wdata_in[38]``
   * - clock gating
     - setup
     - 142.9
     - 156.1
     - ``u_heads.load_select[113]``
     - ``u_heads.g_head[113].u_gate.u_icg/ENA``
   * - clock gating
     - hold
     - 97.9
     - 108.6
     - ``u_pending.tail[5]``
     - ``u_pending.g_entry[119].u_gate.u_icg/ENA``

The slice's worst path is now a macro read. The register file ``g_bank[3].u_high`` takes 240 ps from
clock to data, 12 gates then take 505 ps to ``u_recompute.r3_arrival[42]``, and the macro's clock
arrives 42 ps after the capture register's. The nine worst macro endpoints all start at this one
read data bit and end in ``r3_arrival``. The inputs are limited by their port budget. Of the 252 ps
that the 588 ps input delay leaves, ``lane_valid`` spends 125 ps in its input buffer, a rebuffering
inverter and two remapping gates, 42 ps in setup and 25 ps in uncertainty, and its register's clock
arrives 54 ps before the reference register's. The zero minimum input delay is met with hold buffers
on the same pins (two after the input buffer of ``lane_entry[32]``, +7.7 ps).

The register paths run from R3 to R4 (``r3_etf`` to ``r4_group_candidate``, +21.8 ps), from R4 to
R5 (``r4_surplus[0]`` to ``r5_bucket``, +22.9 ps) and through the F stage's compare from the time
copies to the eligible flags (``now_class`` to ``u_heads.eligible``, +24.4 ps). These paths are not
in the run's reports, so we cannot say here whether wire or logic depth limits them. In the
b2967ca runs the eligible compare was limited by logic depth, and the group-time select from
``u_queues.fetch_queue`` into ``r3_group``, which now keeps +33.0 ps, by wire and fanout. The
outputs have the same port budget. The worst are two scan outputs and ``drop_valid`` (+46.4 ps),
whose paths we did not read.

On hold, the register class is the scan path from a time copy to a head's time register, met with
one hold buffer, and its capture clock comes through the head's clock gate. The macro class is the
write data from R5 into the state register files (not read in this run). The clock gates' enables
come from registers and are far from limiting.

Arrival partition
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Worst (ps)
     - 10th (ps)
     - Startpoint
     - Endpoint
   * - register to register
     - setup
     - 21.6
     - 26.6
     - ``g_lane[0].u_lane.a3_desc[18]``
     - ``g_lane[0].u_lane.a4_lrd_low[33]``
   * - register to register
     - hold
     - 8.6
     - 10.3
     - ``g_lane[0].u_lane.u_fifo.g_entry[1].data[14]``
     - ``g_lane[0].u_lane.u_fifo.g_entry[4].data[12]/SI``
   * - input to register
     - setup
     - 9.8
     - 17.8
     - ``cfg_write_data[63]``
     - ``cfg_write_data_in[63]``
   * - input to register
     - hold
     - 8.0
     - 8.9
     - ``arr1_desc[30]``
     - ``g_lane[1].in_desc[30]``
   * - register to output
     - setup
     - 29.7
     - 41.2
     - ``g_lane[3].u_lane.out_entry[18]``
     - ``lane3_entry[18]``
   * - register to output
     - hold
     - 39.3
     - 40.3
     - ``g_lane[2].u_lane.out_entry[48]``
     - ``lane2_entry[48]``
   * - macro
     - setup
     - 102.7
     - 128.9
     - ``g_lane[3].u_lane.u_fifo.read_pointer[2]``
     - ``g_lane[3].u_lane.g_table[1].u_table.u_macro/ce_in``
   * - macro
     - hold
     - 23.0
     - 30.2
     - ``cfg_write_data_in[23]``
     - ``g_lane[0].u_lane.g_table[1].u_table.u_macro/wd_in[23]``
   * - clock gating
     - setup
     - 37.0
     - 158.0
     - ``arr0_valid``
     - ``g_lane[0].u_in_gate.u_icg/ENA``
   * - clock gating
     - hold
     - 20.7
     - 95.8
     - ``arr3_valid``
     - ``g_lane[3].u_in_gate.u_icg/ENA``

The register paths now run from A3 to A4, into the products of the reciprocal's mantissa with the
length and burst (``a4_lrd_low``, ``a4_lrd_high`` and ``a4_etf_high``). A4 adds the two halves of
each product and shifts the sum by the reciprocal's exponent, and its worst path
(``a4_etf_high[0]`` to ``a5_etf_scaled[20]``) keeps +52.6 ps. Neither path was read in this run, so
we cannot say how much of the A3 to A4 slack the multiplier's depth takes.

The inputs are limited by their port budget (588 ps) and by the hold buffers on the same pins.
``cfg_write_data[63]`` spends 139 of its 158 ps in four hold buffers, and its register's clock
comes through ``u_cfg_in_gate`` 39 ps before the reference register's. The buffers are needed,
since the configuration data pins keep only +9.2 ps of hold. The worst input hold
(``arr1_desc[30]``, three hold buffers) is also the partition's worst hold. The outputs share the
port budget, and the worst clock-gating enables start at ports too (the arrival valids and
``cfg_valid``), so they share it as well. The table's chip enable
and address keep 103 ps after the read pointer (not read in this run).

On hold, the register class is the scan path between FIFO entries, and the macro class is the
configuration write data at the tables. We did not read either path in this run.

Top
---

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Worst (ps)
     - 10th (ps)
     - Startpoint
     - Endpoint
   * - register to register
     - setup
     - 59.0
     - 83.9
     - ``u_axi_slave.request_address[5]``
     - ``u_register_bank.data_low[25]``
   * - register to register
     - hold
     - 13.0
     - 15.0
     - ``u_register_bank.g_counter[2].u_pass.high_snapshot[20]``
     - ``u_register_bank.g_counter[2].u_pass.high[19]/SI``
   * - input to register
     - setup
     - 25.1
     - 32.0
     - ``tod[43]``
     - ``tod_edge[43]``
   * - input to register
     - hold (shift)
     - 21.6
     - 22.4
     - ``s_axi_wdata[0]``
     - ``u_axi_slave.request_write_data[0]``
   * - register to output
     - setup
     - 147.7
     - 200.7
     - ``u_register_bank.acknowledge_data[8]``
     - ``scan_out[14]``
   * - register to output
     - hold
     - 61.1
     - 67.4
     - ``g_slice_edge[0].u_release.out_data[9]``
     - ``rel0_desc[9]``
   * - macro
     - setup
     - 54.0
     - 100.1
     - ``scan_in[11]``
     - ``u_slice3/scan_in[2]``
   * - macro
     - hold
     - 21.5
     - 32.9
     - ``scan_in[3]``
     - ``u_slice1/scan_in[0]``
   * - clock gating
     - setup
     - 169.6
     - 184.6
     - ``u_axi_slave.request_toggle``
     - ``u_register_bank.g_counter[3].u_discard.u_snapshot_gate.u_icg/ENA``
   * - clock gating
     - hold
     - 65.0
     - 141.5
     - ``arr2_valid``
     - ``g_arrival_edge[2].u_edge.u_gate.u_icg/ENA``

The top's worst setup paths are at its pins and the partitions' pins, so the port budgets limit
it. The time of day comes first, whose 462 ps outside leaves 353 ps after the uncertainty to its
edge register (``tod[43]``, +25.1 ps), followed by the scan inputs that run to each partition's
chain (``scan_in[11]`` to ``u_slice3``, +54.0 ps). ``scan_in[15]`` crosses to the AXI clock at
the reset synchronizer and keeps +64.7 ps through six hold buffers. The lanes between partitions
keep 87 ps of the top wire's budget (``u_arrival/lane_now[44]`` to ``u_slice3/lane_now[44]``). The
worst register to register path, from the AXI request address through the register decode, keeps
59 ps (not read in this run). On hold, the register class is the scan path through the counters.
The AXI4-Lite inputs are worst in shift mode, where both clocks run at 10 ns from the same edge
and the zero minimum input delay needs hold buffers. Neither hold path was read in this run.

The classes come from the pin names of each endpoint and its worst startpoint, with each endpoint
counted once at its worse mode. The sentences on path make-up rest only on the paths that the
runs' own setup and hold reports print: the slice's macro read into ``r3_arrival[42]``,
``lane_valid`` and the two worst hold paths, the arrival's ``cfg_write_data[63]`` and
``arr1_desc[30]``, and the top's ``scan_in[15]``. The other statements come from pin names and
slacks alone.

Against the b2967ca runs
------------------------

The slice was placed again with spare sites next to the selector's credit counters and the R4
time registers, and its worst setup moved from +1.7 to +6.5 ps. ``lane_valid`` gained 5 ps, while
the macro class lost 20 ps (+26.1 to +6.5 ps) and now holds the worst endpoint. We did not trace
which placement change moved each path. The slice's worst hold went from +4.8 to +7.6 ps. The
arrival now has the reciprocal's exponent shift in A4, and its worst register path moved from the
A4 to A5 product (+23.8 ps) to the A3 to A4 product (+21.6 ps). The top's worst setup went from
+34.2 to +25.1 ps, as the time of day lost 13 ps and ``scan_in[15]`` gained 30 ps, and its worst
hold from +10.1 to +13.0 ps.

Release 1.1
-----------

The same classes, read again from the whole runs of the record run of release 1.1 (a clean clone
of commit 2743276, *Release 1.1: the duration split of review row P-1a*), against release 1.0's release run. Worst and
tenth-worst slack in ps, setup at SS in functional mode and hold at FF in both modes. The
endpoints named are the worst of release 1.1.

.. list-table::
   :header-rows: 1

   * - Level, class, check
     - 1.0 worst / 10th
     - 1.1 worst / 10th
     - Worst endpoint in 1.1 (from)
   * - slice, register to register, setup
     - 21.8 / 26.8
     - 14.7 / 22.3
     - ``u_heads.eligible[95]`` (``now_class[5][3]``)
   * - slice, input to register, setup
     - 6.7 / 13.9
     - 8.5 / 11.8
     - ``in_entry[37]`` (``lane_entry[37]``)
   * - slice, macro, setup
     - 6.5 / 24.8
     - 22.0 / 35.7
     - ``u_recompute.r4_scheduler[49]`` (flow-state read)
   * - slice, register to register, hold
     - 7.6 / 9.0
     - 4.8 / 7.9
     - ``u_heads.g_head[10].time_register[0]/SI`` (``now_class[0][4]``)
   * - slice, input to register, hold
     - 7.7 / 14.4
     - 5.6 / 6.4
     - ``now[4]`` (``lane_now[4]``)
   * - slice, macro, hold
     - 18.5 / 23.6
     - 9.8 / 20.1
     - flow-state write data (``u_recompute.r5_bucket[19]``)
   * - arrival, register to register, setup
     - 21.6 / 26.6
     - 26.2 / 35.7
     - ``g_lane[2].u_lane.a4_etf_low[27]`` (``a3_word[19]``)
   * - arrival, input to register, setup
     - 9.8 / 17.8
     - 25.5 / 29.2
     - ``g_lane[3].in_desc[15]`` (``arr3_desc[15]``)
   * - arrival, register to output, setup
     - 29.7 / 41.2
     - 62.1 / 78.1
     - ``scan_out[0]`` (``g_lane[3].u_lane.a4_etf_low[21]``)
   * - arrival, clock gating, setup
     - 37.0 / 158.0
     - 25.8 / 220.1
     - ``g_lane[3].u_in_gate`` enable (``arr3_valid``)
   * - arrival, register to register, hold
     - 8.6 / 10.3
     - 7.9 / 10.8
     - ``g_lane[3].u_lane.a4_mrt[14]/SI``
   * - top, register to register, setup
     - 59.0 / 83.9
     - 38.3 / 57.9
     - discard counter 0, ``high_snapshot[31]`` (``high[0]``)
   * - top, input to register, setup
     - 25.1 / 32.0
     - 12.0 / 15.8
     - ``u_register_bank.acknowledge_error/SI`` (``scan_in[14]``)
   * - top, input to register, hold
     - 21.5 / 22.4
     - 3.4 / 7.4
     - ``rel_credit[14]`` (``rel1_credit[6]``)
   * - top, register to register, hold
     - 13.0 / 15.0
     - 12.6 / 15.3
     - pass counter 2, ``high[2]/SI``

The slice's decode of both durations sits in R2, and neither duration path is among the worst in
either release, so what moved in the slice came from placing a new netlist on the same floorplan.
The worst setup endpoint is now the F stage's compare from a time copy to the eligible flags, which
lost 7 ps, and the flow-state read into R4 gained 16 ps over the queue read into R3, which was the
worst in 1.0. Hold lost about 3 ps on the scan path from a time copy into a head's time register
and on ``lane_now`` into the slice. We did not trace which cell moves caused each change.

In the arrival partition the lane output and credit registers now stand beside their pins, so the
register to output class gained 32 ps and the ports no longer limit it. The worst register path is
still an A3 to A4 product, now of ETF rather than LRD, with 4.6 ps more. The input gate of lane 3
lost 11 ps, as the strip moved cells along the south edge where the arrival lanes enter.

The top's own netlist did not change, but its layout was built again with the new partition views,
whose pins see a new clock latency. Its worst setup moved from the time of day to a scan input
into the register bank's chain (+12.0 ps), and its worst hold from the register bank's counters to
the credit input ``rel1_credit[6]`` (+3.4 ps). Its input delay counts from the reference register
that the constraints pick by clock arrival, here a counter snapshot register clocked at 273 ps at
FF through the north trunk's delay buffers and a clock gate, and the input reaches its register
through three cells in 63 ps. We did not read the capture clock. These are the thinnest margins of
release 1.1's base.

Release 1.2 at 800 ps
---------------------

Release 1.2's layouts are built once, at the 1.25 GHz grade, from commit f38c642. We timed their
final databases at that commit with ``signoff run signoff/LEVEL_1250.toml --only timing``, one
level at a time: the slice from 17:18 to 17:44, the arrival partition from 17:44 to 17:50 and the
top from 17:50 to 17:53. The flat design ran as ``make flat-timing ATS_GRADE=1250 LAYOUT_GRADE=1250
THREADS=4`` from 18:28 to 18:29, on each level's parasitics from the layout flow, and its classes
come from a listing of every endpoint in sessions of the same script from 18:31 to 18:33, which
gave the same totals.
The classes are those of the sections above. At the top a partition pin counts as a macro pin,
while in the flat design only the SRAMs do. Setup is read at SS and hold at FF, in functional
mode, and every class meets 800 ps at every level. Shift mode's hold is the functional mode's to
within 0.1 ps at every endpoint except at the top's AXI4-Lite slave, whose inputs lose 6 ps and
whose outputs gain 6 ps, so those two classes get a row of their own. Paths through the SRAMs rest
on typical-only views and are estimates.

Regulator slice
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Worst (ps)
     - 10th (ps)
     - Startpoint
     - Endpoint
   * - register to register
     - setup
     - 24.8
     - 40.9
     - ``u_recompute.r3_lrd[13]``
     - ``u_recompute.r4_group_candidate[47]``
   * - register to register
     - hold
     - 5.5
     - 8.7
     - ``u_heads.g_head[62].desc_register[31]``
     - ``u_heads.g_head[64].desc_register[31]/SI``
   * - input to register
     - setup
     - 4.9
     - 6.8
     - ``rel_credit[1]``
     - ``credit_pulse[1]``
   * - input to register
     - hold
     - 3.8
     - 6.2
     - ``lane_now[42]``
     - ``now[42]``
   * - register to output
     - setup
     - 60.9
     - 86.1
     - ``u_pending.g_entry[11].entry_register[7]``
     - ``scan_out[2]``
   * - register to output
     - hold
     - 39.1
     - 39.9
     - ``drop_desc[14]``
     - ``drop_desc[14]``
   * - macro
     - setup
     - 27.3
     - 43.7
     - ``g_bank[7].u_low.u_macro/rdata_out[54]``
     - ``u_recompute.r3_arrival[45]``
   * - macro
     - hold
     - 13.6
     - 22.5
     - ``u_recompute.r5_bucket[58]``
     - ``u_recompute.g_state[3].u_state.u_macro/wdata_in[58]``
   * - clock gating
     - setup
     - 154.7
     - 193.5
     - ``u_pending.tail[5]``
     - ``u_pending.g_entry[8].u_gate.u_icg/ENA``
   * - clock gating
     - hold
     - 81.2
     - 99.4
     - ``u_pending.tail[6]``
     - ``u_pending.g_entry[60].u_gate.u_icg/ENA``


Arrival partition
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Worst (ps)
     - 10th (ps)
     - Startpoint
     - Endpoint
   * - register to register
     - setup
     - 21.4
     - 27.3
     - ``g_lane[2].u_lane.a3_desc[17]``
     - ``g_lane[2].u_lane.a4_lrd_low[31]``
   * - register to register
     - hold
     - 9.9
     - 11.3
     - ``g_lane[2].u_lane.u_fifo.g_entry[9].data[18]``
     - ``g_lane[0].u_lane.u_fifo.g_entry[1].data[16]/SI``
   * - input to register
     - setup
     - 8.4
     - 10.9
     - ``arr1_desc[0]``
     - ``g_lane[1].in_desc[0]``
   * - input to register
     - hold
     - 6.6
     - 10.3
     - ``cfg_write_data[22]``
     - ``cfg_write_data_in[22]``
   * - register to output
     - setup
     - 50.8
     - 68.1
     - ``cfg_write_data_in[31]``
     - ``scan_out[0]``
   * - register to output
     - hold
     - 42.9
     - 47.5
     - ``cfg_read_data[28]``
     - ``cfg_read_data[28]``
   * - macro
     - setup
     - 83.2
     - 111.1
     - ``g_lane[2].u_lane.u_fifo.read_pointer[2]``
     - ``g_lane[2].u_lane.g_table[1].u_table.u_macro/addr_in[2]``
   * - macro
     - hold
     - 20.5
     - 25.6
     - ``cfg_write_data_in[14]``
     - ``g_lane[1].u_lane.g_table[1].u_table.u_macro/wd_in[14]``
   * - clock gating
     - setup
     - 16.6
     - 158.9
     - ``cfg_valid``
     - ``u_cfg_in_gate.u_icg/ENA``
   * - clock gating
     - hold
     - 14.8
     - 99.1
     - ``arr0_valid``
     - ``g_lane[0].u_in_gate.u_icg/ENA``


Top
~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Worst (ps)
     - 10th (ps)
     - Startpoint
     - Endpoint
   * - register to register
     - setup
     - 47.8
     - 53.5
     - ``u_axi_slave.request_address[6]``
     - ``u_register_bank.data_low[24]``
   * - register to register
     - hold
     - 11.7
     - 15.0
     - ``u_register_bank.g_counter[0].u_discard.high_snapshot[22]``
     - ``u_register_bank.g_counter[0].u_discard.high[22]/SI``
   * - input to register
     - setup
     - 21.1
     - 23.5
     - ``tod[5]``
     - ``tod_edge[5]``
   * - input to register
     - hold
     - 11.8
     - 25.0
     - ``s_axi_arvalid``
     - ``u_axi_slave.s_axi_arready``
   * - input to register
     - hold (shift)
     - 5.9
     - 25.0
     - ``s_axi_arvalid``
     - ``u_axi_slave.s_axi_arready``
   * - register to output
     - setup
     - 124.9
     - 176.7
     - ``u_register_bank.acknowledge_data[11]``
     - ``scan_out[14]``
   * - register to output
     - hold
     - 51.7
     - 52.8
     - ``u_axi_slave.s_axi_rdata[23]``
     - ``s_axi_rdata[23]``
   * - register to output
     - hold (shift)
     - 57.7
     - 58.8
     - ``u_axi_slave.s_axi_rdata[23]``
     - ``s_axi_rdata[23]``
   * - macro
     - setup
     - 82.2
     - 103.0
     - ``scan_in[11]``
     - ``u_slice3/scan_in[2]``
   * - macro
     - hold
     - 9.7
     - 19.3
     - ``scan_in[5]``
     - ``u_slice1/scan_in[2]``
   * - clock gating
     - setup
     - 110.9
     - 150.4
     - ``u_axi_slave.request_address[15]``
     - ``u_register_bank.g_counter[1].u_discard.u_snapshot_gate.u_icg/ENA``
   * - clock gating
     - hold
     - 69.1
     - 137.7
     - ``arr2_valid``
     - ``g_arrival_edge[2].u_edge.u_gate.u_icg/ENA``


Flat top
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Worst (ps)
     - 10th (ps)
     - Startpoint
     - Endpoint
   * - register to register
     - setup
     - 13.7
     - 21.0
     - ``u_arrival/g_lane[2].u_lane.a3_desc[17]``
     - ``u_arrival/g_lane[2].u_lane.a4_lrd_low[31]``
   * - register to register
     - hold
     - 6.9
     - 7.6
     - ``u_slice3/u_heads.g_head[62].desc_register[31]``
     - ``u_slice3/u_heads.g_head[64].desc_register[31]/SI``
   * - input to register
     - setup
     - 21.2
     - 24.4
     - ``tod[47]``
     - ``tod_edge[47]``
   * - input to register
     - hold
     - 10.2
     - 17.1
     - ``scan_in[5]``
     - ``u_slice1/u_pending.g_entry[11].entry_register[4]/SI``
   * - input to register
     - hold (shift)
     - 4.2
     - 16.1
     - ``s_axi_arvalid``
     - ``u_axi_slave.s_axi_arready``
   * - register to output
     - setup
     - 20.5
     - 69.5
     - ``u_slice0/u_pending.g_entry[10].entry_register[5]``
     - ``scan_out[1]``
   * - register to output
     - hold
     - 13.9
     - 15.6
     - ``u_axi_slave.s_axi_rdata[23]``
     - ``s_axi_rdata[23]``
   * - register to output
     - hold (shift)
     - 19.2
     - 20.8
     - ``u_axi_slave.s_axi_rdata[23]``
     - ``s_axi_rdata[23]``
   * - macro
     - setup
     - 31.5
     - 33.2
     - ``u_slice2/g_bank[7].u_low.u_macro/rdata_out[54]``
     - ``u_slice2/u_recompute.r3_arrival[45]``
   * - macro
     - hold
     - 15.4
     - 17.5
     - ``u_slice0/u_recompute.r5_bucket[58]``
     - ``u_slice0/u_recompute.g_state[3].u_state.u_macro/wdata_in[58]``
   * - clock gating
     - setup
     - 102.7
     - 138.0
     - ``u_axi_slave.request_address[15]``
     - ``u_register_bank.g_counter[1].u_discard.u_snapshot_gate.u_icg/ENA``
   * - clock gating
     - hold
     - 62.0
     - 82.2
     - ``u_register_bank.cfg_valid``
     - ``u_arrival/u_cfg_in_gate.u_icg/ENA``


The worst setup endpoint of every level is now a port. In the slice it is the release credit
``rel_credit[1]``, whose 240 ps inside the partition hold its input buffer, the AND gate into
``credit_pulse[1]`` and two hold buffers (+4.9 ps). The lane entry and time bits follow at +5.2 and
+6.3 ps. The register paths start at +24.8 ps with the R3 to R4 sum into
``r4_group_candidate``, and the register-file read into ``r3_arrival`` keeps +27.3 ps. In the
arrival partition the lane inputs (+8.4 ps) come before the A3 to A4 products (+21.4 ps), and at
the top the time of day (+21.1 ps) comes before the AXI request decode into the register bank
(+47.8 ps). The flat design's worst is the arrival partition's A3 to A4 product at +13.7 ps, 7.7 ps
below the partition's own run, mostly because the layout flow's parasitics make that path's data
6.1 ps slower than sign-off's extraction does.

Hold is thinnest on the slice's ``lane_now`` into ``now`` (+3.8 ps), on the scan path between two
heads' descriptor registers (+5.5 ps) and on the top's ``s_axi_arvalid`` in shift mode (+5.9 ps).
The head time registers, which carried five hold buffers on their write from R4 in release 1.1,
now carry none and keep +61.6 ps of hold there. What moved each class since release 1.1, and why,
is in the run record of the 1.25 GHz speed grade, section "Release 1.2's layouts at 800 ps and
840 ps".
