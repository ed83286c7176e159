{
  "top": "nice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/sram_64x256.sv",
    "rtl/matrix_bank.sv",
    "rtl/re_buffer.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/apb_regs.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_array.sv",
    "rtl/matrix_post.sv",
    "rtl/smoother.sv",
    "rtl/scaler.sv",
    "rtl/sequencer.sv",
    "rtl/nice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nice_tb",
    "files": [
      "tb/nice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_traffic +seed=11",
      "+test=reset_idle",
      "+test=interferer",
      "+test=noise_step",
      "+test=malformed +seed=21",
      "+test=index_gap +seed=31",
      "+test=apb_reset_rbg",
      "+test=status_reset",
      "+test=backpressure +seed=41",
      "+test=limits",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nice_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rbg_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
