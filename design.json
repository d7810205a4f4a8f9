{
  "top": "tnr",
  "files": [
    "rtl/tnr_sram_256x64.sv",
    "rtl/tnr_sram_256x32.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_reset_sync.sv",
    "rtl/tnr_input.sv",
    "rtl/tnr_cur_buffer.sv",
    "rtl/tnr_ref_buffer.sv",
    "rtl/tnr_window.sv",
    "rtl/tnr_search.sv",
    "rtl/tnr_min_select.sv",
    "rtl/tnr_chroma_check.sv",
    "rtl/tnr_mv_store.sv",
    "rtl/tnr_divider.sv",
    "rtl/tnr_blend.sv",
    "rtl/tnr_table.sv",
    "rtl/tnr_axil.sv",
    "rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axil_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=frame",
      "+test=motion",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=errors",
      "+test=cancel",
      "+test=flush_drop",
      "+test=cosited",
      "+test=table"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
