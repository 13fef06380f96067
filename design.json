{
  "top": "siamang_rbf",
  "files": [
    "rtl/rbf_pkg.sv",
    "rtl/rbf_sync.sv",
    "rtl/rbf_clock_gate.sv",
    "rtl/rbf_bank_ram.sv",
    "rtl/rbf_window_ram.sv",
    "rtl/rbf_focus.sv",
    "rtl/rbf_lane.sv",
    "rtl/rbf_apodize.sv",
    "rtl/rbf_reduce.sv",
    "rtl/rbf_cascade.sv",
    "rtl/rbf_ingress.sv",
    "rtl/rbf_sequencer.sv",
    "rtl/rbf_aperture.sv",
    "rtl/rbf_regs.sv",
    "rtl/rbf_apb.sv",
    "rtl/siamang_rbf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "siamang_rbf_tb",
    "files": ["tb/rbf_model.sv", "tb/siamang_rbf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=head", "+test=plain", "+test=multiline",
                 "+test=first_frames", "+test=steer_window", "+test=commit", "+test=core_reset",
                 "+test=apb_reset", "+test=cascade_faults", "+test=backpressure", "+test=registers"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rbf_model.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
