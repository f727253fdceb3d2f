{
  "top": "issime_fce",
  "files": [
    "rtl/fce_pkg.sv",
    "rtl/fce_clock_gate.sv",
    "rtl/fce_sync.sv",
    "rtl/fce_reset_sync.sv",
    "rtl/fce_sram_256x128.sv",
    "rtl/fce_sram_256x256.sv",
    "rtl/fce_fp32_add.sv",
    "rtl/fce_bf16_mul.sv",
    "rtl/fce_fp32_mul.sv",
    "rtl/fce_exp.sv",
    "rtl/fce_log.sv",
    "rtl/fce_stats.sv",
    "rtl/fce_grad.sv",
    "rtl/fce_regs.sv",
    "rtl/fce_cdc.sv",
    "rtl/fce_seq.sv",
    "rtl/fce_weight_in.sv",
    "rtl/fce_hidden_in.sv",
    "rtl/fce_dot.sv",
    "rtl/fce_lane_group.sv",
    "rtl/fce_grad_out.sv",
    "rtl/fce_loss_out.sv",
    "rtl/issime_fce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "issime_fce_tb",
    "files": [
      "tb/fce_stream_checker.sv",
      "tb/fce_ahb_checker.sv",
      "tb/issime_fce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=masks",
      "+test=starve",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=idle",
      "+test=half"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": 4096
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
