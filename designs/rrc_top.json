{
  "top": "rrc_top",
  "files": [
    "rtl/rrc_clock_gate.sv",
    "rtl/rrc_sync.sv",
    "rtl/rrc_reset_sync.sv",
    "rtl/rrc_sram_2p_512x32.sv",
    "rtl/rrc_sram_1p_256x32.sv",
    "rtl/rrc_sram_1p_512x64.sv",
    "rtl/rrc_elastic_buffer.sv",
    "rtl/rrc_sync_mark.sv",
    "rtl/rrc_transpose.sv",
    "rtl/rrc_deskew_window.sv",
    "rtl/rrc_deskew.sv",
    "rtl/rrc_equalizer.sv",
    "rtl/rrc_group.sv",
    "rtl/rrc_skew_group.sv",
    "rtl/rrc_skew_history.sv",
    "rtl/rrc_skew_tracker.sv",
    "rtl/rrc_read_control.sv",
    "rtl/rrc_merge_slice.sv",
    "rtl/rrc_merge.sv",
    "rtl/rrc_retry_cmd.sv",
    "rtl/rrc_det_out.sv",
    "rtl/rrc_axi_regs.sv",
    "rtl/rrc_core_regs.sv",
    "rtl/rrc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "cfg_clk",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "rx_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrc_tb",
    "files": [
      "model/rrc_model.sv",
      "tb/rrc_tb_pkg.sv",
      "tb/rrc_harness.sv",
      "tb/rrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate_overrun,dropped,tail_moves",
      "+test=stall_overrun,lead_sweep",
      "+test=resets,row_restart,host_acquire,live_change",
      "+test=reset_sweep,long_reset,start_move",
      "+test=marks,ref_death,limit_one",
      "+test=offsets,steps,lead_command",
      "+test=reread,host_sweep,cw_pause",
      "+test=backpressure,stale_ref,start_spread",
      "+test=registers,ref_resync,change_counts,kept_offsets",
      "+test=coefficients,spread,catch_up_jitter",
      "+test=merge,moves_together,window_clamp,early_reference"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rrc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "rrc_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rrc_top.cfg.tcl",
    "sdc": [
      "constraints/rrc_top.func.sdc"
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
