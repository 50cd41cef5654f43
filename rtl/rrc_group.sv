// Channel-group partition: eight tracks from the rx bus to equalized samples.
module rrc_group #(
  parameter int EQ_TAPS = 2           // 2 to 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        cfg_wr_en,
  input  logic [3:0]  cfg_wr_addr,
  input  logic [31:0] cfg_wr_data,
  input  logic [2:0]  cfg_rd_addr,
  output logic [31:0] cfg_rd_data,

  input  logic        rd_flush,
  input  logic        rd_run,
  input  logic        rd_en,
  input  logic        rd_cw_start,
  input  logic        rd_take,
  input  logic        rd_cw_wait,
  input  logic        skew_valid,
  input  logic [7:0]  skew_mask,
  input  logic [71:0] skew_offset,
  input  logic [15:0] skew_base,
  output logic        avail_ready,
  output logic        avail_cw_ready,
  output logic [15:0] avail_windex,

  output logic        mark_valid,
  output logic [7:0]  mark_mask,
  output logic [15:0] mark_time,
  output logic        eq_valid,
  output logic [63:0] eq_data,
  output logic [5:0]  stat_flags,
  output logic [15:0] stat_drops
);

  localparam logic [3:0] ADDR_SYNC    = 4'd8;
  localparam logic [3:0] ADDR_MARGIN  = 4'd9;
  localparam logic [3:0] ADDR_FLAGS   = 4'd10;
  localparam logic [3:0] ADDR_DROPS   = 4'd11;

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic rx_reset_n;

  rrc_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_n)
  );

  rrc_reset_sync u_rx_reset (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rx_reset_n)
  );

  // RX INPUT REGISTER
  logic        rx_valid_q;
  logic [63:0] rx_data_q;             // no reset, qualified by rx_valid_q

  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      rx_valid_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    rx_data_q <= rx_data;
  end

  // ELASTIC BUFFER
  logic        vector_valid;
  logic [63:0] vector_data;
  logic        group_restart;
  logic        group_running;
  logic        buffer_overflow;
  logic        buffer_underflow;
  logic        buffer_dropped;

  rrc_elastic_buffer u_buffer (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_reset_n),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .rx_valid   (rx_valid_q),
    .rx_data    (rx_data_q),
    .out_valid  (vector_valid),
    .out_data   (vector_data),
    .restart    (group_restart),
    .running    (group_running),
    .overflow   (buffer_overflow),
    .underflow  (buffer_underflow),
    .dropped    (buffer_dropped)
  );

  // WRITE INDEX
  logic        index_clk;
  logic [15:0] vector_index_q;        // write index of the vector on vector_data
  logic [15:0] count_index_q;         // write index of the vector in the mark count stage

  // The gates of reset registers stay open while core_reset_n is asserted, so
  // that a simulator also applies the reset at a clock edge when it starts low.
  rrc_clock_gate u_index_gate (
    .clk         (core_clk),
    .enable      (group_restart || vector_valid || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      vector_index_q <= 16'd0;
    end else if (group_restart) begin
      vector_index_q <= 16'd0;
    end else begin
      vector_index_q <= vector_index_q + 16'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count_index_q <= 16'd0;
    end else begin
      count_index_q <= vector_index_q;
    end
  end

  // CONFIGURATION INPUT REGISTERS
  logic        cfg_wr_en_q;
  logic [3:0]  cfg_wr_addr_q;
  logic [31:0] cfg_wr_data_q;
  logic [2:0]  cfg_rd_addr_q;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_wr_en_q   <= 1'b0;
      cfg_wr_addr_q <= 4'd0;
      cfg_wr_data_q <= 32'd0;
      cfg_rd_addr_q <= 3'd0;
    end else begin
      cfg_wr_en_q   <= cfg_wr_en;
      cfg_wr_addr_q <= cfg_wr_addr;
      cfg_wr_data_q <= cfg_wr_data;
      cfg_rd_addr_q <= cfg_rd_addr;
    end
  end

  // SYNC AND AVAIL_MARGIN REGISTERS
  logic        sync_write;
  logic        margin_write;
  logic        sync_clk;
  logic        margin_clk;
  logic [15:0] sync_pattern_q;
  logic [4:0]  mark_threshold_q;
  logic [7:0]  avail_margin_q;

  assign sync_write   = cfg_wr_en_q && (cfg_wr_addr_q == ADDR_SYNC);
  assign margin_write = cfg_wr_en_q && (cfg_wr_addr_q == ADDR_MARGIN);

  rrc_clock_gate u_sync_gate (
    .clk         (core_clk),
    .enable      (sync_write || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (sync_clk)
  );

  rrc_clock_gate u_margin_gate (
    .clk         (core_clk),
    .enable      (margin_write || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (margin_clk)
  );

  always_ff @(posedge sync_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sync_pattern_q   <= 16'hF0A5;
      mark_threshold_q <= 5'd16;
    end else begin
      sync_pattern_q   <= cfg_wr_data_q[15:0];
      mark_threshold_q <= cfg_wr_data_q[20:16];
    end
  end

  always_ff @(posedge margin_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      avail_margin_q <= 8'h10;
    end else begin
      avail_margin_q <= cfg_wr_data_q[7:0];
    end
  end

  // SYNC MARKS
  logic [7:0] lane_mark;

  for (genvar i = 0; i < 8; i++) begin : g_mark
    rrc_sync_mark u_mark (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .scan_en   (scan_en),
      .restart   (group_restart),
      .in_valid  (vector_valid),
      .in_sign   (vector_data[8*i + 7]),
      .pattern   (sync_pattern_q),
      .threshold (mark_threshold_q),
      .mark      (lane_mark[i])
    );
  end

  // MARK AND WRITE INDEX OUTPUTS
  logic        mark_valid_q;
  logic [7:0]  mark_mask_q;
  logic [15:0] mark_time_q;
  logic [15:0] avail_windex_q;

  // avail_windex moves with the mark outputs, so every mark of a vector below
  // it has already been sent.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mark_valid_q   <= 1'b0;
      mark_mask_q    <= 8'd0;
      mark_time_q    <= 16'd0;
      avail_windex_q <= 16'd0;
    end else begin
      mark_valid_q   <= |lane_mark;
      mark_mask_q    <= lane_mark;
      mark_time_q    <= count_index_q;
      avail_windex_q <= group_restart ? 16'd0 : vector_index_q;
    end
  end

  // TRANSPOSE
  logic        word_valid;
  logic [2:0]  word_lane;
  logic [12:0] word_index;
  logic [63:0] word_data;

  rrc_transpose u_transpose (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .restart   (group_restart),
    .in_valid  (vector_valid),
    .in_slot   (vector_index_q[3:0]),
    .in_vector (vector_data),
    .wr_valid  (word_valid),
    .wr_lane   (word_lane),
    .wr_word   (word_index),
    .wr_data   (word_data)
  );

  // READ INPUT REGISTERS
  logic        rd_flush_q;
  logic        rd_run_q;
  logic        rd_en_q;
  logic        rd_cw_start_q;
  logic        rd_take_q;
  logic        rd_cw_wait_q;
  logic        skew_valid_q;
  logic [7:0]  skew_mask_q;
  logic [71:0] skew_offset_q;
  logic [15:0] skew_base_q;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rd_flush_q    <= 1'b0;
      rd_run_q      <= 1'b0;
      rd_en_q       <= 1'b0;
      rd_cw_start_q <= 1'b0;
      rd_take_q     <= 1'b0;
      rd_cw_wait_q  <= 1'b0;
      skew_valid_q  <= 1'b0;
      skew_mask_q   <= 8'd0;
      skew_offset_q <= 72'd0;
      skew_base_q   <= 16'd0;
    end else begin
      rd_flush_q    <= rd_flush;
      rd_run_q      <= rd_run;
      rd_en_q       <= rd_en;
      rd_cw_start_q <= rd_cw_start;
      rd_take_q     <= rd_take;
      rd_cw_wait_q  <= rd_cw_wait;
      skew_valid_q  <= skew_valid;
      skew_mask_q   <= skew_mask;
      skew_offset_q <= skew_offset;
      skew_base_q   <= skew_base;
    end
  end

  // DESKEW BUFFER
  logic        deskew_overrun;
  logic        deskew_drop;
  logic        deskew_valid;
  logic [63:0] deskew_samples;

  rrc_deskew u_deskew (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .wr_restart     (group_restart),
    .wr_valid       (word_valid),
    .wr_lane        (word_lane),
    .wr_word        (word_index),
    .wr_data        (word_data),
    .wr_overrun     (deskew_overrun),
    .wr_drop        (deskew_drop),
    .rd_flush       (rd_flush_q),
    .rd_run         (rd_run_q),
    .rd_en          (rd_en_q),
    .rd_cw_start    (rd_cw_start_q),
    .rd_cw_wait     (rd_cw_wait_q),
    .skew_valid     (skew_valid_q),
    .skew_mask      (skew_mask_q),
    .skew_offset    (skew_offset_q),
    .skew_base      (skew_base_q),
    .avail_margin   (avail_margin_q),
    .avail_ready    (avail_ready),
    .avail_cw_ready (avail_cw_ready),
    .out_valid      (deskew_valid),
    .out_samples    (deskew_samples)
  );

  // COEFFICIENT TAKE
  // rd_take is registered with its step and follows it into deskew stage 2.
  // The active banks load at the next advance, just before the step's first
  // sample reaches the products. A flush applies a pending take at once.
  logic take_pending_q;
  logic coef_take;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      take_pending_q <= 1'b0;
    end else if (rd_flush_q) begin
      take_pending_q <= 1'b0;
    end else if (rd_run_q) begin
      take_pending_q <= rd_take_q;
    end
  end

  assign coef_take = take_pending_q && (rd_run_q || rd_flush_q);

  // EQUALIZERS
  logic [31:0] coef_shadow [8];
  logic [63:0] lane_sample;

  for (genvar i = 0; i < 8; i++) begin : g_lane
    rrc_equalizer #(.EQ_TAPS(EQ_TAPS)) u_equalizer (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .advance     (rd_run_q),
      .flush       (rd_flush_q),
      .take        (coef_take),
      .coef_write  (cfg_wr_en_q && (cfg_wr_addr_q == {1'b0, 3'(i)})),
      .coef_data   (cfg_wr_data_q),
      .coef_shadow (coef_shadow[i]),
      .in_valid    (deskew_valid),
      .in_sample   (deskew_samples[8*i +: 8]),
      .out_sample  (lane_sample[8*i +: 8])
    );
  end

  // READ STAGE VALID
  // Stages 4 and 5 are the equalizer products and sum, stage 6 the output.
  logic valid_clk;
  logic product_valid_q;
  logic filter_valid_q;
  logic eq_valid_q;

  rrc_clock_gate u_valid_gate (
    .clk         (core_clk),
    .enable      (rd_run_q || rd_flush_q || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      product_valid_q <= 1'b0;
      filter_valid_q  <= 1'b0;
      eq_valid_q      <= 1'b0;
    end else if (rd_flush_q) begin
      product_valid_q <= 1'b0;
      filter_valid_q  <= 1'b0;
      eq_valid_q      <= 1'b0;
    end else begin
      product_valid_q <= deskew_valid;
      filter_valid_q  <= product_valid_q;
      eq_valid_q      <= filter_valid_q;
    end
  end

  // EQUALIZED OUTPUT REGISTER
  logic        output_clk;
  logic [63:0] eq_data_q;

  rrc_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (rd_run_q || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      eq_data_q <= 64'd0;
    end else begin
      eq_data_q <= lane_sample;
    end
  end

  // COEFFICIENT READBACK
  logic [31:0] cfg_rd_data_q;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_rd_data_q <= 32'd0;
    end else begin
      cfg_rd_data_q <= coef_shadow[cfg_rd_addr_q];
    end
  end

  // STATUS
  // stat_drops counts the eight vectors of a transposed row once, at the first
  // refused word of the row. A flush can end the overrun before lane 7 of the
  // row, so the count cannot wait for the last lane. The deskew buffer reports
  // a refusal one cycle after the write.
  logic [3:0]  flag_set;
  logic [3:0]  flag_clear;
  logic [3:0]  flag_q;
  logic        stopped_q;
  logic        row_counted_q;         // the row of the last write is counted
  logic        drop_group;
  logic        drops_clear;
  logic        drops_clk;
  logic [15:0] drops_q;

  assign flag_set    = {buffer_dropped, deskew_drop, buffer_underflow, buffer_overflow};
  assign flag_clear  = (cfg_wr_en_q && (cfg_wr_addr_q == ADDR_FLAGS)) ? cfg_wr_data_q[3:0] : 4'd0;
  assign drop_group  = deskew_drop && !row_counted_q;
  assign drops_clear = cfg_wr_en_q && (cfg_wr_addr_q == ADDR_DROPS) && cfg_wr_data_q[0];

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      flag_q      <= 4'd0;
      stopped_q   <= 1'b1;
      row_counted_q <= 1'b0;
    end else begin
      flag_q      <= (flag_q & ~flag_clear) | flag_set;
      stopped_q   <= !group_running || deskew_overrun;
      row_counted_q <= (row_counted_q || drop_group) && !(word_valid && (word_lane == 3'd0));
    end
  end

  rrc_clock_gate u_drops_gate (
    .clk         (core_clk),
    .enable      (drops_clear || drop_group || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drops_q <= 16'd0;
    end else if (drops_clear) begin
      drops_q <= 16'd0;
    end else if (drops_q > 16'hFFF7) begin
      drops_q <= 16'hFFFF;
    end else begin
      drops_q <= drops_q + 16'd8;
    end
  end

  // OUTPUTS
  assign avail_windex = avail_windex_q;
  assign mark_valid   = mark_valid_q;
  assign mark_mask    = mark_mask_q;
  assign mark_time    = mark_time_q;
  assign eq_valid     = eq_valid_q;
  assign eq_data      = eq_data_q;
  assign cfg_rd_data  = cfg_rd_data_q;
  assign stat_flags   = {stopped_q, group_running, flag_q};
  assign stat_drops   = drops_q;

  // Scan chains are stitched after placement.
  assign scan_out = 4'd0;

endmodule
