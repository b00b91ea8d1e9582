{
  "top": "flamenco_trd",
  "files": [
    "rtl/trd_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/gray_pointer.sv",
    "rtl/gray_decode.sv",
    "rtl/image_bank.sv",
    "rtl/record_ram.sv",
    "rtl/trd_ingest.sv",
    "rtl/trd_image_cache.sv",
    "rtl/trd_decoder.sv",
    "rtl/trd_commit.sv",
    "rtl/trd_loop.sv",
    "rtl/trd_formatter.sv",
    "rtl/trd_config.sv",
    "rtl/flamenco_trd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "trc_clk",
      "period_ns": 14.99,
      "target_ns": 14.99
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flamenco_trd_tb",
    "files": [
      "tb/flamenco_trd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=review_a",
      "+test=review_b",
      "+test=protocol",
      "+test=stress",
      "+test=loops",
      "+test=errors",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_trace",
      "+test=reset_min",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flamenco_trd.func.sdc",
      "constraints/flamenco_trd.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
