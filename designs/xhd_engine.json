{
  "top": "xhd_engine",
  "files": [
    "rtl/xhd_clock_gate.v",
    "rtl/xhd_reset_sync.v",
    "rtl/xhd_sram_256x32.v",
    "rtl/xhd_sram_256x128.v",
    "rtl/xhd_job_queue.v",
    "rtl/xhd_input_buffer.v",
    "rtl/xhd_table_builder.v",
    "rtl/xhd_huffman_decoder.v",
    "rtl/xhd_match_decoder.v",
    "rtl/xhd_bank_channel.v",
    "rtl/xhd_copy_unit.v",
    "rtl/xhd_line_assembly.v",
    "rtl/xhd_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xhd_engine_tb",
    "files": [
      "tb/xhd_engine_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=errors",
      "+test=two_jobs",
      "+test=stalls",
      "+test=reset",
      "+test=long_match"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xhd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xhd_engine/config.mk",
    "sdc": [
      "constraints/xhd_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
