{
  "top": "hessian_tsa",
  "files": [
    "rtl/tsa_sync.sv",
    "rtl/tsa_reset_sync.sv",
    "rtl/tsa_clock_gate.sv",
    "rtl/tsa_sram.sv",
    "rtl/tsa_regs.sv",
    "rtl/tsa_capture.sv",
    "rtl/tsa_sequencer.sv",
    "rtl/tsa_window.sv",
    "rtl/tsa_lane.sv",
    "rtl/tsa_lanes.sv",
    "rtl/tsa_phase.sv",
    "rtl/tsa_power.sv",
    "rtl/hessian_tsa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.91428, "target_ns": 0.91428},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hessian_tsa_tb",
    "files": ["tb/tsa_ahb_master.sv", "tb/tsa_stream_source.sv", "tb/hessian_tsa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=registers", "+test=stalls +seed=7", "+test=core_reset",
                 "+test=fabric_reset", "+test=both_resets +seed=7", "+test=ready_reset", "+test=seam",
                 "+test=back_to_back", "+test=full", "+test=sweep", "+test=large"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tsa_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/hessian_tsa.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
