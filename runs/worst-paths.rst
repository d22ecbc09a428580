Worst paths by class
====================

These are the worst endpoints of each level in the whole sign-off runs on the layouts of commit
b2967ca (slice at 17:57, arrival at 18:25, top at 18:35), split into five classes: register to
register, input to register, register to output, into or out of a macro, and clock gating (the
enable pin of a clock gate). Setup is read at the slow corner and hold at the fast corner, in both
modes. For each class and check the tables give the worst slack, the slack of the tenth-worst
endpoint, and the start and end points of the worst one. The worst figures agree with the runs'
own summary (setup +1.674, +9.922 and +34.242 ps, hold +4.756, +8.126 and +10.121 ps).

Shift mode runs at 10 ns, so its setup slack is at least 7.38 ns everywhere and it is left out of
the tables. Its hold slack is the functional mode's to within 0.01 ps at every endpoint, except at
the 57 registers of the top's AXI4-Lite slave, which lose up to 12 ps and appear in the top's table.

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
     - 23.7
     - 29.5
     - ``u_queues.fetch_queue[1]``
     - ``u_recompute.r3_group[23]``
   * - register to register
     - hold
     - 7.1
     - 10.0
     - ``epoch_bit``
     - ``u_heads.g_head[103].desc_register[0]/SI``
   * - input to register
     - setup
     - 1.7
     - 7.1
     - ``lane_valid``
     - ``in_valid``
   * - input to register
     - hold
     - 4.8
     - 5.7
     - ``rel_credit[7]``
     - ``credit_pulse[7]``
   * - register to output
     - setup
     - 50.4
     - 86.3
     - ``drop_valid`` register
     - ``drop_valid``
   * - register to output
     - hold
     - 36.3
     - 40.1
     - ``evt_discard[0]`` register
     - ``evt_discard[0]``
   * - macro
     - setup
     - 26.1
     - 31.4
     - ``g_bank[3].u_low.u_macro/rdata_out[31]``
     - ``u_recompute.r3_lrd[26]``
   * - macro
     - hold
     - 10.8
     - 17.5
     - ``in_entry[7]``
     - ``g_bank[0].u_low.u_macro/wdata_in[7]``
   * - clock gating
     - setup
     - 105.8
     - 142.1
     - ``u_heads.load_select[104]``
     - ``u_heads.g_head[104].u_gate.u_icg/ENA``
   * - clock gating
     - hold
     - 100.4
     - 108.0
     - ``u_pending.tail[5]``
     - ``u_pending.g_entry[119].u_gate.u_icg/ENA``

The register paths are limited by wire and fanout. The worst one selects the group time of one of
128 queues in R2, and 13 of its 19 cells are buffers and inverters that carry the queue number to
the group registers (fanouts of 12, 24 and 24). The F stage's 48-bit compare from the time copies
to the eligible flags (``now_class`` to ``u_heads.eligible``, +24.1 ps) is limited by logic depth,
eleven levels after two fanouts of 23. The inputs are limited by their port budget. Of the 252 ps
that the 588 ps input delay leaves, ``lane_valid`` spends 132 ps in its input buffer and remapping
gates, 45 ps in setup and 25 ps in uncertainty, and its register's clock arrives 48 ps before the
reference register's. The hold buffers that the zero minimum input delay needs sit on the same
pins (four of them on ``lane_now[5]``, +4.2 ps). The outputs have the same budget and a register
next to each pin, so they keep 50 ps. The macro reads are limited by the register file's 240 ps
from clock to data, after which the duration decode into ``r3_lrd`` has about 520 ps. On hold, the register class is
the scan path between neighbouring head registers and the macro class is the register file's hold
time at its write data, both met with hold buffers. The clock gates' enables come from registers
beside them and are far from limiting.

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
     - 23.8
     - 33.5
     - ``g_lane[0].u_lane.a4_lrd_low[7]``
     - ``g_lane[0].u_lane.a5_lrd_product[38]``
   * - register to register
     - hold
     - 8.1
     - 10.3
     - ``g_lane[3].u_lane.a3_word[14]``
     - ``g_lane[3].u_lane.a4_mrt[14]``
   * - input to register
     - setup
     - 9.9
     - 17.1
     - ``cfg_table[2]``
     - ``cfg_table_in[2]``
   * - input to register
     - hold
     - 11.8
     - 16.5
     - ``core_rst_n``
     - ``reset_n``
   * - register to output
     - setup
     - 36.0
     - 41.9
     - ``g_lane[2].u_lane.out_entry[33]``
     - ``lane2_entry[33]``
   * - register to output
     - hold
     - 38.1
     - 40.9
     - ``lane_now[30]`` register
     - ``lane_now[30]``
   * - macro
     - setup
     - 115.2
     - 137.0
     - ``g_lane[0].u_lane.u_fifo.read_pointer[0]``
     - ``g_lane[0].u_lane.g_table[0].u_table.u_macro/addr_in[6]``
   * - macro
     - hold
     - 20.6
     - 28.3
     - ``cfg_write_data_in[54]``
     - ``g_lane[3].u_lane.g_table[1].u_table.u_macro/wd_in[54]``
   * - clock gating
     - setup
     - 34.0
     - 138.2
     - ``cfg_valid``
     - ``u_cfg_in_gate.u_icg/ENA``
   * - clock gating
     - hold
     - 23.2
     - 88.1
     - ``arr2_valid``
     - ``g_lane[2].u_in_gate.u_icg/ENA``

The register paths are limited by logic depth. The worst is the A4 to A5 half of the length times
reciprocal product, a carry chain of 13 full adders. The inputs and outputs are limited by their
port budgets (588 ps), and the worst clock-gating enables are ports too (``cfg_valid`` and the
arrival valids drive their lane's input gate directly), so they share that budget. The table
address keeps 115 ps after the read pointer's decode, a net of fanout 41 and the table's setup
time of 50 ps. On
hold, the register class is a plain copy from A3 to A4, and the macro class is the configuration
write data at the tables, both met with hold buffers.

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
     - 85.5
     - 98.6
     - ``u_axi_slave.request_toggle``
     - ``u_register_bank.data_high[13]``
   * - register to register
     - hold
     - 10.1
     - 12.5
     - ``u_register_bank.g_counter[3].u_pass.high[1]``
     - ``u_register_bank.g_counter[3].u_pass.high[3]/SI``
   * - input to register
     - setup
     - 34.2
     - 40.5
     - ``scan_in[15]``
     - ``u_axi_reset.u_sync.stage1/SI``
   * - input to register
     - hold (shift)
     - 17.3
     - 18.7
     - ``s_axi_wdata[18]``
     - ``u_axi_slave.request_write_data[18]``
   * - register to output
     - setup
     - 160.9
     - 205.6
     - ``u_register_bank.acknowledge_data[30]``
     - ``scan_out[14]``
   * - register to output
     - hold
     - 57.0
     - 60.6
     - ``g_slice_edge[3].u_release.out_data[18]``
     - ``rel3_desc[18]``
   * - macro
     - setup
     - 67.8
     - 107.0
     - ``scan_in[10]``
     - ``u_slice3/scan_in[1]``
   * - macro
     - hold
     - 21.8
     - 33.9
     - ``scan_in[3]``
     - ``u_slice1/scan_in[0]``
   * - clock gating
     - setup
     - 164.0
     - 187.1
     - ``bank_reset_n``
     - ``u_register_bank.g_counter[3].u_discard.u_snapshot_gate.u_icg/ENA``
   * - clock gating
     - hold
     - 59.2
     - 147.5
     - ``arr2_valid``
     - ``g_arrival_edge[2].u_edge.u_gate.u_icg/ENA``

The top's worst setup paths are all at its pins and the partitions' pins, so the port budgets limit
it. The scan inputs come first (``scan_in[15]`` to the AXI reset synchronizer, and the scan inputs
that run from the north pins to each partition's chain), followed by the time of day, whose 462 ps
outside leaves 353 ps to its edge register (``tod[47]``, +37.9 ps). The lanes between partitions
keep 117 ps of the top wire's budget (``u_arrival/lane_now[26]`` to ``u_slice3/lane_now[26]``), and
the worst register to register path, from the AXI request toggle through the register decode,
keeps 85 ps. On hold, the register class is the scan path through the counters. The AXI4-Lite
inputs are worst in shift mode, where both clocks run at 10 ns from the same edge and the zero
minimum input delay needs hold buffers.

The classes come from the pin names of each endpoint and its worst startpoint. The sentences on
path make-up rest on five of these paths timed again at the slow corner in a session of the router
on the same databases and parasitics, without the sign-off's derating, so their slacks differ from
the table's by up to 11 ps. Hold paths were not timed again.
