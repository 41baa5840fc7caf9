{
  "top": "tru",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_64x256.v",
    "rtl/sram_256x128.v",
    "rtl/reproject.v",
    "rtl/fill_sequencer.v",
    "rtl/history_window.v",
    "rtl/tap_crossbar.v",
    "rtl/bilinear_filter.v",
    "rtl/reuse_test.v",
    "rtl/rate_select.v",
    "rtl/writeback.v",
    "rtl/register_port.v",
    "rtl/config_registers.v",
    "rtl/tru.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "gpu_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "gpu_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tru_tb",
    "files": [
      "model/tru_model.sv",
      "tb/tru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=motion",
      "+test=returns",
      "+test=columns",
      "+test=column_start",
      "+test=history +then=reg_reset",
      "+test=history_invalid",
      "+test=registers",
      "+test=gpu_reset",
      "+test=reset_sweep",
      "+test=both_resets",
      "+test=fill_rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tru_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tru_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
