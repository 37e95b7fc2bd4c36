{
  "top": "papayo_bwr",
  "files": [
    "rtl/bwr_sync.v",
    "rtl/bwr_reset_sync.v",
    "rtl/bwr_clock_gate.v",
    "rtl/bwr_sram_32x46.v",
    "rtl/bwr_sram_64x64.v",
    "rtl/bwr_sram_128x64.v",
    "rtl/bwr_ingress.v",
    "rtl/bwr_order_matrix.v",
    "rtl/bwr_window_entry.v",
    "rtl/bwr_window.v",
    "rtl/bwr_select_direction.v",
    "rtl/bwr_selector.v",
    "rtl/bwr_egress.v",
    "rtl/bwr_accounting.v",
    "rtl/bwr_reg_ctrl.v",
    "rtl/bwr_ahb_slave.v",
    "rtl/papayo_bwr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ctrl_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "ctrl_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "papayo_bwr_tb",
    "files": [
      "model/bwr_model.sv",
      "tb/papayo_bwr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=limits",
      "+test=rowhit",
      "+test=monitor_high,regs +macro_load=u_mon_wr.u_macro,21,FFFFFFD0,250",
      "+test=credits,reg_reset_ack,mesh_block_pause,mesh_block_soft,fab_reset_ready,drain_read_bound,mesh_pressure_throttle,paused_writes,paused_reads,paused_refill",
      "+test=idle_vnow,stale_last_finish",
      "+test=throttle,ignored_throttle",
      "+test=ctrl_reset,fab_reset,fab_reset_write",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=vt_order,gated_fill,period_change,waw,pair_order,below_min_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bwr_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/papayo_bwr.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
