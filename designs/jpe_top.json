{
  "top": "jpe_top",
  "files": [
    "rtl/jpe_pkg.sv",
    "rtl/lib/bit_sync.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/revision.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_64x256.sv",
    "rtl/engine/extract_cast.sv",
    "rtl/engine/jpe_engine.sv",
    "rtl/engine/key_cmp.sv",
    "rtl/engine/key_pattern.sv",
    "rtl/engine/mbist.sv",
    "rtl/engine/path_seq.sv",
    "rtl/engine/path_table.sv",
    "rtl/engine/prog_mem.sv",
    "rtl/engine/result_buf.sv",
    "rtl/engine/window.sv",
    "rtl/engine/window_fill.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/bist_cdc.sv",
    "rtl/top/broadcast.sv",
    "rtl/top/collect.sv",
    "rtl/top/dispatch.sv",
    "rtl/top/jpe_top.sv",
    "rtl/top/prog_cdc.sv",
    "rtl/top/reset_pipeline.sv",
    "rtl/top/row_pack.sv",
    "rtl/top/stream_rx.sv",
    "rtl/top/tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jpe_tb",
    "files": [
      "tb/jpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=directed",
      "+test=ahb",
      "+test=tap",
      "+test=bist_traffic",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_tap",
      "+test=reset_all",
      "+test=test_mode",
      "+test=peak"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/jpe_model.py",
  "macros": [
    "jpe_engine",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/top/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
