{
  "top": "opah_grp",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_256x34.sv",
    "rtl/sram_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/chan_store.sv",
    "rtl/gram_engine.sv",
    "rtl/ginv_invsqrt.sv",
    "rtl/ginv_scale.sv",
    "rtl/ginv_diag.sv",
    "rtl/ginv_update.sv",
    "rtl/ginv_solver.sv",
    "rtl/rate_mapper.sv",
    "rtl/airtime_score.sv",
    "rtl/best_tracker.sv",
    "rtl/result_buf.sv",
    "rtl/chw_if.sv",
    "rtl/reg_if.sv",
    "rtl/txb_pipe.sv",
    "rtl/group_seq.sv",
    "rtl/opah_grp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9433,
      "target_ns": 0.9433
    },
    {
      "port": "clk_tx",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opah_grp_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/grp_model.sv",
      "tb/grp_stimulus.sv",
      "tb/grp_port_checks.sv",
      "tb/opah_grp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=chanwrite",
      "+test=regport",
      "+test=resport",
      "+test=reset_core",
      "+test=reset_txreg",
      "+test=reset_all",
      "+test=reset_hs",
      "+test=reset_start +verilator+rand+reset+2",
      "+test=solver"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/grp_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/opah_grp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}