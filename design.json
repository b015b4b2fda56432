{
  "top": "conv3d",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "conv3d_tb",
    "files": ["tb/models/fakeram7_2048x39.sv", "tb/models/fakeram7_256x32.sv", "tb/conv3d_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/conv3d_model.py",
  "macros": ["fakeram7_2048x39", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/conv3d_func.sdc"]},
  "goal": {"figure": "bench_conv_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["High Precision 1024-point FFT Processor for 2D Object Detection"]}
}
