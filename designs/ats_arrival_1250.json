{
  "top": "ats_arrival",
  "files": [
    "rtl/ats_pkg.sv",
    "rtl/ats_clock_gate.sv",
    "rtl/ats_ram_256x64.sv",
    "rtl/ats_duration_encode.sv",
    "rtl/ats_arrival_fifo.sv",
    "rtl/ats_arrival_lane.sv",
    "rtl/ats_arrival.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ats_tb",
    "files": [
      "rtl/ats_sync2.sv",
      "rtl/ats_reset_sync.sv",
      "rtl/ats_edge_register.sv",
      "rtl/ats_counter64.sv",
      "rtl/ats_register_bank.sv",
      "rtl/ats_axi_slave.sv",
      "rtl/ats_regfile_128x64.sv",
      "rtl/ats_selector.sv",
      "rtl/ats_slice_queues.sv",
      "rtl/ats_pending_list.sv",
      "rtl/ats_slice_heads.sv",
      "rtl/ats_recompute.sv",
      "rtl/ats_slice.sv",
      "rtl/ats_top.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/ats_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/durations.hex",
      "tests/cases/eligibility.hex",
      "tests/cases/rates.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=successor +then=withhold_enqueue",
      "+test=rates",
      "+test=drops",
      "+test=pending +then=starvation",
      "+test=epoch",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=registers +then=axi_reset",
      "+test=collisions",
      "+test=withhold",
      "+test=epoch_write"
    ],
    "instance": "dut.u_arrival"
  },
  "spec": "doc/plan.rst",
  "model": "model/ats_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ats_arrival/setup.tcl",
    "sdc": [
      "constraints/ats_arrival.func.sdc",
      "constraints/ats_arrival.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
