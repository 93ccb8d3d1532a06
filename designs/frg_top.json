{
  "top": "frg_top",
  "files": [
    "rtl/frg_pkg.sv",
    "rtl/common/frg_clock_gate.sv",
    "rtl/common/frg_reset_sync.sv",
    "rtl/common/frg_sync.sv",
    "rtl/engine/frg_budget_link.sv",
    "rtl/engine/frg_context_table.sv",
    "rtl/engine/frg_ctx_sram.sv",
    "rtl/engine/frg_desc_queue.sv",
    "rtl/engine/frg_engine.sv",
    "rtl/engine/frg_engine_control.sv",
    "rtl/engine/frg_hash_stage.sv",
    "rtl/engine/frg_mbist.sv",
    "rtl/engine/frg_merge.sv",
    "rtl/engine/frg_merge_stage.sv",
    "rtl/engine/frg_verdict_store.sv",
    "rtl/top/frg_axi_slave.sv",
    "rtl/top/frg_bgt_bank.sv",
    "rtl/top/frg_bgt_queue.sv",
    "rtl/top/frg_bgt_sram.sv",
    "rtl/top/frg_bist_ctrl.sv",
    "rtl/top/frg_budget.sv",
    "rtl/top/frg_clamp.sv",
    "rtl/top/frg_config_reg.sv",
    "rtl/top/frg_drop_counters.sv",
    "rtl/top/frg_handle_store.sv",
    "rtl/top/frg_power_seq.sv",
    "rtl/top/frg_regfile.sv",
    "rtl/top/frg_tap.sv",
    "rtl/top/frg_timebase.sv",
    "rtl/top/frg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "aclk",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frg_tb",
    "files": [
      "model/frg_model_pkg.sv",
      "tb/frg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rules",
      "+test=budget",
      "+test=resets",
      "+test=power",
      "+test=mbist",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "frg_engine",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/top.mk",
    "sdc": [
      "constraints/frg_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
