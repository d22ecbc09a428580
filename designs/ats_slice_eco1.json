{
  "top": "ats_slice",
  "files": [
    "build/ats_slice_eco1/rtl/ats_pkg.sv",
    "build/ats_slice_eco1/rtl/ats_clock_gate.sv",
    "build/ats_slice_eco1/rtl/ats_regfile_128x64.sv",
    "build/ats_slice_eco1/rtl/ats_selector.sv",
    "build/ats_slice_eco1/rtl/ats_slice_queues.sv",
    "build/ats_slice_eco1/rtl/ats_pending_list.sv",
    "build/ats_slice_eco1/rtl/ats_slice_heads.sv",
    "build/ats_slice_eco1/rtl/ats_recompute.sv",
    "build/ats_slice_eco1/rtl/ats_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.84,
      "target_ns": 0.84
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
      "build/ats_slice_eco1/rtl/ats_sync2.sv",
      "build/ats_slice_eco1/rtl/ats_reset_sync.sv",
      "build/ats_slice_eco1/rtl/ats_edge_register.sv",
      "build/ats_slice_eco1/rtl/ats_counter64.sv",
      "build/ats_slice_eco1/rtl/ats_register_bank.sv",
      "build/ats_slice_eco1/rtl/ats_axi_slave.sv",
      "build/ats_slice_eco1/rtl/ats_ram_256x64.sv",
      "build/ats_slice_eco1/rtl/ats_duration_encode.sv",
      "build/ats_slice_eco1/rtl/ats_arrival_fifo.sv",
      "build/ats_slice_eco1/rtl/ats_arrival_lane.sv",
      "build/ats_slice_eco1/rtl/ats_arrival.sv",
      "build/ats_slice_eco1/rtl/ats_top.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/ats_slice_eco1/tb/ats_tb.sv"
    ],
    "inc": [
      "build/ats_slice_eco1/tb"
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
      "+test=withhold +then=threshold",
      "+test=epoch_write"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/ats_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ats_slice/setup.tcl",
    "sdc": [
      "constraints/ats_slice.func.sdc",
      "constraints/ats_slice.shift.sdc"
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
