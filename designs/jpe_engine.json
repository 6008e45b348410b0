{
  "top": "jpe_engine",
  "files": [
    "rtl/jpe_pkg.sv",
    "rtl/lib/clock_gate.sv",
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
    "rtl/engine/window_fill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jpe_tb",
    "files": [
      "rtl/lib/bit_sync.sv",
      "rtl/lib/clock_mux.sv",
      "rtl/lib/reset_sync.sv",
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
      "rtl/top/tap.sv",
      "tb/jpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_engine[0].u_engine",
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
      "+test=peak"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jpe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/engine.mk",
    "sdc": [
      "constraints/engine/func.sdc"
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
