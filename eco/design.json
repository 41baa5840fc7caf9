{
  "top": "tru",
  "files": [
    "build/eco/source/rtl/clock_gate.v",
    "build/eco/source/rtl/synchronizer.v",
    "build/eco/source/rtl/reset_synchronizer.v",
    "build/eco/source/rtl/sram_64x256.v",
    "build/eco/source/rtl/sram_256x128.v",
    "build/eco/source/rtl/reproject.v",
    "build/eco/source/rtl/fill_sequencer.v",
    "build/eco/source/rtl/history_window.v",
    "build/eco/source/rtl/tap_crossbar.v",
    "build/eco/source/rtl/bilinear_filter.v",
    "build/eco/source/rtl/reuse_test.v",
    "build/eco/source/rtl/rate_select.v",
    "build/eco/source/rtl/writeback.v",
    "build/eco/source/rtl/register_port.v",
    "build/eco/source/rtl/config_registers.v",
    "build/eco/source/rtl/tru.v"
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
      "build/eco/source/model/tru_model.sv",
      "build/eco/source/tb/tru_tb.sv"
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
      "+test=history",
      "+test=history_invalid",
      "+test=registers",
      "+test=gpu_reset",
      "+test=reg_reset",
      "+test=reset_sweep",
      "+test=both_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/source/model/tru_model.sv",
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
