// Read-retry controller of a 32-track tape head.
module rrc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // RECEIVE BUSES
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [63:0]  rx_data0,
  input  logic [63:0]  rx_data1,
  input  logic [63:0]  rx_data2,
  input  logic [63:0]  rx_data3,
  input  logic         rx_valid0,
  input  logic         rx_valid1,
  input  logic         rx_valid2,
  input  logic         rx_valid3,

  // DETECTOR
  output logic         det_valid,
  input  logic         det_ready,
  output logic [255:0] det_data,
  output logic [15:0]  det_index,

  // RETRY COMMAND
  input  logic         retry_valid,
  output logic         retry_ready,
  input  logic [31:0]  retry_data,

  // AXI4-LITE
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // SCAN
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // RESETS
  // The clock gates of the top also open while their reset is asserted, so
  // that gated registers take their reset value in two-state simulation, where
  // a reset that is low from time zero has no falling edge.
  logic core_rst_sync;
  logic cfg_rst_sync;

  rrc_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_sync)
  );

  rrc_reset_sync u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (cfg_rst_sync)
  );

  // PARTITION PINS
  logic [3:0]   cfg_wr_en;
  logic [3:0]   cfg_wr_addr;
  logic [31:0]  cfg_wr_data;
  logic [2:0]   cfg_rd_addr;
  logic         rd_flush;
  logic         rd_run;
  logic         rd_en;
  logic         rd_cw_start;
  logic         rd_take;
  logic         rd_cw_wait;
  logic [3:0]   skew_valid;
  logic [31:0]  skew_mask;
  logic [287:0] skew_offset;
  logic [63:0]  skew_base;

  logic [3:0]   avail_ready;
  logic [3:0]   avail_cw_ready;
  logic [63:0]  avail_windex;
  logic [3:0]   mark_valid;
  logic [31:0]  mark_mask;
  logic [63:0]  mark_time;
  logic [3:0]   eq_valid;
  logic [255:0] eq_data;
  logic [31:0]  stat_flags;

  // Each group's status fills the low six bits of its byte
  for (genvar g = 0; g < 4; g++) begin : g_stat_spare
    assign stat_flags[8*g+7:8*g+6] = 2'b00;
  end
  logic [63:0]  stat_drops;
  logic [127:0] cfg_rd_data;

  // PARTITIONS
  rrc_group u_group0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk0),
    .rx_rst_n       (rx_rst_n0),
    .rx_data        (rx_data0),
    .rx_valid       (rx_valid0),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .cfg_wr_en      (cfg_wr_en[0]),
    .cfg_wr_addr    (cfg_wr_addr),
    .cfg_wr_data    (cfg_wr_data),
    .cfg_rd_addr    (cfg_rd_addr),
    .cfg_rd_data    (cfg_rd_data[31:0]),
    .rd_flush       (rd_flush),
    .rd_run         (rd_run),
    .rd_en          (rd_en),
    .rd_cw_start    (rd_cw_start),
    .rd_take        (rd_take),
    .rd_cw_wait     (rd_cw_wait),
    .skew_valid     (skew_valid[0]),
    .skew_mask      (skew_mask[7:0]),
    .skew_offset    (skew_offset[71:0]),
    .skew_base      (skew_base[15:0]),
    .avail_ready    (avail_ready[0]),
    .avail_cw_ready (avail_cw_ready[0]),
    .avail_windex   (avail_windex[15:0]),
    .mark_valid     (mark_valid[0]),
    .mark_mask      (mark_mask[7:0]),
    .mark_time      (mark_time[15:0]),
    .eq_valid       (eq_valid[0]),
    .eq_data        (eq_data[63:0]),
    .stat_flags     (stat_flags[5:0]),
    .stat_drops     (stat_drops[15:0])
  );

  rrc_group u_group1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk1),
    .rx_rst_n       (rx_rst_n1),
    .rx_data        (rx_data1),
    .rx_valid       (rx_valid1),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .cfg_wr_en      (cfg_wr_en[1]),
    .cfg_wr_addr    (cfg_wr_addr),
    .cfg_wr_data    (cfg_wr_data),
    .cfg_rd_addr    (cfg_rd_addr),
    .cfg_rd_data    (cfg_rd_data[63:32]),
    .rd_flush       (rd_flush),
    .rd_run         (rd_run),
    .rd_en          (rd_en),
    .rd_cw_start    (rd_cw_start),
    .rd_take        (rd_take),
    .rd_cw_wait     (rd_cw_wait),
    .skew_valid     (skew_valid[1]),
    .skew_mask      (skew_mask[15:8]),
    .skew_offset    (skew_offset[143:72]),
    .skew_base      (skew_base[31:16]),
    .avail_ready    (avail_ready[1]),
    .avail_cw_ready (avail_cw_ready[1]),
    .avail_windex   (avail_windex[31:16]),
    .mark_valid     (mark_valid[1]),
    .mark_mask      (mark_mask[15:8]),
    .mark_time      (mark_time[31:16]),
    .eq_valid       (eq_valid[1]),
    .eq_data        (eq_data[127:64]),
    .stat_flags     (stat_flags[13:8]),
    .stat_drops     (stat_drops[31:16])
  );

  rrc_group u_group2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk2),
    .rx_rst_n       (rx_rst_n2),
    .rx_data        (rx_data2),
    .rx_valid       (rx_valid2),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .cfg_wr_en      (cfg_wr_en[2]),
    .cfg_wr_addr    (cfg_wr_addr),
    .cfg_wr_data    (cfg_wr_data),
    .cfg_rd_addr    (cfg_rd_addr),
    .cfg_rd_data    (cfg_rd_data[95:64]),
    .rd_flush       (rd_flush),
    .rd_run         (rd_run),
    .rd_en          (rd_en),
    .rd_cw_start    (rd_cw_start),
    .rd_take        (rd_take),
    .rd_cw_wait     (rd_cw_wait),
    .skew_valid     (skew_valid[2]),
    .skew_mask      (skew_mask[23:16]),
    .skew_offset    (skew_offset[215:144]),
    .skew_base      (skew_base[47:32]),
    .avail_ready    (avail_ready[2]),
    .avail_cw_ready (avail_cw_ready[2]),
    .avail_windex   (avail_windex[47:32]),
    .mark_valid     (mark_valid[2]),
    .mark_mask      (mark_mask[23:16]),
    .mark_time      (mark_time[47:32]),
    .eq_valid       (eq_valid[2]),
    .eq_data        (eq_data[191:128]),
    .stat_flags     (stat_flags[21:16]),
    .stat_drops     (stat_drops[47:32])
  );

  rrc_group u_group3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk         (rx_clk3),
    .rx_rst_n       (rx_rst_n3),
    .rx_data        (rx_data3),
    .rx_valid       (rx_valid3),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .cfg_wr_en      (cfg_wr_en[3]),
    .cfg_wr_addr    (cfg_wr_addr),
    .cfg_wr_data    (cfg_wr_data),
    .cfg_rd_addr    (cfg_rd_addr),
    .cfg_rd_data    (cfg_rd_data[127:96]),
    .rd_flush       (rd_flush),
    .rd_run         (rd_run),
    .rd_en          (rd_en),
    .rd_cw_start    (rd_cw_start),
    .rd_take        (rd_take),
    .rd_cw_wait     (rd_cw_wait),
    .skew_valid     (skew_valid[3]),
    .skew_mask      (skew_mask[31:24]),
    .skew_offset    (skew_offset[287:216]),
    .skew_base      (skew_base[63:48]),
    .avail_ready    (avail_ready[3]),
    .avail_cw_ready (avail_cw_ready[3]),
    .avail_windex   (avail_windex[63:48]),
    .mark_valid     (mark_valid[3]),
    .mark_mask      (mark_mask[31:24]),
    .mark_time      (mark_time[63:48]),
    .eq_valid       (eq_valid[3]),
    .eq_data        (eq_data[255:192]),
    .stat_flags     (stat_flags[29:24]),
    .stat_drops     (stat_drops[63:48])
  );

  // Chains 16 to 19 are stitched after placement.
  assign scan_out[19:16] = 4'd0;

  // PARTITION OUTPUT REGISTERS
  // Every partition output is registered here before any logic, because the
  // far partitions are about 2.5 mm away. eq_valid and eq_data are registered
  // in the merge slices as one more stage of the read pipeline.
  logic [3:0]   avail_ready_q;
  logic [3:0]   avail_cw_ready_q;
  logic [63:0]  avail_windex_q;
  logic [3:0]   mark_valid_q;
  logic [31:0]  mark_mask_q;
  logic [63:0]  mark_time_q;
  logic [31:0]  stat_flags_q;
  logic [63:0]  stat_drops_q;
  logic [127:0] cfg_rd_data_q;

  always_ff @(posedge core_clk or negedge core_rst_sync) begin
    if (!core_rst_sync) begin
      avail_ready_q <= 4'd0;
      avail_cw_ready_q <= 4'd0;
      avail_windex_q <= 64'd0;
      mark_valid_q <= 4'd0;
      mark_mask_q <= 32'd0;
      mark_time_q <= 64'd0;
      stat_flags_q <= 32'd0;
      stat_drops_q <= 64'd0;
      cfg_rd_data_q <= 128'd0;
    end else begin
      avail_ready_q <= avail_ready;
      avail_cw_ready_q <= avail_cw_ready;
      avail_windex_q <= avail_windex;
      mark_valid_q <= mark_valid;
      mark_mask_q <= mark_mask;
      mark_time_q <= mark_time;
      stat_flags_q <= stat_flags;
      stat_drops_q <= stat_drops;
      cfg_rd_data_q <= cfg_rd_data;
    end
  end

  logic [3:0] group_running;
  logic [3:0] group_stopped;

  for (genvar g = 0; g < 4; g++) begin : g_status
    assign group_running[g] = stat_flags_q[8*g+4];
    assign group_stopped[g] = stat_flags_q[8*g+5];
  end

  // REGISTER FILE
  logic         req_phase;
  logic         req_valid;
  logic         req_write;
  logic [9:0]   req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_wstrb;
  logic         resp_valid;
  logic         resp_error;
  logic [31:0]  resp_rdata;
  logic         regs_busy;

  logic [3:0]   filter_shift;
  logic [1:0]   cw_shift;
  logic [3:0]   ds_shift;
  logic [6:0]   mark_window;
  logic [11:0]  ref_lane;
  logic [11:0]  host_lane;
  logic [3:0]   ref_change;
  logic [3:0]   lane_apply;
  logic [11:0]  lane_next;
  logic [3:0]   miss_limit;
  logic         commit_pending;
  logic         commit_taken;

  rrc_axi_regs u_axi_regs (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_sync),
    .scan_en     (scan_en),
    .core_rst_n  (core_rst_sync),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .req_phase   (req_phase),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .resp_valid  (resp_valid),
    .resp_error  (resp_error),
    .resp_rdata  (resp_rdata),
    .core_busy   (regs_busy)
  );

  logic         read_running;
  logic         read_waiting;
  logic         resync_event;
  logic         boundary_wait;
  logic [3:0]   miss_event;
  logic [3:0]   move_event;
  logic         capture_miss_event;
  logic         bad_op_event;
  logic         held;
  logic [15:0]  cmd_index;
  logic [287:0] offsets;

  rrc_core_regs u_core_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_sync),
    .scan_en            (scan_en),
    .req_phase          (req_phase),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .resp_valid         (resp_valid),
    .resp_error         (resp_error),
    .resp_rdata         (resp_rdata),
    .busy               (regs_busy),
    .filter_shift       (filter_shift),
    .cw_shift           (cw_shift),
    .ds_shift           (ds_shift),
    .mark_window        (mark_window),
    .ref_lane           (ref_lane),
    .host_lane          (host_lane),
    .ref_change         (ref_change),
    .lane_apply         (lane_apply),
    .lane_next          (lane_next),
    .miss_limit         (miss_limit),
    .commit_pending     (commit_pending),
    .commit_taken       (commit_taken),
    .cfg_wr_en          (cfg_wr_en),
    .cfg_wr_addr        (cfg_wr_addr),
    .cfg_wr_data        (cfg_wr_data),
    .cfg_rd_addr        (cfg_rd_addr),
    .cfg_rd_data        (cfg_rd_data_q),
    .stat_flags         (stat_flags_q),
    .stat_drops         (stat_drops_q),
    .read_running       (read_running),
    .read_waiting       (read_waiting),
    .resync_event       (resync_event),
    .boundary_wait      (boundary_wait),
    .miss_event         (miss_event),
    .move_event         (move_event),
    .capture_miss_event (capture_miss_event),
    .bad_op_event       (bad_op_event),
    .held               (held),
    .last_index         (cmd_index),
    .offsets            (offsets)
  );

  // RETRY COMMAND
  logic        tracker_busy;
  logic        start_valid;
  logic        start_taken;
  logic        start_now;
  logic        capture_valid;
  logic        cmd_merge;
  logic [3:0]  cmd_weight;
  logic [3:0]  cmd_hist;
  logic        cmd_seed;
  logic [2:0]  cmd_span;

  rrc_retry_cmd u_retry_cmd (
    .clk           (core_clk),
    .rst_n         (core_rst_sync),
    .scan_en       (scan_en),
    .retry_valid   (retry_valid),
    .retry_ready   (retry_ready),
    .retry_data    (retry_data),
    .tracker_busy  (tracker_busy),
    .start_valid   (start_valid),
    .start_taken   (start_taken),
    .start_now     (start_now),
    .capture_valid (capture_valid),
    .bad_op_event  (bad_op_event),
    .cmd_merge     (cmd_merge),
    .cmd_weight    (cmd_weight),
    .cmd_hist      (cmd_hist),
    .cmd_seed      (cmd_seed),
    .cmd_span      (cmd_span),
    .cmd_index     (cmd_index)
  );

  // READ CONTROL
  logic [3:0]  word_valid;
  logic [3:0]  meas_done;
  logic        lag_fault;
  logic        read_start;
  logic        read_seed;
  logic [3:0]  read_hist;
  logic        read_resync;
  logic        read_halted;
  logic        cw_started;
  logic [15:0] cw_index;
  logic [2:0]  out_count;
  logic [15:0] step_index;
  logic [8:0]  step_position;
  logic [15:0] restart_index;

  rrc_read_control u_read_control (
    .clk            (core_clk),
    .rst_n          (core_rst_sync),
    .scan_en        (scan_en),
    .cw_shift       (cw_shift),
    .start_valid    (start_valid),
    .start_seed     (cmd_seed),
    .start_hist     (cmd_hist),
    .start_index    (cmd_index),
    .start_taken    (start_taken),
    .commit_pending (commit_pending),
    .commit_taken   (commit_taken),
    .avail_ready    (avail_ready_q),
    .avail_cw_ready (avail_cw_ready_q),
    .group_running  (group_running),
    .group_stopped  (group_stopped),
    .meas_done      (meas_done),
    .lag_fault      (lag_fault),
    .tracker_busy   (tracker_busy),
    .read_start     (read_start),
    .read_seed      (read_seed),
    .read_hist      (read_hist),
    .read_resync    (read_resync),
    .cw_started     (cw_started),
    .cw_index       (cw_index),
    .out_count      (out_count),
    .last_valid     (word_valid[0]),
    .det_ready      (det_ready),
    .rd_flush       (rd_flush),
    .rd_run         (rd_run),
    .rd_en          (rd_en),
    .rd_cw_start    (rd_cw_start),
    .rd_take        (rd_take),
    .rd_cw_wait     (rd_cw_wait),
    .step_index     (step_index),
    .step_position  (step_position),
    .restart_index  (restart_index),
    .read_running   (read_running),
    .read_waiting   (read_waiting),
    .read_halted    (read_halted),
    .resync_event   (resync_event),
    .boundary_wait  (boundary_wait)
  );

  // SKEW TRACKER
  rrc_skew_tracker u_skew_tracker (
    .clk          (core_clk),
    .rst_n        (core_rst_sync),
    .scan_en      (scan_en),
    .cw_shift     (cw_shift),
    .ds_shift     (ds_shift),
    .filter_shift (filter_shift),
    .mark_window  (mark_window),
    .miss_limit   (miss_limit),
    .ref_change   (ref_change),
    .host_lane    (host_lane),
    .ref_lane     (ref_lane),
    .lane_apply   (lane_apply),
    .lane_next    (lane_next),
    .move_event   (move_event),
    .mark_valid   (mark_valid_q),
    .mark_mask    (mark_mask_q),
    .mark_time    (mark_time_q),
    .windex       (avail_windex_q),
    .skew_valid   (skew_valid),
    .skew_mask    (skew_mask),
    .skew_offset  (skew_offset),
    .skew_base    (skew_base),
    .read_start   (read_start),
    .read_seed    (read_seed),
    .read_hist    (read_hist),
    .read_resync  (read_resync),
    .read_halted  (read_halted),
    .cw_started   (cw_started),
    .cw_index     (cw_index),
    .meas_done    (meas_done),
    .lag_fault    (lag_fault),
    .busy         (tracker_busy),
    .miss_event   (miss_event),
    .offsets      (offsets)
  );

  // MERGE UNIT
  logic        word_loaded;
  logic [8:0]  word_position;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic        old_load;
  logic        merge_select;
  logic [3:0]  weight;

  rrc_merge u_merge (
    .clk                (core_clk),
    .rst_n              (core_rst_sync),
    .scan_en            (scan_en),
    .cw_shift           (cw_shift),
    .start_taken        (start_taken),
    .cmd_merge          (cmd_merge),
    .cmd_weight         (cmd_weight),
    .capture_valid      (capture_valid),
    .cmd_index          (cmd_index),
    .cmd_span           (cmd_span),
    .held               (held),
    .capture_miss_event (capture_miss_event),
    .rd_run             (rd_run),
    .rd_flush           (rd_flush),
    .rd_en              (rd_en),
    .step_index         (step_index),
    .step_position      (step_position),
    .word_loaded        (word_loaded),
    .word_index         (det_index),
    .word_position      (word_position),
    .sram_enable        (sram_enable),
    .sram_write         (sram_write),
    .sram_addr          (sram_addr),
    .old_load           (old_load),
    .merge_select       (merge_select),
    .weight             (weight)
  );

  for (genvar g = 0; g < 4; g++) begin : g_slice
    rrc_merge_slice u_slice (
      .clk          (core_clk),
      .rst_n        (core_rst_sync),
      .scan_en      (scan_en),
      .rd_run       (rd_run),
      .rd_flush     (rd_flush),
      .cut          (start_now),
      .eq_valid     (eq_valid[g]),
      .eq_data      (eq_data[64*g +: 64]),
      .sram_enable  (sram_enable),
      .sram_write   (sram_write),
      .sram_addr    (sram_addr),
      .old_load     (old_load),
      .merge_select (merge_select),
      .weight       (weight),
      .det_ready    (det_ready),
      .word_valid   (word_valid[g]),
      .det_data     (det_data[64*g +: 64])
    );
  end

  // DETECTOR OUTPUT
  rrc_det_out u_det_out (
    .clk           (core_clk),
    .rst_n         (core_rst_sync),
    .scan_en       (scan_en),
    .cw_shift      (cw_shift),
    .rd_run        (rd_run),
    .rd_flush      (rd_flush),
    .cut           (start_now),
    .restart_index (restart_index),
    .out_count     (out_count),
    .word_valid    (word_valid[0]),
    .det_ready     (det_ready),
    .det_valid     (det_valid),
    .det_index     (det_index),
    .word_loaded   (word_loaded),
    .word_position (word_position)
  );

endmodule
