{
  "top": "impu",
  "files": [
    "rtl/impu_pkg.sv",
    "rtl/impu_secded_encode.sv",
    "rtl/impu_secded_decode.sv",
    "rtl/impu_clock_gate.sv",
    "rtl/impu_sync.sv",
    "rtl/impu_sram_256x32.sv",
    "rtl/impu_sram_64x256.sv",
    "rtl/impu_sram_256x128.sv",
    "rtl/impu_sram_256x64.sv",
    "rtl/impu_sram_128x64.sv",
    "rtl/impu_ingress.sv",
    "rtl/impu_stream_lookup.sv",
    "rtl/impu_region_lane.sv",
    "rtl/impu_region_check.sv",
    "rtl/impu_delivery_bank_queue.sv",
    "rtl/impu_delivery_queue.sv",
    "rtl/impu_delivery.sv",
    "rtl/impu_fault_log.sv",
    "rtl/impu_config.sv",
    "rtl/impu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "impu_tb",
    "files": [
      "tb/impu_model.sv",
      "tb/impu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=faults",
      "+test=ordering",
      "+test=tables",
      "+test=ecc",
      "+test=faultlog",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=axi",
      "+test=mixed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/impu_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/impu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
