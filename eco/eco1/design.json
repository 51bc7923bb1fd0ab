{
  "top": "seeder",
  "files": [
    "build/seeder-eco1/source/rtl/sync_2ff.v",
    "build/seeder-eco1/source/rtl/reset_sync.v",
    "build/seeder-eco1/source/rtl/clock_gate.v",
    "build/seeder-eco1/source/rtl/sram_1p_256x32.v",
    "build/seeder-eco1/source/rtl/sram_1p_256x16.v",
    "build/seeder-eco1/source/rtl/sram_2p_256x32.v",
    "build/seeder-eco1/source/rtl/reg_port.v",
    "build/seeder-eco1/source/rtl/reg_file.v",
    "build/seeder-eco1/source/rtl/slice_control.v",
    "build/seeder-eco1/source/rtl/raw_passthrough.v",
    "build/seeder-eco1/source/rtl/hit_loader.v",
    "build/seeder-eco1/source/rtl/bin_crossbar.v",
    "build/seeder-eco1/source/rtl/pair_evaluator.v",
    "build/seeder-eco1/source/rtl/pair_array.v",
    "build/seeder-eco1/source/rtl/neighbor_finder.v",
    "build/seeder-eco1/source/rtl/link_evolution.v",
    "build/seeder-eco1/source/rtl/row_table.v",
    "build/seeder-eco1/source/rtl/length_table.v",
    "build/seeder-eco1/source/rtl/shared_multiplier.v",
    "build/seeder-eco1/source/rtl/chain_fitter.v",
    "build/seeder-eco1/source/rtl/seeder.v"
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
      "build/seeder-eco1/source/tb/seeder_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/seeder-eco1/source/tests/cases"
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
  "model": "build/seeder-eco1/source/model/seeder_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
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
