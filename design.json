{
  "top": "bgs_top",
  "files": [
    "rtl/bgs_pkg.sv",
    "rtl/bgs_cache_pkg.sv",
    "rtl/bgs_gmm_pkg.sv",
    "rtl/bgs_sync.sv",
    "rtl/bgs_clock_gate.sv",
    "rtl/bgs_reset_mux.sv",
    "rtl/bgs_sram.sv",
    "rtl/bgs_gmm_fa.sv",
    "rtl/bgs_gmm_csa8.sv",
    "rtl/bgs_gmm_match.sv",
    "rtl/bgs_gmm_sort.sv",
    "rtl/bgs_gmm.sv",
    "rtl/bgs_axi_slice.sv",
    "rtl/bgs_axi_arbiter.sv",
    "rtl/bgs_axi.sv",
    "rtl/bgs_regs_bridge.sv",
    "rtl/bgs_regs_file.sv",
    "rtl/bgs_regs.sv",
    "rtl/bgs_pyramid_fifo.sv",
    "rtl/bgs_pyramid_writer.sv",
    "rtl/bgs_pyramid.sv",
    "rtl/bgs_lane_results.sv",
    "rtl/bgs_lane.sv",
    "rtl/bgs_cache_xbar.sv",
    "rtl/bgs_cache_lookup.sv",
    "rtl/bgs_cache_fill.sv",
    "rtl/bgs_cache_wb.sv",
    "rtl/bgs_cache.sv",
    "rtl/bgs_prop.sv",
    "rtl/bgs_sched.sv",
    "rtl/bgs_mask_stage.sv",
    "rtl/bgs_mask.sv",
    "rtl/bgs_seq_lines.sv",
    "rtl/bgs_seq.sv",
    "rtl/bgs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bgs_tb",
    "files": [
      "tb/bgs_tb_pkg.sv",
      "tb/bgs_tb_apb.sv",
      "tb/bgs_tb_axi_mem.sv",
      "tb/bgs_tb_hit_latency.sv",
      "tb/bgs_tb_isp.sv",
      "tb/bgs_tb_scoreboard.sv",
      "tb/bgs_tb_port_rules.sv",
      "tb/bgs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=reset_core +stall=10",
      "+test=reset_apb",
      "+test=reset_both +stall=20 +gaps=10 +interleave +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_transfer",
      "+test=flush +stall=10 +interleave +seed=5",
      "+test=abort +stall=10 +seed=7",
      "+test=overrun",
      "+test=bitmap_marks +stall=30 +gaps=20 +interleave +seed=11",
      "+test=model_base_high +interleave +seed=13",
      "+test=full_line",
      "+test=lookup_during_fill +stall=30 +interleave +seed=17"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/bgs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/bgs_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_px_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
