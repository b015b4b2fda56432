{
  "top": "conv3d",
  "files": [
    "rtl/lane_pkg.sv",
    "rtl/conv3d_pkg.sv",
    "rtl/addr_gen.sv",
    "rtl/align_shift.sv",
    "rtl/apb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_crossing.sv",
    "rtl/coef_port.sv",
    "rtl/conv3d.sv",
    "rtl/exp_unit.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_cmul.sv",
    "rtl/fft_lane.sv",
    "rtl/fft_normalise.sv",
    "rtl/fft_reorder.sv",
    "rtl/fft_rot8.sv",
    "rtl/fft_sdf_core.sv",
    "rtl/in_buffer.sv",
    "rtl/in_packer.sv",
    "rtl/infl_mul.sv",
    "rtl/out_exponent.sv",
    "rtl/out_lane.sv",
    "rtl/out_normalise.sv",
    "rtl/out_stream.sv",
    "rtl/pass_ctrl.sv",
    "rtl/pulse_crossing.sv",
    "rtl/reset_sync.sv",
    "rtl/rfft_pack.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x32.sv",
    "rtl/status_crossing.sv",
    "rtl/sync_bit.sv",
    "rtl/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "conv3d_tb",
    "files": [
      "tb/conv3d_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=gaps",
      "+test=framing",
      "+test=reset",
      "+test=apb",
      "+test=edge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/conv3d_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/conv3d_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_conv_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "High Precision 1024-point FFT Processor for 2D Object Detection"
    ]
  }
}