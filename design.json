{
  "top": "lora_delta",
  "files": [
    "rtl/act_buffer.sv",
    "rtl/adapter_banks.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bf16_output_rounder.sv",
    "rtl/clock_gate.sv",
    "rtl/feeder.sv",
    "rtl/fp32_accumulate_adder.sv",
    "rtl/fp8_bf16_multiplier.sv",
    "rtl/gather_xbar.sv",
    "rtl/lane_fetch.sv",
    "rtl/lora_delta.sv",
    "rtl/mac_lane.sv",
    "rtl/out_collector.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_cdc.sv",
    "rtl/ring_if.sv",
    "rtl/scheduler.sv",
    "rtl/slot_table.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/thru_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lora_delta_tb",
    "files": [
      "model/lora_model_pkg.sv",
      "tb/lora_delta_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=tile",
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=numerics",
      "+test=ranks",
      "+test=lifecycle",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ring_crossing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lora_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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