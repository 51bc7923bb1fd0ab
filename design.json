{
  "top": "seeder",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_1p_256x16.v",
    "rtl/sram_2p_256x32.v",
    "rtl/reg_port.v",
    "rtl/reg_file.v",
    "rtl/slice_control.v",
    "rtl/raw_passthrough.v",
    "rtl/hit_loader.v",
    "rtl/bin_crossbar.v",
    "rtl/pair_evaluator.v",
    "rtl/pair_array.v",
    "rtl/neighbor_finder.v",
    "rtl/link_evolution.v",
    "rtl/row_table.v",
    "rtl/length_table.v",
    "rtl/shared_multiplier.v",
    "rtl/chain_fitter.v",
    "rtl/seeder.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "link_clk",
      "period_ns": 6.237,
      "target_ns": 6.237
    },
    {
      "port": "sc_clk",
      "period_ns": 24.95,
      "target_ns": 24.95
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seeder_tb",
    "files": [
      "tb/seeder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=uneven",
      "+test=sparse",
      "+test=dense",
      "+test=config",
      "+test=passes",
      "+test=stall",
      "+test=rowwait",
      "+test=registers",
      "+test=resets",
      "+test=reset_loop",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/seeder_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {
    "figure": "bench_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
