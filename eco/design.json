{
  "top": "conv3d",
  "files": [
    "build/rev2/src/rtl/lane_pkg.sv",
    "build/rev2/src/rtl/conv3d_pkg.sv",
    "build/rev2/src/rtl/addr_gen.sv",
    "build/rev2/src/rtl/align_shift.sv",
    "build/rev2/src/rtl/apb_regs.sv",
    "build/rev2/src/rtl/clock_gate.sv",
    "build/rev2/src/rtl/coef_crossing.sv",
    "build/rev2/src/rtl/coef_port.sv",
    "build/rev2/src/rtl/conv3d.sv",
    "build/rev2/src/rtl/exp_unit.sv",
    "build/rev2/src/rtl/fft_butterfly.sv",
    "build/rev2/src/rtl/fft_cmul.sv",
    "build/rev2/src/rtl/fft_lane.sv",
    "build/rev2/src/rtl/fft_normalise.sv",
    "build/rev2/src/rtl/fft_reorder.sv",
    "build/rev2/src/rtl/fft_rot8.sv",
    "build/rev2/src/rtl/fft_sdf_core.sv",
    "build/rev2/src/rtl/in_buffer.sv",
    "build/rev2/src/rtl/in_packer.sv",
    "build/rev2/src/rtl/infl_mul.sv",
    "build/rev2/src/rtl/out_exponent.sv",
    "build/rev2/src/rtl/out_lane.sv",
    "build/rev2/src/rtl/out_normalise.sv",
    "build/rev2/src/rtl/out_stream.sv",
    "build/rev2/src/rtl/pass_ctrl.sv",
    "build/rev2/src/rtl/pulse_crossing.sv",
    "build/rev2/src/rtl/reset_sync.sv",
    "build/rev2/src/rtl/rfft_pack.sv",
    "build/rev2/src/rtl/sram_2048x39.sv",
    "build/rev2/src/rtl/sram_256x32.sv",
    "build/rev2/src/rtl/status_crossing.sv",
    "build/rev2/src/rtl/sync_bit.sv",
    "build/rev2/src/rtl/xbar.sv"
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
      "build/rev2/src/tb/conv3d_tb.sv"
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
      "+test=edge",
      "+test=status",
      "+test=scale_reset",
      "+test=status_reset",
      "+test=clear_reset"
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
