{
  "top": "nlc",
  "files": [
    "rtl/nlc_pkg.sv",
    "rtl/nlc.sv",
    "rtl/nlc_backend.sv",
    "rtl/nlc_clock_gate.sv",
    "rtl/nlc_coef_ram.sv",
    "rtl/nlc_coef_store.sv",
    "rtl/nlc_complex_multiply.sv",
    "rtl/nlc_config.sv",
    "rtl/nlc_config_parser.sv",
    "rtl/nlc_config_registers.sv",
    "rtl/nlc_correction.sv",
    "rtl/nlc_crossbar.sv",
    "rtl/nlc_deskew.sv",
    "rtl/nlc_deskew_ram.sv",
    "rtl/nlc_deskew_stream.sv",
    "rtl/nlc_engine.sv",
    "rtl/nlc_marker.sv",
    "rtl/nlc_port_in.sv",
    "rtl/nlc_port_out.sv",
    "rtl/nlc_reset.sv",
    "rtl/nlc_response_queue.sv",
    "rtl/nlc_sideband.sv",
    "rtl/nlc_slicer.sv",
    "rtl/nlc_term.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nlc_tb",
    "files": [
      "tb/nlc_model.sv",
      "tb/nlc_stimulus.sv",
      "tb/nlc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bubbles +seed=2",
      "+test=skews +seed=3",
      "+test=skew_change +seed=4",
      "+test=switch +seed=5",
      "+test=config +seed=6",
      "+test=hold_config +seed=7",
      "+test=reset +seed=8",
      "+test=rounding +seed=9",
      "+test=status +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/nlc_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nlc_func.sdc"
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
