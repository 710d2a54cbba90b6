{
  "top": "hessian_tsa",
  "files": [
    "build/peak/rtl/tsa_sync.sv",
    "build/peak/rtl/tsa_reset_sync.sv",
    "build/peak/rtl/tsa_clock_gate.sv",
    "build/peak/rtl/tsa_sram_clock_gate.sv",
    "build/peak/rtl/tsa_sram.sv",
    "build/peak/rtl/tsa_regs.sv",
    "build/peak/rtl/tsa_capture.sv",
    "build/peak/rtl/tsa_sequencer.sv",
    "build/peak/rtl/tsa_window.sv",
    "build/peak/rtl/tsa_lane.sv",
    "build/peak/rtl/tsa_lanes.sv",
    "build/peak/rtl/tsa_phase.sv",
    "build/peak/rtl/tsa_power.sv",
    "build/peak/rtl/hessian_tsa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.91428,
      "target_ns": 0.91428
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hessian_tsa_tb",
    "files": [
      "build/peak/tb/tsa_ahb_master.sv",
      "build/peak/tb/tsa_stream_source.sv",
      "build/peak/tb/hessian_tsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/peak"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=stalls +seed=7",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets +seed=7",
      "+test=ready_reset",
      "+test=seam",
      "+test=back_to_back",
      "+test=full",
      "+test=sweep,large",
      "+test=abort_interrupt,peak"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tsa_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/hessian_tsa.sdc"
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